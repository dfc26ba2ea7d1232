`timescale 1ns / 1ps

module hit_latency_check
  import carnarvon_bench_pkg::*;
(
  input logic       clock,
  input logic       rst_n,
  input logic       loaded,
  input logic [7:0] loaded_txn,
  input logic       admitted,
  input logic [7:0] admitted_txn,
  input logic       response_loaded,
  input logic       response_header,
  input logic       response_last,
  input logic [7:0] response_txn
);

  // A hit is counted from the cycle in which it is admitted to the request register (C0) to the
  // first cycle in which the response register holds its last word. A read miss is counted from
  // its replay, which passes the request register again and hits the filled line.
  localparam int LIMIT = 7;

  // The same hit is also counted from the first cycle in which the request register holds it, so
  // that a wait at C0 is included. A link request displaced by a replay keeps its first load. This
  // count is reported and not asserted here, since a hit that waits at C0 exceeds the limit.
  longint loaded_at[256];
  longint admitted_from[256];
  int from_load_worst = 0;
  int from_load_over = 0;
  longint from_load_worst_txn = -1;
  realtime from_load_worst_time = 0;
  int from_load;

  longint cycle = 0;
  longint admitted_at[256];
  bit header_open;
  logic [7:0] open_txn;
  int latency;

  initial begin
    hit_probe = 1;
    foreach (admitted_at[txn]) begin
      admitted_at[txn] = -1;
      loaded_at[txn] = -1;
      admitted_from[txn] = -1;
    end
  end

  // sampled at the falling edge, after the response register's gated clock has settled
  always @(negedge clock) begin
    cycle++;
    if (!rst_n) begin
      header_open = 0;
      foreach (admitted_at[txn]) begin
        admitted_at[txn] = -1;
        loaded_at[txn] = -1;
        admitted_from[txn] = -1;
      end
    end else begin

      // read header, then word 0, then the last word
      if (response_loaded && response_header && !response_last) begin
        if (admitted_at[response_txn] < 0) begin
          fail($sformatf("hit latency: read response to transaction %0d, which never passed the request register",
                         response_txn));
        end
        header_open = 1;
        open_txn = response_txn;
      end else if (response_loaded && !response_header && response_last) begin
        if (!header_open) begin
          fail("hit latency: a last word in the response register without its read header");
        end else if (admitted_at[open_txn] >= 0) begin
          latency = int'(cycle - admitted_at[open_txn]);
          from_load = int'(cycle - admitted_from[open_txn]);
          hit_count++;
          if (latency > hit_latency_worst) begin
            hit_latency_worst = latency;
          end
          if (from_load > from_load_worst) begin
            from_load_worst = from_load;
            from_load_worst_txn = open_txn;
            from_load_worst_time = $realtime;
          end
          if (from_load > LIMIT) begin
            from_load_over++;
          end
          if ($test$plusargs("hit_trace")) begin
            $display("[%0.3f ns] hit: transaction %0d, %0d cycles from first load, %0d from admission", $realtime,
                     open_txn, from_load, latency);
          end
          if (latency > LIMIT) begin
            fail($sformatf("hit latency: transaction %0d holds its last word in the response register %0d cycles after its admission, over the limit of %0d",
                           open_txn, latency, LIMIT));
          end
        end
        header_open = 0;
      end

      // A number can be reused once its response is out, so loads and admissions are taken after
      // the responses.
      if (loaded && loaded_at[loaded_txn] < 0) begin
        loaded_at[loaded_txn] = cycle;
      end
      if (admitted) begin
        admitted_at[admitted_txn] = cycle;
        admitted_from[admitted_txn] = loaded_at[admitted_txn];
        loaded_at[admitted_txn] = -1;
      end
    end
  end

  final begin
    if (hit_count > 0) begin
      $display("hit latency from first load: worst %0d cycles, transaction %0d with its last word at %0.3f ns",
               from_load_worst, from_load_worst_txn, from_load_worst_time);
      $display("FIGURE hit_latency_from_load_cycles %0d", from_load_worst);
      $display("FIGURE hits_over_limit_from_load %0d", from_load_over);
    end
  end

endmodule
