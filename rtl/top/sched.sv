module sched
  import carnarvon_pkg::*;
(
  input  logic        clock,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  input  params_t     ring_params,
  input  logic        ring_params_load,
  output params_t     params_active,

  input  logic        phy_init_done,
  output logic        phy_ca_act_n,
  output logic        phy_ca_cs_n,
  output logic [16:0] phy_ca_addr,
  output logic [1:0]  phy_ca_bg,
  output logic [1:0]  phy_ca_ba,
  output logic        phy_ca_cke,
  output logic        phy_ca_odt,

  input  logic        wb_reserve,
  input  logic        wb_release,
  output logic        wb_can_reserve,
  input  logic        wb_alloc,
  input  logic [27:0] wb_alloc_line,
  output logic [5:0]  wb_alloc_slot,
  input  logic        wb_loaded,
  input  logic [5:0]  wb_loaded_slot,

  input  logic        rd_req_valid,
  output logic        rd_req_ready,
  input  logic [27:0] rd_req_line,
  input  logic [4:0]  rd_req_fill,
  input  logic [1:0]  rd_req_way,
  input  logic [3:0]  fill_free,

  output logic        rd_issue_valid,
  output logic [4:0]  rd_issue_fill,
  output logic [1:0]  rd_issue_way,
  output logic        wr_issue_valid,
  output logic [5:0]  wr_issue_slot,

  input  logic        lane_error,
  output logic        rd_flush,
  output logic        recovering,

  output logic        init_done,
  output logic        drained
);

  // derived timing
  logic [8:0]  load_rcd;
  logic [8:0]  load_rp;
  logic [8:0]  load_ras;
  logic [8:0]  load_rrd_s;
  logic [8:0]  load_rrd_l;
  logic [8:0]  load_faw;
  logic [8:0]  load_ccd_l;
  logic [8:0]  load_rtp;
  logic [8:0]  load_rd_to_wr;
  logic [8:0]  load_wtr_s;
  logic [8:0]  load_wtr_l;
  logic [8:0]  load_wr;
  logic        rrd_s_over2;
  logic        rrd_l_over2;
  logic        ccd_l_over2;
  logic        rd_to_wr_over2;
  logic        write_gap3;
  logic [5:0]  release_delay;
  logic [6:0]  read_quiet;
  logic [6:0]  write_quiet;

  // command on the pins
  logic        bus_act;
  logic        bus_rd;
  logic        bus_wr;
  logic        bus_pre;
  logic        bus_prea;
  logic        bus_ref;
  logic        bus_mrs;
  logic [3:0]  bus_bank;
  logic [16:0] bus_row;

  // bank state
  logic [15:0]       row_ok;
  logic [15:0]       precharge_ok;
  logic [3:0]        group_read_ok;
  logic [3:0]        group_write_ok;
  logic [3:0]        group_activate_ok;
  logic              read_ok;
  logic              write_ok;
  logic              activate_spacing_ok;
  logic              window_ok;
  logic              window_ok_after_act;
  logic              all_precharge_ok;
  logic [15:0]       bank_open;
  logic [15:0][16:0] bank_row;

  // queue
  logic        room;
  logic        candidate;
  logic        candidate_write;
  logic        insert;
  logic        row_hit_queued;
  logic        pick_rd;
  logic        pick_wr;
  logic        pick_act;
  logic        pick_pre;
  logic [3:0]  pick_bank;
  logic [16:0] pick_row;
  logic [6:0]  pick_column;
  logic [6:0]  pick_tag;
  logic        insert_read;
  logic        insert_write;

  // maintenance
  logic        hold;
  logic        flush_writes;
  logic        writes_empty;
  logic        issue_prea;
  logic        issue_ref;
  logic        issue_mrs;

  // read staging
  logic                   read_ready;
  logic [27:0]            read_line;
  logic [6:0]             read_tag;
  logic                   compare_busy;
  logic                   read_check;
  logic [27:0]            check_line_next;
  logic                   read_wait;
  logic [5:0]             read_wait_slot;

  // write staging
  logic        write_pending;
  logic        write_urgent;
  logic [27:0] write_line;
  logic [5:0]  write_slot;
  logic        drain;

  sched_timing timing (
    .clock,
    .t_rcd(params_active.t_rcd),
    .t_rp(params_active.t_rp),
    .t_ras(params_active.t_ras),
    .t_rrd_s(params_active.t_rrd_s),
    .t_rrd_l(params_active.t_rrd_l),
    .t_faw(params_active.t_faw),
    .t_ccd_l(params_active.t_ccd_l),
    .t_wtr_s(params_active.t_wtr_s),
    .t_wtr_l(params_active.t_wtr_l),
    .t_rtp(params_active.t_rtp),
    .t_wr(params_active.t_wr),
    .t_rd_to_wr(params_active.t_rd_to_wr),
    .rd_latency(params_active.rd_latency),
    .wr_latency(params_active.wr_latency),
    .wr_crc(params_active.wr_crc),
    .load_rcd,
    .load_rp,
    .load_ras,
    .load_rrd_s,
    .load_rrd_l,
    .load_faw,
    .load_ccd_l,
    .load_rtp,
    .load_rd_to_wr,
    .load_wtr_s,
    .load_wtr_l,
    .load_wr,
    .rrd_s_over2,
    .rrd_l_over2,
    .ccd_l_over2,
    .rd_to_wr_over2,
    .write_gap3,
    .release_delay,
    .read_quiet,
    .write_quiet
  );

  sched_bank banks (
    .clock,
    .rst_n,
    .scan_en,
    .bus_act,
    .bus_rd,
    .bus_wr,
    .bus_pre,
    .bus_prea,
    .bus_bank,
    .bus_row,
    .load_rcd,
    .load_rp,
    .load_ras,
    .load_rrd_s,
    .load_rrd_l,
    .load_faw,
    .load_ccd_l,
    .load_rtp,
    .load_rd_to_wr,
    .load_wtr_s,
    .load_wtr_l,
    .load_wr,
    .row_ok,
    .precharge_ok,
    .group_read_ok,
    .group_write_ok,
    .group_activate_ok,
    .read_ok,
    .write_ok,
    .activate_spacing_ok,
    .window_ok,
    .window_ok_after_act,
    .all_precharge_ok,
    .bank_open,
    .bank_row
  );

  // One entry enters the queue per cycle. The read goes first, unless writes are draining
  // or the write-back is urgent. A read waits in staging until every write-back of its line
  // has issued.
  assign candidate_write = write_pending & (drain | write_urgent | ~read_ready);
  assign candidate = candidate_write | read_ready;
  assign insert = candidate & room;
  assign insert_read = insert & ~candidate_write;
  assign insert_write = insert & candidate_write;

  sched_read_stage read_stage (
    .clock,
    .rst_n,
    .rd_req_valid,
    .rd_req_ready,
    .rd_req_line,
    .rd_req_fill,
    .rd_req_way,
    .compare_busy,
    .check(read_check),
    .check_line_next,
    .write_wait(read_wait),
    .write_slot(read_wait_slot),
    .bus_wr,
    .bus_slot(wr_issue_slot),
    .head_ready(read_ready),
    .head_line(read_line),
    .head_tag(read_tag),
    .head_take(insert_read)
  );

  sched_write_table #(
    .WRITE_DEPTH(WRITE_DEPTH)
  ) write_table (
    .clock,
    .rst_n,
    .scan_en,
    .wb_reserve,
    .wb_release,
    .wb_can_reserve,
    .wb_alloc,
    .wb_alloc_line,
    .wb_alloc_slot,
    .wb_loaded,
    .wb_loaded_slot,
    .compare_busy,
    .read_check,
    .read_line_next(check_line_next),
    .read_wait,
    .read_wait_slot,
    .bus_wr,
    .bus_slot(wr_issue_slot),
    .release_delay,
    .stage_valid(write_pending),
    .stage_urgent(write_urgent),
    .stage_line(write_line),
    .stage_slot(write_slot),
    .stage_take(insert_write),
    .flush(flush_writes),
    .empty(writes_empty),
    .drain
  );

  sched_queue queue (
    .clock,
    .rst_n,
    .scan_en,
    .read_pending(read_ready),
    .candidate_write,
    .read_line,
    .read_tag,
    .write_line,
    .write_slot,
    .insert,
    .room,
    .row_hit_queued,
    .bus_act,
    .bus_rd,
    .bus_wr,
    .bus_pre,
    .bus_prea,
    .bus_ref,
    .bus_mrs,
    .bus_bank,
    .bus_row,
    .row_ok,
    .precharge_ok,
    .group_read_ok,
    .group_write_ok,
    .group_activate_ok,
    .read_ok,
    .write_ok,
    .activate_spacing_ok,
    .window_ok,
    .window_ok_after_act,
    .bank_open,
    .bank_row,
    .rrd_s_over2,
    .rrd_l_over2,
    .ccd_l_over2,
    .rd_to_wr_over2,
    .write_gap3,
    .recovering,
    .hold,
    .fill_free,
    .pick_rd,
    .pick_wr,
    .pick_act,
    .pick_pre,
    .pick_bank,
    .pick_row,
    .pick_column,
    .pick_tag
  );

  sched_refresh refresh (
    .clock,
    .rst_n,
    .scan_en,
    .phy_init_done,
    .ring_params,
    .ring_params_load,
    .params_active,
    .row_hit_queued,
    .all_precharge_ok,
    .bus_rd,
    .bus_wr,
    .read_quiet,
    .write_quiet,
    .writes_empty,
    .flush_writes,
    .hold,
    .issue_prea,
    .issue_ref,
    .issue_mrs,
    .init_done,
    .drained
  );

  sched_command encoder (
    .clock,
    .rst_n,
    .scan_mode,
    .pick_rd,
    .pick_wr,
    .pick_act,
    .pick_pre,
    .pick_bank,
    .pick_row,
    .pick_column,
    .pick_tag,
    .issue_prea,
    .issue_ref,
    .issue_mrs,
    .mrs_addr(params_active.mrs_addr[13:0]),
    .mrs_bg(params_active.mrs_bg),
    .mrs_ba(params_active.mrs_ba),
    .phy_ca_act_n,
    .phy_ca_cs_n,
    .phy_ca_addr,
    .phy_ca_bg,
    .phy_ca_ba,
    .phy_ca_cke,
    .phy_ca_odt,
    .rd_issue_valid,
    .rd_issue_fill,
    .rd_issue_way,
    .wr_issue_valid,
    .wr_issue_slot,
    .bus_act,
    .bus_rd,
    .bus_wr,
    .bus_pre,
    .bus_prea,
    .bus_ref,
    .bus_mrs,
    .bus_bank,
    .bus_row
  );

  sched_recovery recovery (
    .clock,
    .rst_n,
    .lane_error,
    .recovering,
    .rd_flush
  );

endmodule
