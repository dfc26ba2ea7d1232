module cache_response (
  input  logic           clock,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           link_reset_core,

  input  logic           header_load,
  input  logic [1:0]     header_op,
  input  logic [7:0]     header_txn,
  input  logic           header_error,
  input  logic [27:0]    header_line,
  input  logic           header_last,

  input  logic           word_load,
  input  logic [255:0]   word,
  input  logic           word_last,

  input  logic           load_stale,

  output logic           rsp_write,
  output logic [255:0]   rsp_data,
  output logic           rsp_single,
  output logic           rsp_last,
  output logic           entry_done
);

  logic         valid;
  logic         stale;
  logic         load;
  logic         gated_clock;
  logic [255:0] header;
  logic [255:0] beats;

  assign load = header_load || word_load;

  always_comb begin
    header = '0;
    header[1:0] = header_op;
    header[15:8] = header_txn;
    header[16] = header_error;
    header[59:32] = header_line;
  end

  // lane order to line byte order: beat 2c+h byte n is lane n%8, byte 2h+n/8 of word c
  for (genvar half = 0; half < 2; half++) begin : beat_half
    for (genvar byte_index = 0; byte_index < 16; byte_index++) begin : byte_lane
      assign beats[128 * half + 8 * byte_index +: 8] = word[32 * (byte_index % 8) + 8 * (2 * half + byte_index / 8) +: 8];
    end
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      valid <= 1'b0;
      stale <= 1'b0;
      rsp_single <= 1'b0;
      rsp_last <= 1'b0;
    end else begin
      valid <= load;
      stale <= load_stale || link_reset_core;
      rsp_single <= header_load;
      rsp_last <= header_load ? header_last : word_last;
    end
  end

  clock_gate gate (
    .clock(clock),
    .enable(load),
    .test_enable(scan_en),
    .gated_clock(gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    rsp_data <= header_load ? header : beats;
  end

  // stale responses are dropped here and still give back their FIFO entries
  assign rsp_write = valid && !stale && !link_reset_core;
  assign entry_done = valid;

endmodule
