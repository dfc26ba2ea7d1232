module lane #(
  parameter int WRITE_DEPTH = carnarvon_pkg::WRITE_DEPTH
) (
  input  logic        rck,
  input  logic [31:0] phy_rd_data,
  input  logic [3:0]  phy_rd_dbi_n,
  input  logic        phy_rd_valid,
  output logic [31:0] phy_wr_data,
  output logic [3:0]  phy_wr_dbi_n,
  output logic [1:0]  phy_wr_en,
  input  logic        ck_core,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        core_rd_issue,
  input  logic        core_rd_flush,
  output logic [31:0] core_rd_data,
  output logic        core_rd_valid,
  output logic        core_rd_error,
  input  logic        core_wb_load,
  input  logic [5:0]  core_wb_slot,
  input  logic        core_wb_word,
  input  logic [31:0] core_wb_data,
  input  logic        core_wr_issue,
  input  logic [5:0]  core_wr_slot,
  input  logic [5:0]  core_cfg_rd_latency,
  input  logic [4:0]  core_cfg_wr_latency,
  input  logic        core_cfg_rd_dbi,
  input  logic        core_cfg_wr_dbi,
  input  logic        core_cfg_wr_crc,
  output logic [5:0]  core_train_arrival,
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  localparam int GROUPS = (WRITE_DEPTH + 7) / 8;

  logic                   rck_rst_n;
  logic [31:0]            capture_data;
  logic [3:0]             capture_dbi_n;
  logic                   capture_valid;
  logic                   pop_valid;
  logic [35:0]            pop_word;
  logic                   expected;
  logic                   fire;
  logic                   stall;
  logic                   decoded_valid;
  logic [31:0]            decoded_data;
  logic                   head_valid;
  logic [WRITE_DEPTH-1:0] select_first;
  logic [WRITE_DEPTH-1:0] select_second;
  logic [35:0]            group_half [GROUPS];

  // chains are stitched after placement
  assign scan_out = 2'b00;

  // rck reset follows the core reset
  reset_sync u_rck_reset (
    .clock(rck),
    .async_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n(rck_rst_n)
  );

  // read path
  lane_read_capture u_capture (
    .rck(rck),
    .phy_rd_data(phy_rd_data),
    .phy_rd_dbi_n(phy_rd_dbi_n),
    .phy_rd_valid(phy_rd_valid),
    .capture_data(capture_data),
    .capture_dbi_n(capture_dbi_n),
    .capture_valid(capture_valid)
  );

  lane_elastic_buffer u_elastic (
    .rck(rck),
    .rck_rst_n(rck_rst_n),
    .capture_data(capture_data),
    .capture_dbi_n(capture_dbi_n),
    .capture_valid(capture_valid),
    .ck_core(ck_core),
    .rst_n(core_rst_n),
    .flush(core_rd_flush),
    .stall(stall),
    .scan_en(scan_en),
    .pop_valid(pop_valid),
    .pop_word(pop_word)
  );

  lane_dbi_decode u_decode (
    .ck_core(ck_core),
    .rst_n(core_rst_n),
    .enable(core_cfg_rd_dbi),
    .flush(core_rd_flush),
    .expected(expected),
    .pop_valid(pop_valid),
    .pop_word(pop_word),
    .decoded_valid(decoded_valid),
    .decoded_data(decoded_data)
  );

  lane_read_delay u_read_delay (
    .ck_core(ck_core),
    .rst_n(core_rst_n),
    .issue(core_rd_issue),
    .flush(core_rd_flush),
    .latency(core_cfg_rd_latency),
    .fire(fire),
    .expected(expected)
  );

  lane_deskew_fifo u_deskew (
    .ck_core(ck_core),
    .rst_n(core_rst_n),
    .flush(core_rd_flush),
    .scan_en(scan_en),
    .incoming(pop_valid),
    .push_valid(decoded_valid),
    .push_data(decoded_data),
    .fire(fire),
    .stall(stall),
    .core_rd_data(core_rd_data),
    .core_rd_valid(core_rd_valid),
    .core_rd_error(core_rd_error)
  );

  lane_arrival_counter u_arrival (
    .ck_core(ck_core),
    .rst_n(core_rst_n),
    .issue(core_rd_issue),
    .flush(core_rd_flush),
    .expected(expected),
    .pop_valid(pop_valid),
    .arrival(core_train_arrival)
  );

  // write path
  lane_write_buffer #(.WRITE_DEPTH(WRITE_DEPTH)) u_write_buffer (
    .ck_core(ck_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .dbi_enable(core_cfg_wr_dbi),
    .core_wb_load(core_wb_load),
    .core_wb_slot(core_wb_slot),
    .core_wb_word(core_wb_word),
    .core_wb_data(core_wb_data),
    .select_first(select_first),
    .select_second(select_second),
    .group_half(group_half)
  );

  lane_write_delay #(.WRITE_DEPTH(WRITE_DEPTH)) u_write_delay (
    .ck_core(ck_core),
    .rst_n(core_rst_n),
    .issue(core_wr_issue),
    .slot(core_wr_slot),
    .latency(core_cfg_wr_latency),
    .head_valid(head_valid),
    .select_first(select_first),
    .select_second(select_second)
  );

  lane_write_serializer #(.GROUPS(GROUPS)) u_serializer (
    .ck_core(ck_core),
    .rst_n(core_rst_n),
    .crc_enable(core_cfg_wr_crc),
    .head_valid(head_valid),
    .group_half(group_half),
    .phy_wr_data(phy_wr_data),
    .phy_wr_dbi_n(phy_wr_dbi_n),
    .phy_wr_en(phy_wr_en)
  );

endmodule
