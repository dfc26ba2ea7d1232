module cache_front
  import carnarvon_pkg::*;
(
  input  logic           clock,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           link_reset_core,

  input  logic           req_beat_valid,
  output logic           req_beat_ready,
  input  logic [127:0]   req_beat_data,
  input  logic           req_beat_last,

  output logic           request_valid,
  output logic [1:0]     request_op,
  output logic           request_error,
  output logic [7:0]     request_txn,
  output logic [27:0]    request_line,
  output logic [3:0]     request_count,
  output logic           request_stale,
  output logic           request_group_needed,
  output logic [1:0]     request_group,
  output logic [27:0]    request_next_line,

  input  logic           group_grant,
  input  logic [1:0]     group_index,
  input  logic           request_taken,
  input  logic           line_release,

  output logic [511:0]   line_data
);

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_DATA,
    PARSE_DISCARD
  } parse_t;

  parse_t      parse;
  logic        held;
  logic        complete;
  logic        grouped;
  logic [1:0]  beat;
  logic        line_busy;
  logic        pop;
  logic [3:0]  beat_load;
  logic [3:0]  beat_clock;
  logic [1:0]  header_op;
  logic        last_line;

  assign header_op = req_beat_data[1:0];
  assign last_line = request_count == 4'd0;

  // beats are taken only while the logic behind them can keep them
  always_comb begin
    req_beat_ready = 1'b0;
    if (rst_n && !link_reset_core) begin
      case (parse)
        PARSE_HEADER: req_beat_ready = !held;
        PARSE_DATA: req_beat_ready = !line_busy || beat != 2'd0;
        default: req_beat_ready = 1'b1;
      endcase
    end
  end

  assign pop = req_beat_valid && req_beat_ready;

  // request framing
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      parse <= PARSE_HEADER;
      held <= 1'b0;
      complete <= 1'b0;
      grouped <= 1'b0;
      beat <= 2'd0;
      line_busy <= 1'b0;
      request_stale <= 1'b0;
    end else begin
      if (line_release) begin
        line_busy <= 1'b0;
      end

      if (group_grant) begin
        grouped <= 1'b1;
        request_group <= group_index;
      end

      if (request_taken) begin
        if (request_op == OP_PREFETCH && !request_error && !last_line) begin
          request_line <= request_next_line;
          request_count <= request_count - 4'd1;
        end else begin
          held <= 1'b0;
          complete <= 1'b0;
          grouped <= 1'b0;
        end
      end

      if (pop) begin
        case (parse)
          PARSE_HEADER: begin
            held <= 1'b1;
            request_op <= header_op;
            request_txn <= req_beat_data[15:8];
            request_count <= req_beat_data[19:16];
            request_line <= req_beat_data[59:32];
            request_stale <= 1'b0;
            grouped <= 1'b0;
            beat <= 2'd0;
            if (header_op == OP_WRITE) begin
              request_error <= req_beat_last;
              complete <= req_beat_last;
              if (!req_beat_last) begin
                parse <= PARSE_DATA;
              end
            end else begin
              request_error <= header_op == OP_RESERVED || !req_beat_last;
              complete <= 1'b1;
              if (!req_beat_last) begin
                parse <= PARSE_DISCARD;
              end
            end
          end
          PARSE_DATA: begin
            line_busy <= 1'b1;
            beat <= beat + 2'd1;
            if (beat == 2'd3) begin
              complete <= 1'b1;
              request_error <= !req_beat_last;
              parse <= PARSE_HEADER;
              if (!req_beat_last) begin
                parse <= PARSE_DISCARD;
                line_busy <= 1'b0;
              end
            end else if (req_beat_last) begin
              complete <= 1'b1;
              request_error <= 1'b1;
              line_busy <= 1'b0;
              parse <= PARSE_HEADER;
            end
          end
          default: begin
            if (req_beat_last) begin
              parse <= PARSE_HEADER;
            end
          end
        endcase
      end

      // A link reset drops a write whose data is incomplete. A complete request stays and
      // finishes with its stale flag set. The line register is freed only if the dropped
      // write had loaded beats into it: before its first beat the register may still hold
      // an earlier write that waits for its replay.
      if (link_reset_core) begin
        parse <= PARSE_HEADER;
        if (held && !complete) begin
          held <= 1'b0;
          if (beat != 2'd0) begin
            line_busy <= 1'b0;
          end
        end else begin
          request_stale <= 1'b1;
        end
      end
    end
  end

  assign request_valid = held && complete && (grouped || request_op != OP_PREFETCH || request_error);
  assign request_group_needed = held && complete && !grouped && request_op == OP_PREFETCH && !request_error;
  assign request_next_line = request_line + 28'd1;

  // line register in lane order, one clock gate per beat
  always_comb begin
    beat_load = 4'd0;
    if (pop && parse == PARSE_DATA) begin
      beat_load[beat] = 1'b1;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : beat_register
    localparam int WORD = index / 2;
    localparam int HALF = index % 2;

    clock_gate gate (
      .clock(clock),
      .enable(beat_load[index]),
      .test_enable(scan_en),
      .gated_clock(beat_clock[index])
    );

    logic [127:0] stored;

    always_ff @(posedge beat_clock[index]) begin
      stored <= req_beat_data;
    end

    // beat 2c+h byte n is word c, lane n%8, byte 2h+n/8 of that lane
    for (genvar byte_index = 0; byte_index < 16; byte_index++) begin : byte_lane
      localparam int POSITION = 256 * WORD + 32 * (byte_index % 8) + 8 * (2 * HALF + byte_index / 8);
      assign line_data[POSITION +: 8] = stored[8 * byte_index +: 8];
    end
  end

endmodule
