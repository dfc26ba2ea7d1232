module carnarvon
  import carnarvon_pkg::*;
(
  input  logic         ck_core,
  input  logic         rck0,
  input  logic         rck1,
  input  logic         rck2,
  input  logic         rck3,
  input  logic         rck4,
  input  logic         rck5,
  input  logic         rck6,
  input  logic         rck7,
  input  logic         ck_emu,
  input  logic         ck_ring,

  input  logic [255:0] phy_rd_data,
  input  logic [31:0]  phy_rd_dbi_n,
  input  logic [7:0]   phy_rd_valid,
  output logic [255:0] phy_wr_data,
  output logic [31:0]  phy_wr_dbi_n,
  output logic [15:0]  phy_wr_en,

  output logic         phy_ca_act_n,
  output logic         phy_ca_cs_n,
  output logic [16:0]  phy_ca_addr,
  output logic [1:0]   phy_ca_bg,
  output logic [1:0]   phy_ca_ba,
  output logic         phy_ca_cke,
  output logic         phy_ca_odt,
  input  logic         phy_init_done,

  input  logic         emu_req_valid,
  output logic         emu_req_ready,
  input  logic [127:0] emu_req_data,
  input  logic         emu_req_last,
  output logic         emu_rsp_valid,
  input  logic         emu_rsp_ready,
  output logic [127:0] emu_rsp_data,
  output logic         emu_rsp_last,

  input  logic [7:0]   ring_din,
  output logic [7:0]   ring_dout,
  input  logic         ring_shift,
  input  logic         ring_capture,
  input  logic         ring_update,

  input  logic         rst_core_n,
  input  logic         rst_emu_n,
  input  logic         rst_ring_n,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [21:0]  scan_in,
  output logic [21:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic ring_rst_n;
  logic link_core_rst_n;
  logic link_core_active;
  logic link_emu_rst_n;
  logic link_emu_active;

  reset_sync core_reset (
    .clock(ck_core),
    .async_rst_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_n(core_rst_n)
  );

  reset_sync ring_reset (
    .clock(ck_ring),
    .async_rst_n(rst_ring_n),
    .scan_mode(scan_mode),
    .rst_n(ring_rst_n)
  );

  link_reset u_link_reset (
    .ck_core(ck_core),
    .ck_emu(ck_emu),
    .rst_core_n(rst_core_n),
    .rst_emu_n(rst_emu_n),
    .scan_mode(scan_mode),
    .core_rst_n(link_core_rst_n),
    .core_active(link_core_active),
    .emu_rst_n(link_emu_rst_n),
    .emu_active(link_emu_active)
  );

  // emulator links
  logic         req_beat_valid;
  logic         req_beat_ready;
  logic [127:0] req_beat_data;
  logic         req_beat_last;
  logic         rsp_write;
  logic [255:0] rsp_data;
  logic         rsp_single;
  logic         rsp_last;
  logic [3:0]   rsp_free;

  link_request u_link_request (
    .ck_emu(ck_emu),
    .emu_rst_n(link_emu_rst_n),
    .emu_active(link_emu_active),
    .ck_core(ck_core),
    .core_rst_n(link_core_rst_n),
    .core_active(link_core_active),
    .scan_en(scan_en),
    .emu_req_valid(emu_req_valid),
    .emu_req_ready(emu_req_ready),
    .emu_req_data(emu_req_data),
    .emu_req_last(emu_req_last),
    .req_beat_valid(req_beat_valid),
    .req_beat_ready(req_beat_ready),
    .req_beat_data(req_beat_data),
    .req_beat_last(req_beat_last)
  );

  link_response u_link_response (
    .ck_core(ck_core),
    .core_rst_n(link_core_rst_n),
    .core_active(link_core_active),
    .ck_emu(ck_emu),
    .emu_rst_n(link_emu_rst_n),
    .emu_active(link_emu_active),
    .scan_en(scan_en),
    .rsp_write(rsp_write),
    .rsp_data(rsp_data),
    .rsp_single(rsp_single),
    .rsp_last(rsp_last),
    .rsp_free(rsp_free),
    .emu_rsp_valid(emu_rsp_valid),
    .emu_rsp_ready(emu_rsp_ready),
    .emu_rsp_data(emu_rsp_data),
    .emu_rsp_last(emu_rsp_last)
  );

  // register ring and parameter crossing
  params_t      update_params;
  logic         update_pulse;
  logic [143:0] ring_status;
  logic [143:0] core_status;
  params_t      ring_params;
  logic         ring_params_load;
  params_t      params_active;

  ring u_ring (
    .ck_ring(ck_ring),
    .rst_n(ring_rst_n),
    .ring_din(ring_din),
    .ring_dout(ring_dout),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .status(ring_status),
    .update_params(update_params),
    .update_pulse(update_pulse)
  );

  ring_param_crossing u_ring_param_crossing (
    .ck_ring(ck_ring),
    .ring_rst_n(ring_rst_n),
    .update_params(update_params),
    .update_pulse(update_pulse),
    .ring_status(ring_status),
    .ck_core(ck_core),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .ring_params(ring_params),
    .ring_params_load(ring_params_load),
    .core_status(core_status)
  );

  // cache
  logic         wb_reserve;
  logic         wb_release;
  logic         wb_can_reserve;
  logic         wb_alloc;
  logic [27:0]  wb_alloc_line;
  logic [5:0]   wb_alloc_slot;
  logic         wb_loaded;
  logic [5:0]   wb_loaded_slot;
  logic         rd_req_valid;
  logic         rd_req_ready;
  logic [27:0]  rd_req_line;
  logic [4:0]   rd_req_fill;
  logic [1:0]   rd_req_way;
  logic [3:0]   fill_free;
  logic         rd_issue_valid;
  logic [4:0]   rd_issue_fill;
  logic [1:0]   rd_issue_way;
  logic         wr_issue_valid;
  logic [5:0]   wr_issue_slot;
  logic         lane_error;
  logic         rd_flush;
  logic         recovering;
  logic         init_done;
  logic         drained;
  logic [7:0]   ret_valid;
  logic [7:0]   ret_error;
  logic [255:0] ret_data;
  logic         wb_load;
  logic [5:0]   wb_slot;
  logic         wb_word;
  logic [255:0] wb_data;

  cache u_cache (
    .clock(ck_core),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .req_beat_valid(req_beat_valid),
    .req_beat_ready(req_beat_ready),
    .req_beat_data(req_beat_data),
    .req_beat_last(req_beat_last),
    .rsp_write(rsp_write),
    .rsp_data(rsp_data),
    .rsp_single(rsp_single),
    .rsp_last(rsp_last),
    .rsp_free(rsp_free),
    .link_reset_core(~link_core_active),
    .wb_reserve(wb_reserve),
    .wb_release(wb_release),
    .wb_can_reserve(wb_can_reserve),
    .wb_alloc(wb_alloc),
    .wb_alloc_line(wb_alloc_line),
    .wb_alloc_slot(wb_alloc_slot),
    .wb_loaded(wb_loaded),
    .wb_loaded_slot(wb_loaded_slot),
    .rd_req_valid(rd_req_valid),
    .rd_req_ready(rd_req_ready),
    .rd_req_line(rd_req_line),
    .rd_req_fill(rd_req_fill),
    .rd_req_way(rd_req_way),
    .fill_free(fill_free),
    .rd_issue_valid(rd_issue_valid),
    .rd_issue_fill(rd_issue_fill),
    .rd_issue_way(rd_issue_way),
    .recovering(recovering),
    .init_done(init_done),
    .rd_latency(params_active.rd_latency),
    .ret_valid(ret_valid),
    .ret_error(ret_error),
    .ret_data(ret_data),
    .wb_load(wb_load),
    .wb_slot(wb_slot),
    .wb_word(wb_word),
    .wb_data(wb_data)
  );

  // scheduler
  sched u_sched (
    .clock(ck_core),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .ring_params(ring_params),
    .ring_params_load(ring_params_load),
    .params_active(params_active),
    .phy_init_done(phy_init_done),
    .phy_ca_act_n(phy_ca_act_n),
    .phy_ca_cs_n(phy_ca_cs_n),
    .phy_ca_addr(phy_ca_addr),
    .phy_ca_bg(phy_ca_bg),
    .phy_ca_ba(phy_ca_ba),
    .phy_ca_cke(phy_ca_cke),
    .phy_ca_odt(phy_ca_odt),
    .wb_reserve(wb_reserve),
    .wb_release(wb_release),
    .wb_can_reserve(wb_can_reserve),
    .wb_alloc(wb_alloc),
    .wb_alloc_line(wb_alloc_line),
    .wb_alloc_slot(wb_alloc_slot),
    .wb_loaded(wb_loaded),
    .wb_loaded_slot(wb_loaded_slot),
    .rd_req_valid(rd_req_valid),
    .rd_req_ready(rd_req_ready),
    .rd_req_line(rd_req_line),
    .rd_req_fill(rd_req_fill),
    .rd_req_way(rd_req_way),
    .fill_free(fill_free),
    .rd_issue_valid(rd_issue_valid),
    .rd_issue_fill(rd_issue_fill),
    .rd_issue_way(rd_issue_way),
    .wr_issue_valid(wr_issue_valid),
    .wr_issue_slot(wr_issue_slot),
    .lane_error(lane_error),
    .rd_flush(rd_flush),
    .recovering(recovering),
    .init_done(init_done),
    .drained(drained)
  );

  // lane bus
  logic [7:0]   core_rd_issue;
  logic [7:0]   core_rd_flush;
  logic [7:0]   core_wr_issue;
  logic [47:0]  core_wr_slot;
  logic [7:0]   core_wb_load;
  logic [47:0]  core_wb_slot;
  logic [7:0]   core_wb_word;
  logic [255:0] core_wb_data;
  logic [47:0]  core_cfg_rd_latency;
  logic [39:0]  core_cfg_wr_latency;
  logic [7:0]   core_cfg_rd_dbi;
  logic [7:0]   core_cfg_wr_dbi;
  logic [7:0]   core_cfg_wr_crc;
  logic [255:0] core_rd_data;
  logic [7:0]   core_rd_valid;
  logic [7:0]   core_rd_error;
  logic [47:0]  core_train_arrival;
  logic [63:0]  error_count;
  logic [7:0]   error_flags;

  lane_bus u_lane_bus (
    .ck_core(ck_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .rd_issue(rd_issue_valid),
    .wr_issue(wr_issue_valid),
    .wr_slot(wr_issue_slot),
    .rd_flush(rd_flush),
    .rd_latency(params_active.rd_latency),
    .wr_latency(params_active.wr_latency),
    .rd_dbi(params_active.rd_dbi),
    .wr_dbi(params_active.wr_dbi),
    .wr_crc(params_active.wr_crc),
    .wb_load(wb_load),
    .wb_slot(wb_slot),
    .wb_word(wb_word),
    .wb_data(wb_data),
    .core_rd_issue(core_rd_issue),
    .core_rd_flush(core_rd_flush),
    .core_wr_issue(core_wr_issue),
    .core_wr_slot(core_wr_slot),
    .core_wb_load(core_wb_load),
    .core_wb_slot(core_wb_slot),
    .core_wb_word(core_wb_word),
    .core_wb_data(core_wb_data),
    .core_cfg_rd_latency(core_cfg_rd_latency),
    .core_cfg_wr_latency(core_cfg_wr_latency),
    .core_cfg_rd_dbi(core_cfg_rd_dbi),
    .core_cfg_wr_dbi(core_cfg_wr_dbi),
    .core_cfg_wr_crc(core_cfg_wr_crc),
    .core_rd_data(core_rd_data),
    .core_rd_valid(core_rd_valid),
    .core_rd_error(core_rd_error),
    .ret_data(ret_data),
    .ret_valid(ret_valid),
    .ret_error(ret_error),
    .lane_error(lane_error),
    .error_count(error_count),
    .error_flags(error_flags)
  );

  // status bytes 24 to 41 of the ring
  for (genvar k = 0; k < LANES; k++) begin : lane_status
    assign core_status[8*k +: 8] = {2'b00, core_train_arrival[6*k +: 6]};
  end

  assign core_status[127:64] = error_count;
  assign core_status[135:128] = error_flags;
  assign core_status[143:136] = {5'b00000, drained, recovering, init_done};

  // lanes
  lane u_lane0 (
    .rck(rck0),
    .phy_rd_data(phy_rd_data[32*0 +: 32]),
    .phy_rd_dbi_n(phy_rd_dbi_n[4*0 +: 4]),
    .phy_rd_valid(phy_rd_valid[0]),
    .phy_wr_data(phy_wr_data[32*0 +: 32]),
    .phy_wr_dbi_n(phy_wr_dbi_n[4*0 +: 4]),
    .phy_wr_en(phy_wr_en[2*0 +: 2]),
    .ck_core(ck_core),
    .core_rst_n(core_rst_n),
    .core_rd_issue(core_rd_issue[0]),
    .core_rd_flush(core_rd_flush[0]),
    .core_rd_data(core_rd_data[32*0 +: 32]),
    .core_rd_valid(core_rd_valid[0]),
    .core_rd_error(core_rd_error[0]),
    .core_wb_load(core_wb_load[0]),
    .core_wb_slot(core_wb_slot[6*0 +: 6]),
    .core_wb_word(core_wb_word[0]),
    .core_wb_data(core_wb_data[32*0 +: 32]),
    .core_wr_issue(core_wr_issue[0]),
    .core_wr_slot(core_wr_slot[6*0 +: 6]),
    .core_cfg_rd_latency(core_cfg_rd_latency[6*0 +: 6]),
    .core_cfg_wr_latency(core_cfg_wr_latency[5*0 +: 5]),
    .core_cfg_rd_dbi(core_cfg_rd_dbi[0]),
    .core_cfg_wr_dbi(core_cfg_wr_dbi[0]),
    .core_cfg_wr_crc(core_cfg_wr_crc[0]),
    .core_train_arrival(core_train_arrival[6*0 +: 6]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2*0 +: 2]),
    .scan_out(scan_out[2*0 +: 2])
  );

  lane u_lane1 (
    .rck(rck1),
    .phy_rd_data(phy_rd_data[32*1 +: 32]),
    .phy_rd_dbi_n(phy_rd_dbi_n[4*1 +: 4]),
    .phy_rd_valid(phy_rd_valid[1]),
    .phy_wr_data(phy_wr_data[32*1 +: 32]),
    .phy_wr_dbi_n(phy_wr_dbi_n[4*1 +: 4]),
    .phy_wr_en(phy_wr_en[2*1 +: 2]),
    .ck_core(ck_core),
    .core_rst_n(core_rst_n),
    .core_rd_issue(core_rd_issue[1]),
    .core_rd_flush(core_rd_flush[1]),
    .core_rd_data(core_rd_data[32*1 +: 32]),
    .core_rd_valid(core_rd_valid[1]),
    .core_rd_error(core_rd_error[1]),
    .core_wb_load(core_wb_load[1]),
    .core_wb_slot(core_wb_slot[6*1 +: 6]),
    .core_wb_word(core_wb_word[1]),
    .core_wb_data(core_wb_data[32*1 +: 32]),
    .core_wr_issue(core_wr_issue[1]),
    .core_wr_slot(core_wr_slot[6*1 +: 6]),
    .core_cfg_rd_latency(core_cfg_rd_latency[6*1 +: 6]),
    .core_cfg_wr_latency(core_cfg_wr_latency[5*1 +: 5]),
    .core_cfg_rd_dbi(core_cfg_rd_dbi[1]),
    .core_cfg_wr_dbi(core_cfg_wr_dbi[1]),
    .core_cfg_wr_crc(core_cfg_wr_crc[1]),
    .core_train_arrival(core_train_arrival[6*1 +: 6]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2*1 +: 2]),
    .scan_out(scan_out[2*1 +: 2])
  );

  lane u_lane2 (
    .rck(rck2),
    .phy_rd_data(phy_rd_data[32*2 +: 32]),
    .phy_rd_dbi_n(phy_rd_dbi_n[4*2 +: 4]),
    .phy_rd_valid(phy_rd_valid[2]),
    .phy_wr_data(phy_wr_data[32*2 +: 32]),
    .phy_wr_dbi_n(phy_wr_dbi_n[4*2 +: 4]),
    .phy_wr_en(phy_wr_en[2*2 +: 2]),
    .ck_core(ck_core),
    .core_rst_n(core_rst_n),
    .core_rd_issue(core_rd_issue[2]),
    .core_rd_flush(core_rd_flush[2]),
    .core_rd_data(core_rd_data[32*2 +: 32]),
    .core_rd_valid(core_rd_valid[2]),
    .core_rd_error(core_rd_error[2]),
    .core_wb_load(core_wb_load[2]),
    .core_wb_slot(core_wb_slot[6*2 +: 6]),
    .core_wb_word(core_wb_word[2]),
    .core_wb_data(core_wb_data[32*2 +: 32]),
    .core_wr_issue(core_wr_issue[2]),
    .core_wr_slot(core_wr_slot[6*2 +: 6]),
    .core_cfg_rd_latency(core_cfg_rd_latency[6*2 +: 6]),
    .core_cfg_wr_latency(core_cfg_wr_latency[5*2 +: 5]),
    .core_cfg_rd_dbi(core_cfg_rd_dbi[2]),
    .core_cfg_wr_dbi(core_cfg_wr_dbi[2]),
    .core_cfg_wr_crc(core_cfg_wr_crc[2]),
    .core_train_arrival(core_train_arrival[6*2 +: 6]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2*2 +: 2]),
    .scan_out(scan_out[2*2 +: 2])
  );

  lane u_lane3 (
    .rck(rck3),
    .phy_rd_data(phy_rd_data[32*3 +: 32]),
    .phy_rd_dbi_n(phy_rd_dbi_n[4*3 +: 4]),
    .phy_rd_valid(phy_rd_valid[3]),
    .phy_wr_data(phy_wr_data[32*3 +: 32]),
    .phy_wr_dbi_n(phy_wr_dbi_n[4*3 +: 4]),
    .phy_wr_en(phy_wr_en[2*3 +: 2]),
    .ck_core(ck_core),
    .core_rst_n(core_rst_n),
    .core_rd_issue(core_rd_issue[3]),
    .core_rd_flush(core_rd_flush[3]),
    .core_rd_data(core_rd_data[32*3 +: 32]),
    .core_rd_valid(core_rd_valid[3]),
    .core_rd_error(core_rd_error[3]),
    .core_wb_load(core_wb_load[3]),
    .core_wb_slot(core_wb_slot[6*3 +: 6]),
    .core_wb_word(core_wb_word[3]),
    .core_wb_data(core_wb_data[32*3 +: 32]),
    .core_wr_issue(core_wr_issue[3]),
    .core_wr_slot(core_wr_slot[6*3 +: 6]),
    .core_cfg_rd_latency(core_cfg_rd_latency[6*3 +: 6]),
    .core_cfg_wr_latency(core_cfg_wr_latency[5*3 +: 5]),
    .core_cfg_rd_dbi(core_cfg_rd_dbi[3]),
    .core_cfg_wr_dbi(core_cfg_wr_dbi[3]),
    .core_cfg_wr_crc(core_cfg_wr_crc[3]),
    .core_train_arrival(core_train_arrival[6*3 +: 6]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2*3 +: 2]),
    .scan_out(scan_out[2*3 +: 2])
  );

  lane u_lane4 (
    .rck(rck4),
    .phy_rd_data(phy_rd_data[32*4 +: 32]),
    .phy_rd_dbi_n(phy_rd_dbi_n[4*4 +: 4]),
    .phy_rd_valid(phy_rd_valid[4]),
    .phy_wr_data(phy_wr_data[32*4 +: 32]),
    .phy_wr_dbi_n(phy_wr_dbi_n[4*4 +: 4]),
    .phy_wr_en(phy_wr_en[2*4 +: 2]),
    .ck_core(ck_core),
    .core_rst_n(core_rst_n),
    .core_rd_issue(core_rd_issue[4]),
    .core_rd_flush(core_rd_flush[4]),
    .core_rd_data(core_rd_data[32*4 +: 32]),
    .core_rd_valid(core_rd_valid[4]),
    .core_rd_error(core_rd_error[4]),
    .core_wb_load(core_wb_load[4]),
    .core_wb_slot(core_wb_slot[6*4 +: 6]),
    .core_wb_word(core_wb_word[4]),
    .core_wb_data(core_wb_data[32*4 +: 32]),
    .core_wr_issue(core_wr_issue[4]),
    .core_wr_slot(core_wr_slot[6*4 +: 6]),
    .core_cfg_rd_latency(core_cfg_rd_latency[6*4 +: 6]),
    .core_cfg_wr_latency(core_cfg_wr_latency[5*4 +: 5]),
    .core_cfg_rd_dbi(core_cfg_rd_dbi[4]),
    .core_cfg_wr_dbi(core_cfg_wr_dbi[4]),
    .core_cfg_wr_crc(core_cfg_wr_crc[4]),
    .core_train_arrival(core_train_arrival[6*4 +: 6]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2*4 +: 2]),
    .scan_out(scan_out[2*4 +: 2])
  );

  lane u_lane5 (
    .rck(rck5),
    .phy_rd_data(phy_rd_data[32*5 +: 32]),
    .phy_rd_dbi_n(phy_rd_dbi_n[4*5 +: 4]),
    .phy_rd_valid(phy_rd_valid[5]),
    .phy_wr_data(phy_wr_data[32*5 +: 32]),
    .phy_wr_dbi_n(phy_wr_dbi_n[4*5 +: 4]),
    .phy_wr_en(phy_wr_en[2*5 +: 2]),
    .ck_core(ck_core),
    .core_rst_n(core_rst_n),
    .core_rd_issue(core_rd_issue[5]),
    .core_rd_flush(core_rd_flush[5]),
    .core_rd_data(core_rd_data[32*5 +: 32]),
    .core_rd_valid(core_rd_valid[5]),
    .core_rd_error(core_rd_error[5]),
    .core_wb_load(core_wb_load[5]),
    .core_wb_slot(core_wb_slot[6*5 +: 6]),
    .core_wb_word(core_wb_word[5]),
    .core_wb_data(core_wb_data[32*5 +: 32]),
    .core_wr_issue(core_wr_issue[5]),
    .core_wr_slot(core_wr_slot[6*5 +: 6]),
    .core_cfg_rd_latency(core_cfg_rd_latency[6*5 +: 6]),
    .core_cfg_wr_latency(core_cfg_wr_latency[5*5 +: 5]),
    .core_cfg_rd_dbi(core_cfg_rd_dbi[5]),
    .core_cfg_wr_dbi(core_cfg_wr_dbi[5]),
    .core_cfg_wr_crc(core_cfg_wr_crc[5]),
    .core_train_arrival(core_train_arrival[6*5 +: 6]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2*5 +: 2]),
    .scan_out(scan_out[2*5 +: 2])
  );

  lane u_lane6 (
    .rck(rck6),
    .phy_rd_data(phy_rd_data[32*6 +: 32]),
    .phy_rd_dbi_n(phy_rd_dbi_n[4*6 +: 4]),
    .phy_rd_valid(phy_rd_valid[6]),
    .phy_wr_data(phy_wr_data[32*6 +: 32]),
    .phy_wr_dbi_n(phy_wr_dbi_n[4*6 +: 4]),
    .phy_wr_en(phy_wr_en[2*6 +: 2]),
    .ck_core(ck_core),
    .core_rst_n(core_rst_n),
    .core_rd_issue(core_rd_issue[6]),
    .core_rd_flush(core_rd_flush[6]),
    .core_rd_data(core_rd_data[32*6 +: 32]),
    .core_rd_valid(core_rd_valid[6]),
    .core_rd_error(core_rd_error[6]),
    .core_wb_load(core_wb_load[6]),
    .core_wb_slot(core_wb_slot[6*6 +: 6]),
    .core_wb_word(core_wb_word[6]),
    .core_wb_data(core_wb_data[32*6 +: 32]),
    .core_wr_issue(core_wr_issue[6]),
    .core_wr_slot(core_wr_slot[6*6 +: 6]),
    .core_cfg_rd_latency(core_cfg_rd_latency[6*6 +: 6]),
    .core_cfg_wr_latency(core_cfg_wr_latency[5*6 +: 5]),
    .core_cfg_rd_dbi(core_cfg_rd_dbi[6]),
    .core_cfg_wr_dbi(core_cfg_wr_dbi[6]),
    .core_cfg_wr_crc(core_cfg_wr_crc[6]),
    .core_train_arrival(core_train_arrival[6*6 +: 6]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2*6 +: 2]),
    .scan_out(scan_out[2*6 +: 2])
  );

  lane u_lane7 (
    .rck(rck7),
    .phy_rd_data(phy_rd_data[32*7 +: 32]),
    .phy_rd_dbi_n(phy_rd_dbi_n[4*7 +: 4]),
    .phy_rd_valid(phy_rd_valid[7]),
    .phy_wr_data(phy_wr_data[32*7 +: 32]),
    .phy_wr_dbi_n(phy_wr_dbi_n[4*7 +: 4]),
    .phy_wr_en(phy_wr_en[2*7 +: 2]),
    .ck_core(ck_core),
    .core_rst_n(core_rst_n),
    .core_rd_issue(core_rd_issue[7]),
    .core_rd_flush(core_rd_flush[7]),
    .core_rd_data(core_rd_data[32*7 +: 32]),
    .core_rd_valid(core_rd_valid[7]),
    .core_rd_error(core_rd_error[7]),
    .core_wb_load(core_wb_load[7]),
    .core_wb_slot(core_wb_slot[6*7 +: 6]),
    .core_wb_word(core_wb_word[7]),
    .core_wb_data(core_wb_data[32*7 +: 32]),
    .core_wr_issue(core_wr_issue[7]),
    .core_wr_slot(core_wr_slot[6*7 +: 6]),
    .core_cfg_rd_latency(core_cfg_rd_latency[6*7 +: 6]),
    .core_cfg_wr_latency(core_cfg_wr_latency[5*7 +: 5]),
    .core_cfg_rd_dbi(core_cfg_rd_dbi[7]),
    .core_cfg_wr_dbi(core_cfg_wr_dbi[7]),
    .core_cfg_wr_crc(core_cfg_wr_crc[7]),
    .core_train_arrival(core_train_arrival[6*7 +: 6]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2*7 +: 2]),
    .scan_out(scan_out[2*7 +: 2])
  );
  // top chains are stitched after placement
  assign scan_out[21:16] = 6'b000000;

endmodule
