module lane_arrival_counter (
  input  logic       ck_core,
  input  logic       rst_n,
  input  logic       issue,
  input  logic       flush,
  input  logic       expected,
  input  logic       pop_valid,
  output logic [5:0] arrival
);

  logic       measuring;
  logic [5:0] count;
  logic       start;
  logic       arrived;

  // Only a read issued with none in flight is timed. It ends on the next word that leaves
  // the elastic buffer, whether that word is kept or dropped.
  assign start = issue & ~expected & ~measuring & ~flush;
  assign arrived = pop_valid;

  always_ff @(posedge ck_core) begin
    if (!rst_n || flush) begin
      measuring <= 1'b0;
      count <= 6'd0;
    end else if (start) begin
      measuring <= 1'b1;
      count <= 6'd1;
    end else if (measuring && (arrived || count == 6'd63)) begin
      measuring <= 1'b0;
    end else if (measuring) begin
      count <= count + 6'd1;
    end
  end

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      arrival <= 6'd0;
    end else if (measuring && (arrived || count == 6'd63)) begin
      arrival <= count;
    end
  end

endmodule
