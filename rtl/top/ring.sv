module ring
  import carnarvon_pkg::*;
(
  input  logic         ck_ring,
  input  logic         rst_n,
  input  logic [7:0]   ring_din,
  output logic [7:0]   ring_dout,
  input  logic         ring_shift,
  input  logic         ring_capture,
  input  logic         ring_update,
  input  logic [143:0] status,
  output params_t      update_params,
  output logic         update_pulse
);

  localparam int BYTES = 42;
  localparam int PARAM_BYTES = 24;

  // byte 18 and up hold narrower fields, and their unused bits read as zero
  function automatic logic [8*PARAM_BYTES-1:0] to_bytes(params_t value);
    return {
      3'd0, value.mrs_bg, value.mrs_ba, value.mrs_addr,
      4'd0, value.mrs_request, value.wr_crc, value.wr_dbi, value.rd_dbi,
      3'd0, value.wr_latency,
      2'd0, value.rd_latency,
      value.cas_latency,
      value.t_mod,
      value.t_refi,
      value.t_rfc,
      value.t_rd_to_wr,
      value.t_wr,
      value.t_rtp,
      value.t_wtr_l,
      value.t_wtr_s,
      value.t_ccd_l,
      value.t_faw,
      value.t_rrd_l,
      value.t_rrd_s,
      value.t_ras,
      value.t_rp,
      value.t_rcd
    };
  endfunction

  logic [8*BYTES-1:0] chain;
  logic [8*BYTES-1:0] chain_next;
  logic               chain_shift;
  logic               chain_hold;
  logic [8*PARAM_BYTES-1:0] update_bytes;
  logic [8*PARAM_BYTES-1:0] default_bytes;
  params_t chain_params;

  assign update_bytes = to_bytes(update_params);
  assign default_bytes = to_bytes(PARAMS_DEFAULT);

  // Capture, else shift toward byte 41. The three sources are exclusive, so each bit is one
  // AND-OR.
  assign chain_shift = ~ring_capture & ring_shift;
  assign chain_hold = ~ring_capture & ~ring_shift;
  assign chain_next = {8*BYTES{ring_capture}} & {status, update_bytes}
      | {8*BYTES{chain_shift}} & {chain[8*BYTES-9:0], ring_din}
      | {8*BYTES{chain_hold}} & chain;

  always_ff @(posedge ck_ring) begin
    if (!rst_n) begin
      chain <= {144'd0, default_bytes};
    end else begin
      chain <= chain_next;
    end
  end

  assign ring_dout = chain[8*BYTES-1:8*BYTES-8];

  // fields in the order of params_t, first field at the top
  assign chain_params = {
    chain[7:0],
    chain[15:8],
    chain[23:16],
    chain[31:24],
    chain[39:32],
    chain[47:40],
    chain[55:48],
    chain[63:56],
    chain[71:64],
    chain[79:72],
    chain[87:80],
    chain[95:88],
    chain[111:96],
    chain[127:112],
    chain[135:128],
    chain[143:136],
    chain[149:144],
    chain[156:152],
    chain[160],
    chain[161],
    chain[162],
    chain[163],
    chain[184:168],
    chain[186:185],
    chain[188:187]
  };

  // update takes bytes 0 to 23 as they stand before the edge
  always_ff @(posedge ck_ring) begin
    if (!rst_n) begin
      update_params <= PARAMS_DEFAULT;
      update_pulse <= 1'b0;
    end else begin
      if (ring_update) begin
        update_params <= chain_params;
      end
      update_pulse <= ring_update;
    end
  end

endmodule
