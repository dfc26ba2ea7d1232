`timescale 1ns / 1ps

package carnarvon_bench_pkg;

  import carnarvon_model_pkg::*;

  // device timing of the DIMM in core cycles, as the register ring's defaults give it
  localparam int T_RCD = 11;
  localparam int T_RP = 11;
  localparam int T_RAS = 26;
  localparam int T_RRD_S = 2;
  localparam int T_RRD_L = 4;
  localparam int T_FAW = 17;
  localparam int T_CCD_S = 2;
  localparam int T_CCD_L = 4;
  localparam int T_WTR_S = 2;
  localparam int T_WTR_L = 6;
  localparam int T_RTP = 6;
  localparam int T_WR = 12;
  localparam int T_RD_TO_WR = 6;
  localparam int T_RFC = 440;
  localparam int T_REFI = 6240;
  localparam int T_MOD = 12;
  localparam int T_MRD = 4;
  localparam int CAS_LATENCY = 11;
  localparam int CAS_WRITE_LATENCY = 8;
  localparam int BURST_CYCLES = 2;
  localparam int PHY_READ_DELAY = 2;
  localparam int PHY_WRITE_DELAY = 2;
  localparam int ISSUE_CYCLES = 2;
  localparam int LANE_SPREAD = 6;
  localparam int MAX_POSTPONED = 8;
  localparam int INIT_REFRESHES = 9;

  // After a core reset no command comes before t_rfc and this many cycles have passed since
  // phy_init_done, which covers the longest read latency, the lane spread and the return stages.
  localparam int START_UP_DRAIN = 64;

  // write buffer depth of the design
  localparam int WRITE_DEPTH = 52;

  // the register ring
  localparam int RING_BYTES = 42;
  localparam int PARAM_BYTES = 24;

  channel_model model;

  // PHY set-up of this run
  int lane_delay[8] = '{default: 0};
  int lane_phase_ps[8] = '{default: 400};
  real core_period_ns = 1.25;

  // what the bench has asked of the design
  int refresh_interval = T_REFI;
  int write_latency = CAS_WRITE_LATENCY - ISSUE_CYCLES - PHY_WRITE_DELAY;
  int write_latency_at_mrs = -1;

  // device timing that the DIMM model holds commands to, by ring byte (t_rfc in byte 12, t_mod in
  // byte 16); a set staged with an update takes effect at the update's MRS
  int device_timing[PARAM_BYTES] = '{T_RCD, T_RP, T_RAS, T_RRD_S, T_RRD_L, T_FAW, T_CCD_L, T_WTR_S, T_WTR_L, T_RTP,
                                     T_WR, T_RD_TO_WR, T_RFC, 0, 0, 0, T_MOD, 0, 0, 0, 0, 0, 0, 0};
  int device_timing_at_mrs[PARAM_BYTES];
  bit device_timing_pending = 0;

  // shortest gap from the end of a WR's data to an RD of the same line, beyond tWTR_L
  int turnaround_slack = 1000000;
  bit expect_mrs_pending = 0;
  logic [23:0] expected_mrs = '0;

  // mode registers as the DIMM last received them
  bit dimm_read_dbi = 0;
  bit dimm_write_dbi = 0;
  bit dimm_write_crc = 0;

  // DIMM and PHY counts
  int count_act = 0;
  int count_rd = 0;
  int count_wr = 0;
  int count_pre = 0;
  int count_prea = 0;
  int count_ref = 0;
  int count_mrs = 0;
  int count_timing_checks = 0;
  int count_crc_checks = 0;
  int count_dbi_bytes = 0;
  int count_read_bursts = 0;
  int count_core_cycles = 0;
  int max_refresh_owed = 0;
  int count_handshake_checks = 0;

  // emulator link traffic
  class link_packet;
    request item;
    logic [128:0] beats[$];
  endclass

  link_packet send_queue[$];
  bit txn_in_use[256] = '{default: 0};
  int response_ready_percent = 100;
  int request_gap_percent = 0;
  bit link_busy = 0;
  line_addr_t hold_data_line = '1;
  int hold_data_beats = 0;
  realtime prefetch_ack_times[$];
  realtime response_time[256];
  int responses_seen = 0;
  int watch_line_reads = 0;
  line_addr_t watch_line = '1;

  // RD commands as the DIMM saw them, kept only when a checker asks for them
  bit log_reads = 0;
  realtime read_log_time[$];
  line_addr_t read_log_line[$];
  int read_log_latency[$];
  int active_latency = 28;
  realtime macro_write_time[$];
  logic [7:0] macro_write_address[$];
  logic [127:0] macro_write_data[$];
  int return_words = 0;

  // hit latency, kept by a probe at the cache's request and response registers where one is bound
  bit hit_probe = 0;
  int hit_count = 0;
  int hit_latency_worst = 0;

  // first word of each read at a lane's capture register, in core cycles after core_rd_issue, kept by
  // a probe in each lane for the alignment run
  real arrival_earliest[8] = '{default: 0.0};
  real arrival_latest[8] = '{default: 0.0};
  int arrival_reads[8] = '{default: 0};

  // responses kept for a directed case's expect lines
  class response_record;
    logic [127:0] header;
    line_data_t data;
  endclass

  class response_list;
    response_record items[$];
  endclass

  bit record_responses = 0;
  response_list recorded[int];
  realtime last_request_accepted = 0;

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) begin
      $display("BENCH ERROR at %0t ns: %s", $time, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0t ns] %s", $time, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  // request beats: unused header bits carry noise, which the design must ignore
  function automatic logic [127:0] header(logic [1:0] opcode, logic [7:0] txn, line_addr_t line, int count);
    logic [127:0] beat;
    beat = {$urandom(), $urandom(), $urandom(), $urandom()};
    beat[1:0] = opcode;
    beat[15:8] = txn;
    beat[19:16] = opcode == OPCODE_PREFETCH ? 4'(count - 1) : 4'd0;
    beat[59:32] = line;
    return beat;
  endfunction

  function automatic line_data_t random_line();
    line_data_t data;
    for (int i = 0; i < 16; i++) begin
      data[32*i+:32] = $urandom();
    end
    return data;
  endfunction

  function automatic int allocate_txn();
    int txn;
    int free;
    free = 0;
    for (int i = 0; i < 256; i++) begin
      if (!txn_in_use[i]) begin
        free++;
      end
    end
    if (free == 0) begin
      return -1;
    end
    do begin
      txn = $urandom_range(0, 255);
    end while (txn_in_use[txn]);
    txn_in_use[txn] = 1;
    return txn;
  endfunction

  function automatic link_packet packet(logic [1:0] opcode, int txn, line_addr_t line, int count,
                                        line_data_t data);
    link_packet item;
    item = new();
    item.item = new();
    item.item.opcode = opcode;
    item.item.txn = 8'(txn);
    item.item.line = line;
    item.item.count = count;
    item.item.data = data;
    item.item.expect_error = opcode == OPCODE_RESERVED;
    if (opcode == OPCODE_WRITE) begin
      item.beats.push_back({1'b0, header(opcode, 8'(txn), line, count)});
      for (int i = 0; i < 4; i++) begin
        item.beats.push_back({i == 3, data[128*i+:128]});
      end
    end else begin
      item.beats.push_back({1'b1, header(opcode, 8'(txn), line, count)});
    end
    return item;
  endfunction

endpackage
