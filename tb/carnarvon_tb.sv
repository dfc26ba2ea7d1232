`timescale 1ns / 1ps

module carnarvon_tb;

  import carnarvon_model_pkg::*;
  import carnarvon_bench_pkg::*;

  logic         ck_core;
  logic [7:0]   rck;
  logic         ck_emu;
  logic         ck_ring;
  logic         rst_core_n;
  logic         rst_emu_n;
  logic         rst_ring_n;
  logic [255:0] phy_rd_data;
  logic [31:0]  phy_rd_dbi_n;
  logic [7:0]   phy_rd_valid;
  logic [255:0] phy_wr_data;
  logic [31:0]  phy_wr_dbi_n;
  logic [15:0]  phy_wr_en;
  logic         phy_ca_act_n;
  logic         phy_ca_cs_n;
  logic [16:0]  phy_ca_addr;
  logic [1:0]   phy_ca_bg;
  logic [1:0]   phy_ca_ba;
  logic         phy_ca_cke;
  logic         phy_ca_odt;
  logic         phy_init_done;
  logic         emu_req_valid;
  logic         emu_req_ready;
  logic [127:0] emu_req_data;
  logic         emu_req_last;
  logic         emu_rsp_valid;
  logic         emu_rsp_ready;
  logic [127:0] emu_rsp_data;
  logic         emu_rsp_last;
  logic [7:0]   ring_din;
  logic [7:0]   ring_dout;
  logic         ring_shift;
  logic         ring_capture;
  logic         ring_update;
  logic         scan_mode;
  logic         scan_en;
  logic [21:0]  scan_in;
  logic [21:0]  scan_out;

  carnarvon dut (
    .ck_core(ck_core),
    .rck0(rck[0]),
    .rck1(rck[1]),
    .rck2(rck[2]),
    .rck3(rck[3]),
    .rck4(rck[4]),
    .rck5(rck[5]),
    .rck6(rck[6]),
    .rck7(rck[7]),
    .ck_emu(ck_emu),
    .ck_ring(ck_ring),
    .phy_rd_data(phy_rd_data),
    .phy_rd_dbi_n(phy_rd_dbi_n),
    .phy_rd_valid(phy_rd_valid),
    .phy_wr_data(phy_wr_data),
    .phy_wr_dbi_n(phy_wr_dbi_n),
    .phy_wr_en(phy_wr_en),
    .phy_ca_act_n(phy_ca_act_n),
    .phy_ca_cs_n(phy_ca_cs_n),
    .phy_ca_addr(phy_ca_addr),
    .phy_ca_bg(phy_ca_bg),
    .phy_ca_ba(phy_ca_ba),
    .phy_ca_cke(phy_ca_cke),
    .phy_ca_odt(phy_ca_odt),
    .phy_init_done(phy_init_done),
    .emu_req_valid(emu_req_valid),
    .emu_req_ready(emu_req_ready),
    .emu_req_data(emu_req_data),
    .emu_req_last(emu_req_last),
    .emu_rsp_valid(emu_rsp_valid),
    .emu_rsp_ready(emu_rsp_ready),
    .emu_rsp_data(emu_rsp_data),
    .emu_rsp_last(emu_rsp_last),
    .ring_din(ring_din),
    .ring_dout(ring_dout),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .rst_core_n(rst_core_n),
    .rst_emu_n(rst_emu_n),
    .rst_ring_n(rst_ring_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  dimm_phy_model dimm (
    .ck_core(ck_core),
    .rst_core_n(rst_core_n),
    .phy_init_done(phy_init_done),
    .rck(rck),
    .phy_rd_data(phy_rd_data),
    .phy_rd_dbi_n(phy_rd_dbi_n),
    .phy_rd_valid(phy_rd_valid),
    .phy_wr_data(phy_wr_data),
    .phy_wr_dbi_n(phy_wr_dbi_n),
    .phy_wr_en(phy_wr_en),
    .phy_ca_act_n(phy_ca_act_n),
    .phy_ca_cs_n(phy_ca_cs_n),
    .phy_ca_addr(phy_ca_addr),
    .phy_ca_bg(phy_ca_bg),
    .phy_ca_ba(phy_ca_ba),
    .phy_ca_cke(phy_ca_cke),
    .phy_ca_odt(phy_ca_odt)
  );

  emulator_agent emulator (
    .ck_emu(ck_emu),
    .rst_emu_n(rst_emu_n),
    .rst_core_n(rst_core_n),
    .emu_req_valid(emu_req_valid),
    .emu_req_ready(emu_req_ready),
    .emu_req_data(emu_req_data),
    .emu_req_last(emu_req_last),
    .emu_rsp_valid(emu_rsp_valid),
    .emu_rsp_ready(emu_rsp_ready),
    .emu_rsp_data(emu_rsp_data),
    .emu_rsp_last(emu_rsp_last)
  );

  // training sets the read latency to the largest arrival plus this margin, and a stream of reads is
  // served up to the smallest arrival plus the span
  localparam int LATENCY_MARGIN = 3;
  localparam int STREAM_SPAN = 15;

  // run set-up
  string test_name;
  int seed;
  int watchdog_us;
  real emu_period_ns;
  real ring_period_ns;
  bit finished;

  // register ring image: bytes 0..23 as the bench last wrote them, 0..41 as last read
  logic [7:0] ring_params[PARAM_BYTES];
  logic [7:0] ring_updated[PARAM_BYTES];
  logic [7:0] ring_shifted[PARAM_BYTES];
  logic [7:0] ring_read[RING_BYTES];
  int trained_latency;
  int earliest_arrival;
  int init_delay;

  // clocks
  initial begin
    ck_core = 1'b0;
    ck_emu = 1'b0;
    ck_ring = 1'b0;
    #0.001;
    fork
      forever begin
        #(core_period_ns / 2.0);
        ck_core = ~ck_core;
      end
      begin
        #0.37;
        forever begin
          #(emu_period_ns / 2.0);
          ck_emu = ~ck_emu;
        end
      end
      begin
        #1.13;
        forever begin
          #(ring_period_ns / 2.0);
          ck_ring = ~ck_ring;
        end
      end
    join_none
  end

  // watchdog
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0d us", test_name, watchdog_us));
    report();
  end

  always @(posedge ck_core) begin
    if (error_count >= 20 && !finished) begin
      report();
    end
  end

  task automatic report();
    finished = 1;
    $display("checked: requests %0d reads, %0d writes, %0d prefetches (%0d lines), %0d malformed",
             model.sent_reads, model.sent_writes, model.sent_prefetches, model.sent_prefetch_lines,
             model.sent_bad);
    $display("checked: responses %0d (%0d read data compared, %0d write acks, %0d prefetch acks, %0d errors)",
             responses_seen, model.data_compares, model.answered_writes, model.answered_prefetches,
             model.answered_errors);
    $display("checked: %0d responses passed an earlier request, %0d answered a request dropped by a reset",
             model.overtakes, model.answered_cancelled);
    $display("checked: DDR commands ACT %0d RD %0d WR %0d PRE %0d PREA %0d REF %0d MRS %0d, %0d timing rules",
             count_act, count_rd, count_wr, count_pre, count_prea, count_ref, count_mrs, count_timing_checks);
    $display("checked: %0d read bursts, %0d write bursts against the model, %0d CRC, %0d DBI bytes",
             count_read_bursts, model.dimm_writes, count_crc_checks, count_dbi_bytes);
    $display("checked: %0d write bursts cut by a core reset", model.dimm_lost_writes);
    $display("checked: %0d link cycles in reset, most REF owed %0d, lane delays %0d %0d %0d %0d %0d %0d %0d %0d",
             count_handshake_checks, max_refresh_owed, lane_delay[0], lane_delay[1], lane_delay[2],
             lane_delay[3], lane_delay[4], lane_delay[5], lane_delay[6], lane_delay[7]);
    $display("FIGURE cycles %0d", count_core_cycles);
    if (hit_probe) begin
      $display("FIGURE hits_measured %0d", hit_count);
      if (hit_count > 0) begin
        $display("FIGURE hit_latency_cycles %0d", hit_latency_worst);
      end
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // line addresses
  function automatic line_addr_t dimm_line(int row, int bank, int column, int group);
    return {17'(row), 2'(bank), 7'(column), 2'(group)};
  endfunction

  function automatic line_addr_t set_line(int set, int tag);
    return {21'(tag), 7'(set)};
  endfunction

  // emulator requests
  task automatic wait_txn(output int txn);
    txn = allocate_txn();
    while (txn < 0) begin
      @(posedge ck_emu);
      txn = allocate_txn();
    end
  endtask

  task automatic read(line_addr_t line);
    int txn;
    wait_txn(txn);
    send_queue.push_back(packet(OPCODE_READ, txn, line, 1, '0));
  endtask

  task automatic write(line_addr_t line, line_data_t data);
    int txn;
    wait_txn(txn);
    send_queue.push_back(packet(OPCODE_WRITE, txn, line, 1, data));
  endtask

  task automatic write_random(line_addr_t line);
    write(line, random_line());
  endtask

  task automatic prefetch(line_addr_t line, int count);
    int txn;
    wait_txn(txn);
    send_queue.push_back(packet(OPCODE_PREFETCH, txn, line, count, '0));
  endtask

  task automatic throttle(int depth);
    while (send_queue.size() > depth) begin
      @(posedge ck_emu);
    end
  endtask

  task automatic wait_idle(int limit_us);
    realtime start;
    start = $realtime;
    while (link_busy || send_queue.size() > 0 || model.pending() > 0) begin
      @(posedge ck_emu);
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("%0d requests still unanswered after %0d us", model.pending(), limit_us));
        foreach (model.outstanding[txn]) begin
          $display("  outstanding transaction %0d opcode %0d line %h", txn, model.outstanding[txn].opcode,
                   model.outstanding[txn].line);
        end
        report();
      end
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge ck_core);
  endtask

  // register ring: capture, 42 shifts that read every register, then update
  // The bench drives and samples the ring at falling edges: Verilator resumes a task after the
  // rising edge's non-blocking updates, so a task must not act on the edge that the design uses.
  // ring_dout is register 41 itself, so each byte is read before the shift that moves it out.
  task automatic ring_transfer(bit capture, bit update);
    @(negedge ck_ring);
    ring_capture = capture;
    @(negedge ck_ring);
    ring_capture = 1'b0;
    for (int index = 41; index >= 0; index--) begin
      ring_read[index] = ring_dout;
      ring_shift = 1'b1;
      ring_din = ring_byte(index);
      @(negedge ck_ring);
    end
    ring_shift = 1'b0;
    if (update) begin
      ring_update = 1'b1;
      @(negedge ck_ring);
      ring_update = 1'b0;
      ring_updated = ring_params;
    end
  endtask

  function automatic logic [7:0] ring_byte(int index);
    return index < PARAM_BYTES ? ring_params[index] : 8'h00;
  endfunction

  // An update needs only registers 0..23, so 24 shifts put ring_params in place. The core has
  // taken an update 8 ring cycles later, and applies it once drained.
  task automatic ring_program();
    ring_send();
    repeat (10) @(posedge ck_ring);
  endtask

  task automatic ring_send();
    ring_shift_params();
    ring_update = 1'b1;
    @(negedge ck_ring);
    ring_update = 1'b0;
    ring_updated = ring_shifted;
  endtask

  task automatic ring_shift_params();
    @(negedge ck_ring);
    for (int index = PARAM_BYTES - 1; index >= 0; index--) begin
      ring_shift = 1'b1;
      ring_din = ring_params[index];
      ring_shifted[index] = ring_params[index];
      @(negedge ck_ring);
    end
    ring_shift = 1'b0;
  endtask

  // an update that follows other work starts at a falling edge
  task automatic ring_update_pulse();
    @(negedge ck_ring);
    ring_update = 1'b1;
    @(negedge ck_ring);
    ring_update = 1'b0;
    ring_updated = ring_shifted;
  endtask

  // status reaches the ring 16 ring cycles after an event in the core
  task automatic ring_status();
    repeat (16) @(posedge ck_ring);
    ring_transfer(1, 0);
    for (int i = 0; i < PARAM_BYTES; i++) begin
      check(ring_read[i] == ring_updated[i], $sformatf("ring byte %0d reads %0d after an update with %0d", i,
                                                      ring_read[i], ring_updated[i]));
    end
  endtask

  // Captures every other ring cycle until status bit b is seen. ring_dout shows the status register
  // right after a capture, so nothing needs to be shifted.
  task automatic status_seen(int b, int limit_captures, output bit seen);
    seen = 0;
    for (int i = 0; i < limit_captures && !seen; i++) begin
      @(negedge ck_ring);
      ring_capture = 1'b1;
      @(negedge ck_ring);
      ring_capture = 1'b0;
      seen = ring_dout[b];
    end
  endtask

  function automatic void params_default();
    for (int i = 0; i < PARAM_BYTES; i++) begin
      ring_params[i] = default_byte(i);
      ring_updated[i] = default_byte(i);
    end
  endfunction

  task automatic set_latency(int latency);
    ring_params[18] = 8'(latency);
    ring_program();
    active_latency = latency;
  endtask

  task automatic set_refresh(int interval);
    ring_params[14] = 8'(interval);
    ring_params[15] = 8'(interval >> 8);
    ring_program();
    refresh_interval = interval;
  endtask

  // One mode register write through the ring, with the lane flags that go with it. With write CRC
  // on, t_wtr_s, t_wtr_l and t_wr are programmed one cycle longer.
  task automatic set_mode(bit read_dbi, bit write_dbi, bit write_crc, logic [2:0] register, logic [16:0] value);
    logic [23:0] mrs;
    mrs = {3'd0, 1'b0, register[2], register[1:0], value};
    ring_params[7] = 8'(T_WTR_S + (write_crc ? 1 : 0));
    ring_params[8] = 8'(T_WTR_L + (write_crc ? 1 : 0));
    ring_params[10] = 8'(T_WR + (write_crc ? 1 : 0));
    ring_params[20] = {4'd0, 1'b1, write_crc, write_dbi, read_dbi};
    ring_params[21] = mrs[7:0];
    ring_params[22] = mrs[15:8];
    ring_params[23] = mrs[23:16];
    expected_mrs = mrs;
    expect_mrs_pending = 1;
    ring_program();
    ring_params[20][3] = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 4000 && expect_mrs_pending; wait_cycles++) begin
      @(posedge ck_core);
    end
    check(!expect_mrs_pending, $sformatf("the MRS to mode register %0d never reached the DIMM", register));
  endtask

  // Every write latency from 3 to 31, with read latencies from the trained value to 47, one pair
  // for each update. Each update carries an MRS to MR2 with CWL unchanged, at which the DIMM model
  // takes the new W and from then on expects write data W + 2 cycles after the WR. Each step
  // prefetches a line into a set of dirty lines, so that its fill returns at the step's read
  // latency and the victim's write-back leaves at the step's write latency, at the latest in the
  // drain before the next update. The next update is shifted in while a step runs. At W = 31 a
  // second set of dirty lines is evicted in bulk (write_buffer_burst).
  task automatic latency_sweep();
    localparam int SETS = 8;
    logic [23:0] mrs;
    int read_latency;
    int write_next;
    int writes_before;
    line_addr_t fetched[$];
    for (int set = 0; set < SETS; set++) begin
      for (int tag = 0; tag < 4; tag++) begin
        write_random(set_line(112 + set, 700 + tag));
      end
      throttle(2);
    end
    for (int set = 0; set < 16; set++) begin
      for (int tag = 0; tag < 4; tag++) begin
        write_random(set_line(set, 900 + tag));
      end
      throttle(2);
    end
    wait_idle(40);
    mrs = mode2_marker();
    {ring_params[23], ring_params[22], ring_params[21]} = mrs;
    ring_params[20][3] = 1'b1;
    for (int w = 3; w <= 32; w++) begin
      read_latency = w == 32 ? trained_latency : trained_latency + (w - 3) % (48 - trained_latency);
      write_next = w == 32 ? 4 : w;
      ring_params[18] = 8'(read_latency);
      ring_params[19] = 8'(write_next);
      fork
        ring_shift_params();
        begin
          for (int waited = 0; waited < 4000 && expect_mrs_pending; waited++) begin
            @(posedge ck_core);
          end
          if (w > 3) begin
            check(!expect_mrs_pending, "the MRS of a latency update never reached the DIMM");
            check(write_latency == w - 1, $sformatf("the DIMM model did not take W = %0d", w - 1));
            fetched.push_back(set_line(112 + w % SETS, 700 + w));
            prefetch(fetched[$], 1);
          end
          if (w == 32) begin
            writes_before = count_wr;
            write_buffer_burst();
          end
        end
      join
      expected_mrs = mrs;
      expect_mrs_pending = 1;
      write_latency_at_mrs = write_next;
      ring_update_pulse();
      active_latency = read_latency;
    end
    ring_params[20][3] = 1'b0;
    for (int waited = 0; waited < 4000 && expect_mrs_pending; waited++) begin
      @(posedge ck_core);
    end
    check(!expect_mrs_pending && write_latency == 4, "the DIMM model did not take W = 4 back");
    check(count_wr - writes_before >= 64, $sformatf("%0d WR at W = 31 for 64 evicted dirty lines",
                                                    count_wr - writes_before));
    foreach (fetched[i]) begin
      read(fetched[i]);
    end
    for (int set = 0; set < SETS; set++) begin
      for (int tag = 0; tag < 4; tag++) begin
        read(set_line(112 + set, 700 + tag));
      end
      throttle(2);
    end
    wait_idle(40);
  endtask

  // Evicts the 64 dirty lines of sets 0 to 15, tags 900 to 903. With the step's own victim, the
  // first 34 write-backs make 35 waiting, one below the batch mark. The other 30 are allocated
  // together while a batch sends only 16, so that the slots up to the last ones are taken, at the
  // longest write latency and many with bit 4 of the slot number set.
  task automatic write_buffer_burst();
    prefetch(set_line(0, 904), 16);
    prefetch(set_line(0, 905), 16);
    prefetch(set_line(0, 906), 2);
    wait_idle(40);
    prefetch(set_line(2, 906), 14);
    prefetch(set_line(0, 907), 16);
    wait_idle(40);
  endtask

  // An update of ring_params that carries an MRS to MR2 with CWL unchanged, at which the DIMM model
  // takes a staged write latency or device timing.
  function automatic logic [23:0] mode2_marker();
    return {3'd0, 1'b0, 3'd2, 4'd0, ring_params[20][2], 6'd0, 3'd5, 3'd0};
  endfunction

  task automatic update_with_mrs();
    logic [23:0] mrs;
    mrs = mode2_marker();
    {ring_params[23], ring_params[22], ring_params[21]} = mrs;
    ring_params[20][3] = 1'b1;
    expected_mrs = mrs;
    expect_mrs_pending = 1;
    ring_send();
    ring_params[20][3] = 1'b0;
    for (int waited = 0; waited < 4000 && expect_mrs_pending; waited++) begin
      @(posedge ck_core);
    end
    check(!expect_mrs_pending, "the MRS of an update never reached the DIMM");
  endtask

  // A slower device: every timing register well above its default, with bits 3 and 4 in use.
  // Reads to four rows of one bank make tRCD, tCCD_L, tRTP and tRP bind, and to rows of other
  // banks tRRD and tFAW.
  task automatic slower_device();
    int slow[17] = '{19, 19, 45, 6, 10, 33, 7, 5, 9, 24, 20, 11, 700 & 255, 700 >> 8, 0, 0, 12};
    wait_idle(40);
    device_timing_at_mrs = device_timing;
    for (int i = 0; i < 17; i++) begin
      if (i != 14 && i != 15) begin
        ring_params[i] = 8'(slow[i]);
        device_timing_at_mrs[i] = i == 12 ? 700 : slow[i];
      end
    end
    device_timing_pending = 1;
    update_with_mrs();
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        read(dimm_line(900 + row, 2, 8 * column + row, 1));
      end
      for (int bank = 0; bank < 4; bank++) begin
        read(dimm_line(910 + row, bank, 5, 2 + bank % 2));
      end
    end
    wait_idle(40);
    for (int i = 0; i < 17; i++) begin
      if (i != 14 && i != 15) begin
        ring_params[i] = default_byte(i);
      end
    end
    device_timing_at_mrs = '{T_RCD, T_RP, T_RAS, T_RRD_S, T_RRD_L, T_FAW, T_CCD_L, T_WTR_S, T_WTR_L, T_RTP, T_WR,
                             T_RD_TO_WR, T_RFC, 0, 0, 0, T_MOD, 0, 0, 0, 0, 0, 0, 0};
    device_timing_pending = 1;
    update_with_mrs();
  endtask

  // first read, arrival from the ring, then the trained latency
  task automatic train();
    int highest;
    int arrival;
    int lowest_offset;
    int highest_offset;
    read(dimm_line(1000, 2, 77, 3));
    wait_idle(20);
    ring_status();
    highest = 0;
    earliest_arrival = 63;
    lowest_offset = 1000;
    highest_offset = -1000;
    for (int k = 0; k < 8; k++) begin
      arrival = int'(ring_read[24+k]);
      highest = arrival > highest ? arrival : highest;
      earliest_arrival = arrival < earliest_arrival ? arrival : earliest_arrival;
      lowest_offset = arrival - lane_delay[k] < lowest_offset ? arrival - lane_delay[k] : lowest_offset;
      highest_offset = arrival - lane_delay[k] > highest_offset ? arrival - lane_delay[k] : highest_offset;
    end
    note($sformatf("arrival by lane %0d %0d %0d %0d %0d %0d %0d %0d, status %h", ring_read[24], ring_read[25],
                   ring_read[26], ring_read[27], ring_read[28], ring_read[29], ring_read[30], ring_read[31],
                   ring_read[41]));
    check(ring_read[41][0] == 1'b1, "ring status does not show the start-up sequence done");
    check(ring_read[41][2] == 1'b1, "ring status does not show drained while idle");
    check(highest_offset - lowest_offset <= 1,
          "train_arrival does not follow the lanes' PHY delays within one cycle");
    trained_latency = highest + LATENCY_MARGIN;
    set_latency(trained_latency);
    note($sformatf("read latency trained to %0d", trained_latency));
  endtask

  task automatic start_up();
    rst_core_n = 1'b0;
    rst_emu_n = 1'b0;
    rst_ring_n = 1'b0;
    phy_init_done = 1'b0;
    ring_din = '0;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    #100;
    rst_ring_n = 1'b1;
    #13;
    rst_emu_n = 1'b1;
    #7;
    rst_core_n = 1'b1;
    core_cycles(init_delay);
    @(negedge ck_core);
    phy_init_done = 1'b1;
  endtask

  initial begin
    finished = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.25;
    end
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) begin
      watchdog_us = 150;
    end

    // The core reset run raises phy_init_done thousands of cycles after the core reset release,
    // as integration allows, so that a start-up wait counted from the release would show.
    if (!$value$plusargs("init_delay=%d", init_delay)) begin
      init_delay = test_name == "core_reset" ? 2660 : 40;
    end
    emu_period_ns = 4.0;
    ring_period_ns = 20.0;
    void'($urandom(seed));
    choose_lanes();
    model = new();
    params_default();
    note($sformatf("run %s seed %0d", test_name, seed));
    start_up();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "align": test_align();
      "latency": test_latency();
      "hazards": test_hazards();
      "storm": test_storm();
      "resets": test_resets();
      "core_reset": test_core_reset();
      "cases": test_cases();
      "write_batch": test_write_batch();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    wait_idle(100);
    core_cycles(100);
    report();
  end

  // PHY: lane arrivals are spread over six core cycles. In the alignment run every rck has its own
  // random phase. Elsewhere each rck takes one of two random phases half a period apart, so that both
  // its edges fall on the other phase's edges and the simulator has four clock events per core cycle,
  // not eighteen, which makes a run three times faster.
  function automatic void choose_lanes();
    int early;
    int late;
    int phase;
    late = $urandom_range(0, 7);
    do begin
      early = $urandom_range(0, 7);
    end while (early == late);
    phase = $urandom_range(80, 540);
    for (int k = 0; k < 8; k++) begin
      lane_delay[k] = $urandom_range(0, LANE_SPREAD - 1);
      lane_phase_ps[k] = phase + 625 * $urandom_range(0, 1);
    end
    lane_delay[late] = LANE_SPREAD - 1;
    lane_delay[early] = 0;
    lane_phase_ps[late] = phase;
    lane_phase_ps[early] = phase + 625;
    if (test_name == "align") begin
      for (int k = 0; k < 8; k++) begin
        lane_phase_ps[k] = $urandom_range(60, 1190);
      end
    end
  endfunction

  // sustained row-hit prefetch stream
  task automatic test_workload();
    line_addr_t base;
    int reads_before;
    realtime span;
    train();
    base = dimm_line(3, 0, 0, 0);
    reads_before = count_rd;
    prefetch_ack_times.delete();
    read_log_time.delete();
    log_reads = 1;
    for (int p = 0; p < 65; p++) begin
      prefetch(base + 28'(16 * p), 16);
    end
    wait_idle(100);
    log_reads = 0;
    if (read_log_time.size() >= 1040) begin
      note($sformatf("workload: RD 16 to RD 1040 take %0.3f cycles per line at the DIMM",
                     (read_log_time[1039] - read_log_time[15]) / core_period_ns / 1024.0));
    end
    read_log_time.delete();
    read_log_line.delete();
    read_log_latency.delete();
    check(prefetch_ack_times.size() == 65, $sformatf("%0d prefetch acknowledges, expected 65",
                                                      prefetch_ack_times.size()));
    check(count_rd - reads_before == 1040, $sformatf("%0d RD for 1040 prefetched lines", count_rd - reads_before));
    span = prefetch_ack_times[prefetch_ack_times.size()-1] - prefetch_ack_times[0];
    $display("FIGURE fill_cycles_per_line %0.3f", span / core_period_ns / 1024.0);
    $display("FIGURE stream_start_ns %0.1f", prefetch_ack_times[0]);
    $display("FIGURE stream_end_ns %0.1f", prefetch_ack_times[prefetch_ack_times.size()-1]);
    for (int i = 0; i < 24; i++) begin
      read(base + 28'(1040 - 24 + i));
    end
    for (int i = 0; i < 8; i++) begin
      read(base + 28'(i * 130));
    end
    wait_idle(50);
    latency_sweep();
    if (hit_probe) begin
      check(hit_count > 0, "workload: no hit reached the response register");
    end
  endtask

  // Fill streams for the bound alignment checker of the separate alignment run, at the trained
  // latency plus +latency_step (0 by default), at most the longest latency that a stream allows on
  // the earliest lane.
  task automatic test_align();
    line_addr_t base;
    int step;
    int longest;
    int latency;
    if (!$value$plusargs("latency_step=%d", step)) begin
      step = 0;
    end
    train();
    longest = earliest_arrival + STREAM_SPAN < 47 ? earliest_arrival + STREAM_SPAN : 47;
    latency = trained_latency + step;
    if (step < 0 || latency > longest) begin
      fail($sformatf("align: read latency %0d is outside the trained %0d to the longest %0d for a stream", latency,
                     trained_latency, longest));
      return;
    end
    if (latency != trained_latency) begin
      set_latency(latency);
    end
    note($sformatf("align: read latency %0d for the streams", latency));
    core_cycles(200);
    log_reads = 1;
    base = dimm_line(40, 1, 0, 0);
    for (int p = 0; p < 24; p++) begin
      prefetch(base + 28'(16 * p), 16);
    end
    for (int i = 0; i < 32; i++) begin
      read(base + 28'(1000 + 7 * i));
    end
    wait_idle(60);
    core_cycles(100);
  endtask

  // random reads, writes and prefetches over a small pool
  task automatic test_random();
    line_addr_t pool[$];
    int choice;
    train();
    if ($test$plusargs("dbi")) begin
      set_mode(1, 1, 0, 3'd5, 17'h01800);
      set_mode(1, 1, 1, 3'd2, 17'h01028);
      check(dimm_read_dbi && dimm_write_dbi && dimm_write_crc, "DBI and CRC are not on in the DIMM");
    end
    for (int set = 0; set < 8; set++) begin
      for (int tag = 0; tag < 6; tag++) begin
        pool.push_back(set_line(set * 17 + 3, tag * 9 + 1));
      end
    end
    for (int i = 0; i < 240; i++) begin
      if (i % 50 == 0) begin
        response_ready_percent = $urandom_range(40, 100);
        request_gap_percent = $urandom_range(0, 60);
      end
      choice = $urandom_range(1, 100);
      if (choice <= 45) begin
        read(pool[$urandom_range(0, pool.size() - 1)]);
      end else if (choice <= 80) begin
        write_random(pool[$urandom_range(0, pool.size() - 1)]);
      end else if (choice <= 92) begin
        prefetch(pool[$urandom_range(0, pool.size() - 1)], $urandom_range(1, 16));
      end else begin
        read(28'($urandom()));
      end
      throttle(3);

      // write CRC alone for the rest of the run
      if (i == 150 && $test$plusargs("dbi")) begin
        set_mode(0, 0, 1, 3'd5, 17'h00000);
        check(!dimm_read_dbi && !dimm_write_dbi && dimm_write_crc, "write CRC alone is not on in the DIMM");
      end

      // the response link stalls until the design holds admission
      if (i == 180) begin
        response_ready_percent = 0;
        core_cycles(1200);
        response_ready_percent = 100;
      end

      // timing updates against traffic, the second while the first may still be open
      if (i == 120) begin
        ring_params[0] = 8'(T_RCD + 3);
        ring_params[2] = 8'(T_RAS + 5);
        ring_transfer(0, 1);
        ring_params[1] = 8'(T_RP + 2);
        ring_program();
      end
      if (i == 220) begin
        ring_params[0] = 8'(T_RCD);
        ring_params[1] = 8'(T_RP);
        ring_params[2] = 8'(T_RAS);
        ring_program();
      end
    end
    response_ready_percent = 100;
    request_gap_percent = 0;
    if (!$test$plusargs("dbi")) begin
      slower_device();
    end
    foreach (pool[i]) begin
      read(pool[i]);
      throttle(3);
    end
    wait_idle(100);
  endtask


  // command on phy_ca_* in the current cycle, read at the falling edge
  function automatic string command_now();
    if (phy_ca_cs_n) begin
      return "";
    end
    if (!phy_ca_act_n) begin
      return "ACT";
    end
    case (phy_ca_addr[16:14])
      3'b101: return "RD";
      3'b100: return "WR";
      3'b001: return "REF";
      3'b010: return phy_ca_addr[10] ? "PREA" : "PRE";
      3'b000: return "MRS";
      default: return "?";
    endcase
  endfunction

  task automatic wait_command(string name, int limit_cycles);
    for (int waited = 0; waited < limit_cycles; waited++) begin
      @(negedge ck_core);
      if (command_now() == name) begin
        return;
      end
    end
    fail($sformatf("no %s on the command pins within %0d cycles", name, limit_cycles));
  endtask

  // reset of one domain; the emulator's access goes in the first ck_emu cycle after the release
  task automatic pulse_core_reset(int hold_cycles);
    rst_core_n = 1'b0;
    core_cycles(hold_cycles);
    @(negedge ck_core);
    rst_core_n = 1'b1;
    model.core_reset_done();
    refresh_interval = T_REFI;
  endtask

  // the core runs on the default parameters after its reset, which serve single reads
  task automatic after_core_reset(line_addr_t first);
    read(first);
    wait_idle(40);
    active_latency = int'(default_byte(18));
  endtask

  // read misses kept outstanding until a named command is on the pins
  task automatic reads_until(string name, int base_row, int limit_cycles);
    bit seen;
    seen = 0;
    fork
      begin
        for (int i = 0; !seen && i < 400; i++) begin
          read(dimm_line(base_row + i, i % 4, (i * 7) % 128, i % 4));
          while (!seen && model.pending() + send_queue.size() > 6) begin
            @(posedge ck_emu);
          end
        end
      end
    join_none
    wait_command(name, limit_cycles);
    seen = 1;
    check(model.pending() > 0, $sformatf("no read outstanding when %s was sent", name));
  endtask

  // read latency one cycle short then corrected, hits to ways being filled, malformed requests
  task automatic test_latency();
    line_addr_t base;
    line_addr_t fresh;
    link_packet item;
    int errors_before;
    int flagged;
    int highest;
    bit recovering;
    train();

    // R8: one cycle short, then the trained value
    highest = trained_latency - LATENCY_MARGIN;
    model.errors_allowed = 1;
    set_latency(trained_latency - 1);
    errors_before = model.allowed_errors_seen;
    for (int i = 0; i < 6; i++) begin
      read(dimm_line(200 + i, i % 4, 9 + i, i % 4));
      read(dimm_line(200 + i, i % 4, 9 + i, i % 4));
    end
    prefetch(dimm_line(210, 0, 0, 0), 8);
    read(dimm_line(220, 1, 1, 1));
    write_random(dimm_line(220, 1, 1, 1));
    read(dimm_line(220, 1, 1, 1));
    status_seen(1, 40, recovering);
    check(recovering, "ring status does not show recovering while fills fail");
    wait_idle(40);
    model.errors_allowed = 0;
    check(model.allowed_errors_seen > errors_before, "no error response with the read latency one cycle short");
    ring_status();
    flagged = 0;
    for (int k = 0; k < 8; k++) begin
      if (ring_read[40][k]) begin
        flagged++;
        check(int'(ring_read[24+k]) == highest, $sformatf("lane %0d flagged a read error but arrives early (%0d)", k,
                                                      ring_read[24+k]));
        check(ring_read[32+k] > 0, $sformatf("lane %0d flagged with an error count of 0", k));
      end
    end
    check(flagged > 0, "no lane error flag after reads one cycle short");
    note($sformatf("one cycle short: %0d error responses, error flags %b", model.allowed_errors_seen - errors_before,
                   ring_read[40]));
    short_latencies();
    for (int i = 0; i < 6; i++) begin
      read(dimm_line(200 + i, i % 4, 9 + i, i % 4));
    end
    prefetch(dimm_line(210, 0, 0, 0), 8);
    read(dimm_line(210, 0, 0, 0) + 3);
    wait_idle(40);

    // R1 at the shortest latency: warm lines hit while other lines fill every way
    base = dimm_line(300, 0, 0, 0);
    fresh = dimm_line(310, 0, 0, 0);
    for (int p = 0; p < 8; p++) begin
      prefetch(base + 28'(16 * p), 16);
    end
    wait_idle(40);
    for (int p = 0; p < 8; p++) begin
      prefetch(fresh + 28'(16 * p), 16);
      read(base + 28'($urandom_range(0, 127)));
      read(base + 28'($urandom_range(0, 127)));
    end
    wait_idle(40);
    for (int i = 0; i < 16; i++) begin
      read(fresh + 28'($urandom_range(0, 127)));
    end
    wait_idle(40);

    // a stream at the longest latency that the lanes serve for a stream
    set_latency(earliest_arrival + STREAM_SPAN < 47 ? earliest_arrival + STREAM_SPAN : 47);
    fresh = dimm_line(330, 0, 0, 0);
    for (int p = 0; p < 3; p++) begin
      prefetch(fresh + 28'(16 * p), 16);
    end
    wait_idle(40);
    for (int i = 0; i < 8; i++) begin
      read(fresh + 28'(6 * i));
    end
    wait_idle(40);

    // R1 at the longest latency: fills spaced so that the deskew FIFO never holds more than eight words
    set_latency(47);
    fresh = dimm_line(320, 0, 0, 0);
    for (int i = 0; i < 40; i++) begin
      prefetch(fresh + 28'(i), 1);
      read(base + 28'($urandom_range(0, 127)));
      read(fresh + 28'($urandom_range(0, i)));
      throttle(1);
    end
    wait_idle(40);
    set_latency(trained_latency);

    // malformed requests, each followed by a good one
    for (int i = 0; i < 7; i++) begin
      int txn;
      line_addr_t line;
      line = dimm_line(400 + i, 1, i, 2);
      wait_txn(txn);
      item = packet(OPCODE_READ, txn, line, 1, '0);
      item.item.expect_error = 1;
      item.beats.delete();
      case (i)
        0: begin
          item.item.opcode = OPCODE_RESERVED;
          item.beats.push_back({1'b1, header(OPCODE_RESERVED, 8'(txn), line, 1)});
        end
        1: begin
          item.item.opcode = OPCODE_RESERVED;
          item.beats.push_back({1'b0, header(OPCODE_RESERVED, 8'(txn), line, 1)});
          item.beats.push_back({1'b0, 128'(random_line())});
          item.beats.push_back({1'b1, 128'(random_line())});
        end
        2: begin
          item.beats.push_back({1'b0, header(OPCODE_READ, 8'(txn), line, 1)});
          item.beats.push_back({1'b1, 128'(random_line())});
        end
        3: begin
          item.item.opcode = OPCODE_PREFETCH;
          item.beats.push_back({1'b0, header(OPCODE_PREFETCH, 8'(txn), line, 4)});
          item.beats.push_back({1'b1, 128'(random_line())});
        end
        4: begin
          item.item.opcode = OPCODE_WRITE;
          item.beats.push_back({1'b1, header(OPCODE_WRITE, 8'(txn), line, 1)});
        end
        5: begin
          item.item.opcode = OPCODE_WRITE;
          item.beats.push_back({1'b0, header(OPCODE_WRITE, 8'(txn), line, 1)});
          item.beats.push_back({1'b0, 128'(random_line())});
          item.beats.push_back({1'b1, 128'(random_line())});
        end
        default: begin
          item.item.opcode = OPCODE_WRITE;
          item.beats.push_back({1'b0, header(OPCODE_WRITE, 8'(txn), line, 1)});
          for (int beat = 0; beat < 5; beat++) begin
            item.beats.push_back({beat == 4, 128'(random_line())});
          end
        end
      endcase
      send_queue.push_back(item);
      if (i % 2 == 0) begin
        write_random(line);
      end
      read(line);
    end
    wait_idle(40);
    check(model.answered_errors >= 7, "fewer than seven error responses to malformed requests");

    // C1: read latency 60 and write latency 1, which the core takes as 47 and 3. The DIMM gets CWL 14
    // in the same update, so its data and its tWTR and tWR follow W = 3.
    ring_params[18] = 8'd60;
    ring_params[19] = 8'd1;
    set_mode(0, 0, 0, 3'd2, 17'h00020);
    active_latency = 47;
    check(write_latency == 3, $sformatf("c1: the DIMM takes W = %0d after CWL 14", write_latency));
    ring_status();
    dirty_evictions(0, 100, 1);
    ring_params[18] = 8'(trained_latency);
    ring_program();
    active_latency = trained_latency;
    dirty_evictions(4, 110, 0);
    ring_params[19] = 8'd4;
    set_mode(0, 0, 0, 3'd2, 17'h00028);
    check(write_latency == 4, "c1: the DIMM does not take W = 4 back with CWL 16");
    dirty_evictions(8, 120, 0);
  endtask

  // Read latencies from 2 up to the earliest arrival, one read miss at each, then the trained
  // value. Each read's slot fires before its words arrive on every lane, so the read is answered
  // with an error and every lane counts exactly two missing words. The counts are compared with
  // those of the ring status just read. Each update carries an MRS, after which the read is sent,
  // and the next update is shifted in meanwhile.
  task automatic short_latencies();
    logic [7:0] counts_before[8];
    logic [23:0] mrs;
    int errors_before;
    int reads;
    for (int k = 0; k < 8; k++) begin
      counts_before[k] = ring_read[32+k];
    end
    model.errors_allowed = 1;
    errors_before = model.allowed_errors_seen;
    reads = 0;
    mrs = mode2_marker();
    {ring_params[23], ring_params[22], ring_params[21]} = mrs;
    ring_params[20][3] = 1'b1;
    for (int latency = 2; latency <= earliest_arrival + 1; latency++) begin
      ring_params[18] = 8'(latency <= earliest_arrival ? latency : trained_latency);
      fork
        ring_shift_params();
        begin
          for (int waited = 0; waited < 4000 && expect_mrs_pending; waited++) begin
            @(posedge ck_core);
          end
          check(!expect_mrs_pending, "the MRS of a latency update never reached the DIMM");
          if (latency > 2) begin
            read(dimm_line(1200 + latency, latency % 4, latency, latency % 4));
            reads++;
          end
        end
      join
      expected_mrs = mrs;
      expect_mrs_pending = 1;
      ring_update_pulse();
    end
    ring_params[20][3] = 1'b0;
    for (int waited = 0; waited < 4000 && expect_mrs_pending; waited++) begin
      @(posedge ck_core);
    end
    check(!expect_mrs_pending, "the MRS of the update back to the trained latency never reached the DIMM");
    active_latency = trained_latency;
    wait_idle(40);
    model.errors_allowed = 0;
    check(model.allowed_errors_seen - errors_before == reads,
          $sformatf("%0d error responses to %0d reads below every arrival", model.allowed_errors_seen - errors_before,
                    reads));
    ring_status();
    for (int k = 0; k < 8; k++) begin
      check(int'(ring_read[32+k]) - int'(counts_before[k]) == 2 * reads,
            $sformatf("lane %0d counts %0d missing words for %0d reads below every arrival", k,
                      int'(ring_read[32+k]) - int'(counts_before[k]), reads));
    end
    check(ring_read[40] == 8'hff, $sformatf("error flags %b after reads below every arrival", ring_read[40]));
  endtask

  // Dirty lines in four sets, evicted by reads of other lines, then read back at once, so that each
  // write-back is sent just ahead of the RD of its own line. Spaced reads keep the deskew FIFO within
  // what a read latency of 47 serves.
  task automatic dirty_evictions(int first_set, int tag, bit spaced);
    int writes_before;
    writes_before = count_wr;
    turnaround_slack = 1000000;
    for (int set = first_set; set < first_set + 4; set++) begin
      for (int way = 0; way < 4; way++) begin
        write_random(set_line(50 + set, tag + way));
      end
    end
    wait_idle(40);
    for (int set = first_set; set < first_set + 4; set++) begin
      for (int way = 0; way < 4; way++) begin
        read(set_line(50 + set, tag + 4 + way));
        throttle(spaced ? 0 : 4);
        read(set_line(50 + set, tag + way));
        throttle(spaced ? 0 : 4);
        if (spaced) begin
          core_cycles(12);
        end
      end
    end
    wait_idle(40);
    check(count_wr - writes_before >= 16, $sformatf("c1: %0d write-backs for 16 evicted dirty lines",
                                                    count_wr - writes_before));

    // an RD whose line's write-back it waited for is sent as soon as tWTR_L allows
    note($sformatf("c1: RD after the write-back of its line, %0d cycles beyond tWTR_L at the least",
                   turnaround_slack));
    check(turnaround_slack == 0,
          $sformatf("c1: no RD follows the write-back of its line as soon as tWTR_L allows (%0d later)",
                    turnaround_slack));
  endtask

  // directed cases of the design review: R3, R5, R10, S1, S2, S3
  task automatic test_hazards();
    line_addr_t line;
    line_addr_t other;
    line_addr_t victims[4];
    int overtakes_before;
    train();
    response_ready_percent = 100;

    // R3: write then read of one line back to back, and two sets of one parity
    for (int i = 0; i < 8; i++) begin
      line = set_line(5 + 2 * i, 40 + i);
      write_random(line);
      read(line);
      write_random(line);
      write_random(line);
      read(line);
    end
    wait_idle(40);
    for (int i = 0; i < 8; i++) begin
      write_random(set_line(5, 60 + i));
      read(set_line(7, 60 + i));
      read(set_line(5, 60 + i));
      write_random(set_line(7, 70 + i));
      read(set_line(7, 70 + i));
    end
    wait_idle(40);

    // R5: refill of a warm set, clean and dirty
    for (int set = 20; set < 22; set++) begin
      for (int tag = 0; tag < 4; tag++) begin
        if (set == 21) begin
          write_random(set_line(set, 100 + tag));
        end else begin
          prefetch(set_line(set, 100 + tag), 1);
        end
      end
      wait_idle(20);
      for (int tag = 0; tag < 4; tag++) begin
        read(set_line(set, 100 + tag));
      end
      for (int tag = 0; tag < 4; tag++) begin
        prefetch(set_line(set, 110 + tag), 1);
      end
      wait_idle(20);
      for (int tag = 0; tag < 4; tag++) begin
        read(set_line(set, 110 + tag));
        read(set_line(set, 100 + tag));
      end
      wait_idle(20);
    end

    // S1: a write to the victim, and a read of it, while the allocating miss waits for its fill
    for (int round = 0; round < 2; round++) begin
      for (int tag = 0; tag < 4; tag++) begin
        victims[tag] = set_line(30 + round, 120 + tag);
        if (round == 1) begin
          write_random(victims[tag]);
        end else begin
          read(victims[tag]);
        end
      end
      wait_idle(20);
      read(set_line(30 + round, 130));
      for (int tag = 0; tag < 4; tag++) begin
        if (round == 0) begin
          write_random(victims[tag]);
        end
        read(victims[tag]);
      end
      wait_idle(20);
      for (int tag = 0; tag < 8; tag++) begin
        prefetch(set_line(30 + round, 140 + tag), 1);
      end
      wait_idle(20);
      for (int tag = 0; tag < 4; tag++) begin
        read(victims[tag]);
      end
      wait_idle(20);
    end

    // S2: prefetch A, write A, write B back to back
    for (int i = 0; i < 4; i++) begin
      line = set_line(40 + i, 150);
      other = set_line(50 + i, 150);
      prefetch(line, 1);
      write_random(line);
      write_random(other);
      wait_idle(20);
      read(line);
      read(other);
    end
    wait_idle(20);

    // S3: a prefetch right behind a write of an uncached line fetches nothing
    for (int i = 0; i < 4; i++) begin
      line = set_line(60 + i, 160);
      watch_line = line;
      watch_line_reads = 0;
      write_random(line);
      prefetch(line - 1, 3);
      wait_idle(20);
      read(line);
      wait_idle(20);
      check(watch_line_reads == 0, $sformatf("line %h was read from the DIMM after its write", line));
    end
    watch_line = '1;

    // R10: a hit behind a miss, matched by transaction number
    overtakes_before = model.overtakes;
    for (int i = 0; i < 8; i++) begin
      read(set_line(70 + i, 170));
    end
    wait_idle(20);
    for (int i = 0; i < 8; i++) begin
      read(set_line(80 + i, 171));
      read(set_line(70 + i, 170));
    end
    wait_idle(20);
    note($sformatf("hit under miss: %0d responses overtook an earlier request", model.overtakes - overtakes_before));

    pinned_set_age();
    pinned_set_entry_order();
  endtask

  // C3: four prefetches pin one set, 26 more wait for its ways, then a read R, then a stream of
  // 200 single-line prefetches to the same set. R must allocate ahead of the stream, after at
  // most one release for each waiter ahead of it.
  task automatic pinned_set_age();
    localparam int SET = 90;
    localparam int AHEAD = 26;
    localparam int STREAM = 200;
    link_packet probe;
    link_packet measured;
    int stream_txn[$];
    int txn;
    int answered;
    int rounds;
    realtime lone;
    realtime waited;

    // a lone read miss on the idle cache sets the time scale
    wait_idle(20);
    wait_txn(txn);
    probe = packet(OPCODE_READ, txn, set_line(SET, 199), 1, '0);
    send_queue.push_back(probe);
    wait_idle(20);
    lone = response_time[txn] - probe.item.sent;

    for (int k = 0; k < 4 + AHEAD; k++) begin
      prefetch(set_line(SET, 200 + k), 1);
    end
    wait_txn(txn);
    measured = packet(OPCODE_READ, txn, set_line(SET, 250), 1, '0);
    response_time[txn] = 0;
    send_queue.push_back(measured);
    for (int k = 0; k < STREAM; k++) begin
      wait_txn(txn);
      stream_txn.push_back(txn);
      response_time[txn] = 0;
      send_queue.push_back(packet(OPCODE_PREFETCH, txn, set_line(SET, 300 + k), 1, '0));
    end

    // R is answered while the stream is still running
    while (response_time[measured.item.txn] == 0 && !finished) begin
      @(posedge ck_core);
    end
    answered = 0;
    foreach (stream_txn[k]) begin
      if (response_time[stream_txn[k]] != 0) begin
        answered++;
      end
    end
    waited = response_time[measured.item.txn] - measured.item.sent;
    rounds = (AHEAD + 1 + 3) / 4 + 3;
    note($sformatf("c3: lone miss %0.0f cycles, R answered after %0.0f cycles (bound %0.0f)", lone / core_period_ns,
                   waited / core_period_ns, rounds * lone / core_period_ns));
    note($sformatf("c3: %0d of the %0d prefetches behind R answered before it", answered, STREAM));
    check(response_time[stream_txn[99]] == 0, "c3: the 100th prefetch behind R is answered before R");
    check(waited <= rounds * lone, $sformatf("c3: R waited %0.0f cycles, more than %0d lone misses",
                                             waited / core_period_ns, rounds));
    wait_idle(40);
  endtask

  // C3 with reads as the waiters: a read R waits for a way of a fully pinned set in a higher
  // miss-table entry than the reads to that set sent after it, which take the entries that a
  // prefetch of other sets has just left. The set's four owners read other rows of a bank that the
  // prefetch opens, so their first release comes after that. R must allocate at the set's first
  // release, so its RD comes before that of every later read.
  task automatic pinned_set_entry_order();
    localparam int GROUP = 1;
    localparam int BANK = 2;
    localparam int COLUMN = 23;
    localparam int OTHERS = 10;
    localparam int LATER = 24;
    line_addr_t measured;
    line_addr_t later[$];
    int measured_txn;
    int later_txn[$];
    int txn;
    int measured_rd;
    int read_before;
    int answered_before;
    realtime sent;

    wait_idle(20);
    read_log_time.delete();
    read_log_line.delete();
    read_log_latency.delete();
    log_reads = 1;
    prefetch(dimm_line(1300, BANK, 0, 0), OTHERS);
    for (int k = 0; k < 4; k++) begin
      read(dimm_line(1310 + k, BANK, COLUMN, GROUP));
    end
    measured = dimm_line(1320, 3, COLUMN, GROUP);
    wait_txn(measured_txn);
    response_time[measured_txn] = 0;
    send_queue.push_back(packet(OPCODE_READ, measured_txn, measured, 1, '0));
    sent = $realtime;
    for (int k = 0; k < LATER; k++) begin
      later.push_back(dimm_line(1330 + k, k % 2, COLUMN + 32 * (k % 4), GROUP));
      wait_txn(txn);
      later_txn.push_back(txn);
      response_time[txn] = 0;
      send_queue.push_back(packet(OPCODE_READ, txn, later[k], 1, '0));
    end
    wait_idle(40);
    log_reads = 0;

    // order of the RDs at the DIMM, and of the responses
    measured_rd = -1;
    foreach (read_log_line[i]) begin
      if (read_log_line[i] == measured && measured_rd < 0) begin
        measured_rd = i;
      end
    end
    read_before = 0;
    foreach (read_log_line[i]) begin
      foreach (later[k]) begin
        if (read_log_line[i] == later[k] && (measured_rd < 0 || i < measured_rd)) begin
          read_before++;
        end
      end
    end
    answered_before = 0;
    foreach (later_txn[k]) begin
      if (response_time[later_txn[k]] < response_time[measured_txn]) begin
        answered_before++;
      end
    end
    read_log_time.delete();
    read_log_line.delete();
    read_log_latency.delete();
    note($sformatf("c3 entry order: R answered %0.0f cycles after it was queued, %0d of the %0d later reads of its set read from the DIMM before it and %0d answered before it",
                   (response_time[measured_txn] - sent) / core_period_ns, read_before, LATER, answered_before));
    check(measured_rd >= 0, "c3 entry order: R was never read from the DIMM");
    check(read_before == 0, $sformatf("c3 entry order: %0d reads of the set sent after R allocated a way before it",
                                      read_before));
  endtask

  // review case R4: same-set storm, full write buffer, refresh under full load
  task automatic test_storm();
    line_addr_t pool[$];
    line_addr_t base;
    int choice;
    int writes_before;
    train();

    // same-set storm
    for (int tag = 0; tag < 12; tag++) begin
      pool.push_back(set_line(9, 200 + tag * 3));
    end
    response_ready_percent = 50;
    for (int i = 0; i < 90; i++) begin
      choice = $urandom_range(1, 100);
      if (choice <= 40) begin
        read(pool[$urandom_range(0, 11)]);
      end else if (choice <= 80) begin
        write_random(pool[$urandom_range(0, 11)]);
      end else begin
        prefetch(pool[$urandom_range(0, 11)], 1);
      end
      throttle(2);
    end
    response_ready_percent = 100;
    wait_idle(60);
    foreach (pool[i]) begin
      read(pool[i]);
    end
    wait_idle(20);

    // full write buffer: 128 dirty lines, then 128 fills that evict them
    writes_before = count_wr;
    for (int set = 0; set < 32; set++) begin
      for (int tag = 0; tag < 4; tag++) begin
        write_random(set_line(set, 300 + tag));
      end
      throttle(2);
    end
    wait_idle(40);
    for (int tag = 0; tag < 4; tag++) begin
      prefetch(set_line(0, 310 + tag), 16);
      prefetch(set_line(16, 310 + tag), 16);
    end
    wait_idle(40);
    for (int i = 0; i < 24; i++) begin
      read(set_line($urandom_range(0, 31), 300 + $urandom_range(0, 3)));
    end
    wait_idle(40);
    note($sformatf("write buffer run: %0d WR to the DIMM", count_wr - writes_before));
    check(count_wr - writes_before >= 48, "fewer write-backs than the write buffer holds");

    // refresh under full load
    set_refresh(600);
    base = dimm_line(500, 0, 0, 0);
    for (int p = 0; p < 24; p++) begin
      prefetch(base + 28'(16 * p), 16);
      if (p % 4 == 0) begin
        read(base + 28'($urandom_range(0, 16 * p + 15)));
      end
    end
    wait_idle(60);
    set_refresh(T_REFI);
  endtask

  // Write-back batches. Every way of 32 sets is made dirty, then each write to a new line of those
  // sets adds exactly one waiting write-back, and nothing else takes a write-buffer slot. The write
  // that brings the waiting write-backs to the depth less 16 starts a batch of exactly 16 WR, which
  // stops at the depth less 32. Two batches run, and a ring update then drains the rest.
  task automatic test_write_batch();
    localparam int SETS = 32;
    localparam int START_MARK = WRITE_DEPTH - 16;
    localparam int STOP_MARK = WRITE_DEPTH - 32;
    localparam int BATCHES = 2;
    int writes_before;
    int waiting;
    int expected;
    int sent;
    int batch_start;
    int batch;
    bit wrong;

    // dirty ways, no victim yet
    writes_before = count_wr;
    for (int set = 0; set < SETS; set++) begin
      for (int tag = 0; tag < 4; tag++) begin
        write_random(set_line(set, 800 + tag));
      end
      throttle(2);
    end
    wait_idle(40);
    settled_writes(writes_before, 0, 40, sent);
    check(sent == 0, $sformatf("write batch: %0d WR with no dirty line evicted", sent));

    // one write-back at a time
    writes_before = count_wr;
    waiting = 0;
    expected = 0;
    batch = 0;
    wrong = 0;
    for (int n = 0; batch < BATCHES && !wrong && n < 2 * START_MARK; n++) begin
      write_random(set_line(n % SETS, 804 + n / SETS));
      wait_idle(20);
      waiting++;
      if (waiting < START_MARK) begin
        settled_writes(writes_before, expected, 40, sent);
        if (sent != expected) begin
          fail($sformatf("write batch: %0d WR with %0d write-backs waiting, below the batch mark of %0d",
                         sent - expected, waiting, START_MARK));
          wrong = 1;
        end
      end else begin
        batch_start = expected;
        expected += waiting - STOP_MARK;
        settled_writes(writes_before, expected, 300, sent);
        note($sformatf("write batch %0d: %0d WR once %0d write-backs wait", batch + 1, sent - batch_start,
                       waiting));
        if (sent != expected) begin
          fail($sformatf("write batch %0d: %0d WR once %0d write-backs wait, expected %0d down to %0d", batch + 1,
                         sent - batch_start, waiting, expected - batch_start, STOP_MARK));
          wrong = 1;
        end
        waiting = STOP_MARK;
        batch++;
      end
    end
    check(wrong || batch == BATCHES, $sformatf("write batch: %0d batches, expected %0d", batch, BATCHES));

    // an update drains whatever the marks
    if (!wrong) begin
      ring_program();
      settled_writes(writes_before, expected + waiting, 300, sent);
      note($sformatf("write batch: %0d WR in the update's drain", sent - expected));
      check(sent == expected + waiting, $sformatf("write batch: %0d WR in the update's drain, %0d write-backs waited",
                                                  sent - expected, waiting));
    end
  endtask

  // WR commands since a base count, once at least the target has come (or 6000 cycles have passed) and
  // then none for a quiet time
  task automatic settled_writes(int base, int target, int quiet_cycles, output int sent);
    int last;
    int quiet;
    for (int waited = 0; count_wr - base < target && waited < 6000; waited++) begin
      @(posedge ck_core);
    end
    last = count_wr;
    quiet = 0;
    for (int waited = 0; quiet < quiet_cycles && waited < 6000; waited++) begin
      @(posedge ck_core);
      quiet = count_wr == last ? quiet + 1 : 0;
      last = count_wr;
    end
    sent = count_wr - base;
  endtask

  // each reset alone in mid-traffic, with an access in the first cycle after it ends
  task automatic test_resets();
    line_addr_t pool[$];
    int emu_responses;
    train();
    for (int i = 0; i < 24; i++) begin
      pool.push_back(set_line(11 * i % 128, 400 + i % 5));
    end

    // ring reset with read and write DBI on, so that parameters falling back to the defaults would show
    set_mode(1, 1, 0, 3'd5, 17'h01800);
    random_traffic(pool, 30);
    // A capture puts the status, with start-up done, on ring_dout. As for the core reset, the reset
    // is taken to act from the fourth rising edge after it is asserted.
    core_cycles(200);
    @(negedge ck_ring);
    ring_capture = 1'b1;
    @(negedge ck_ring);
    ring_capture = 1'b0;
    check(ring_dout[0] == 1'b1, "ring_dout does not show start-up done after a capture");
    rst_ring_n = 1'b0;
    repeat (4) @(negedge ck_ring);
    for (int edges = 4; edges < 7; edges++) begin
      check(ring_dout == 8'h00, $sformatf("ring_dout is %h at rising edge %0d of a ring reset", ring_dout, edges));
      @(negedge ck_ring);
    end
    rst_ring_n = 1'b1;
    ring_transfer(1, 0);
    ring_transfer(1, 0);
    for (int i = 0; i < PARAM_BYTES; i++) begin
      check(ring_read[i] == default_byte(i), $sformatf("ring byte %0d is %0d after a ring reset", i, ring_read[i]));
      ring_updated[i] = default_byte(i);
    end
    random_traffic(pool, 30);
    wait_idle(40);
    set_mode(0, 0, 0, 3'd5, 17'h00000);

    // emulator reset
    random_traffic(pool, 20);
    core_cycles(150);
    @(negedge ck_emu);
    rst_emu_n = 1'b0;
    repeat (6) @(negedge ck_emu);
    rst_emu_n = 1'b1;
    read(pool[0]);
    random_traffic(pool, 20);
    wait_idle(40);

    // S5: a read behind a refresh, two emulator resets 100 ns apart, the same transaction number again
    set_refresh(800);
    wait_command("REF", 3000);
    txn_in_use[17] = 1;
    send_queue.push_back(packet(OPCODE_READ, 17, dimm_line(600, 1, 1, 1), 1, '0));
    #40;
    rst_emu_n = 1'b0;
    #20;
    rst_emu_n = 1'b1;
    #80;
    rst_emu_n = 1'b0;
    #20;
    rst_emu_n = 1'b1;
    emu_responses = responses_seen;
    txn_in_use[17] = 1;
    send_queue.push_back(packet(OPCODE_READ, 17, dimm_line(601, 2, 2, 2), 1, '0));
    wait_idle(20);
    core_cycles(1500);
    check(responses_seen - emu_responses == 1, $sformatf("%0d responses for transaction 17 after two emulator resets",
                                                         responses_seen - emu_responses));
    emulator_reset_under_waiting_write();
    emulator_reset_in_write_data();
    set_refresh(T_REFI);

    // core reset
    random_traffic(pool, 20);
    core_cycles(120);
    @(negedge ck_core);
    pulse_core_reset(20);
    after_core_reset(pool[1]);
    random_traffic(pool, 20);
    foreach (pool[i]) begin
      read(pool[i]);
    end
    wait_idle(40);
  endtask

  // C2, second half: an emulator reset cuts a write after two of its data beats have been loaded
  // into the line register. The register is freed, the cut write has no effect, and the next
  // writes are taken and stored.
  task automatic emulator_reset_in_write_data();
    line_addr_t line;
    int waited;
    line = set_line(105, 622);
    read(line);
    wait_idle(20);
    hold_data_line = line;
    hold_data_beats = 2;
    write_random(line);
    waited = 0;
    while (!(emulator.holding && emulator.current.item.line == line && emulator.beat_index == 3) &&
           waited < 200) begin
      @(posedge ck_emu);
      waited++;
    end
    check(waited < 200, "c2: the second data beat of the write to be cut is never taken");
    core_cycles(20);
    @(negedge ck_emu);
    rst_emu_n = 1'b0;
    repeat (6) @(negedge ck_emu);
    rst_emu_n = 1'b1;
    hold_data_line = '1;
    hold_data_beats = 0;
    write_random(line);
    read(line);
    write_random(set_line(107, 622));
    read(set_line(107, 622));
    wait_idle(20);
  endtask

  // C2: write A waits behind A's fill and keeps the line register, the header of write B is taken
  // with its data held back, then an emulator reset. A new write of B follows. A may hold its old
  // data or the stale write's, never B's, and B holds the new write's data.
  task automatic emulator_reset_under_waiting_write();
    line_addr_t line_a;
    line_addr_t line_b;
    line_data_t data_a;
    line_data_t old_a;
    line_data_t data_b;
    bit waiting_write;
    int read_a;
    response_record record;
    int waited;
    line_a = set_line(101, 620);
    line_b = set_line(103, 621);
    data_a = random_line();
    data_b = random_line();
    old_a = model.dram_read_value(line_a);
    watch_line = line_a;
    watch_line_reads = 0;
    hold_data_line = line_b;
    wait_command("REF", 3000);
    prefetch(line_a, 1);
    write(line_a, data_a);
    write_random(line_b);

    // the header of B has crossed the link and waits in the request input
    waited = 0;
    while (!(emulator.holding && emulator.current.item.line == line_b && emulator.beat_index == 1) &&
           waited < 200) begin
      @(posedge ck_emu);
      waited++;
    end
    core_cycles(40);
    waiting_write = 0;
    foreach (model.outstanding[txn]) begin
      if (model.outstanding[txn].opcode == OPCODE_WRITE && model.outstanding[txn].line == line_a) begin
        waiting_write = 1;
      end
    end
    check(waiting_write, "c2: the write of A is answered before the emulator reset");
    check(watch_line_reads == 0, "c2: A was read from the DIMM before the emulator reset");

    @(negedge ck_emu);
    rst_emu_n = 1'b0;
    repeat (6) @(negedge ck_emu);
    rst_emu_n = 1'b1;
    hold_data_line = '1;
    write(line_b, data_b);

    // the new write's header reaches the design while A's fill still waits
    waited = 0;
    while (!(emulator.holding && emulator.current.item.line == line_b && emulator.beat_index >= 1) &&
           send_queue.size() + model.pending() > 0 && waited < 400) begin
      @(posedge ck_emu);
      waited++;
    end
    check(watch_line_reads == 0, "c2: A was read from the DIMM before the new write of B was taken");
    wait_idle(20);
    watch_line = '1;
    recorded.delete();
    record_responses = 1;
    read(line_a);
    read(line_b);
    wait_idle(20);
    record_responses = 0;

    // the model checks both lines; the note says which value A kept
    read_a = 0;
    foreach (recorded[txn]) begin
      foreach (recorded[txn].items[i]) begin
        record = recorded[txn].items[i];
        if (record.header[1:0] == OPCODE_READ && record.header[59:32] == line_a) begin
          read_a++;
          note($sformatf("c2: A reads %s", record.data === data_a ? "the stale write's data" :
                         record.data === old_a ? "its old data" : "neither value"));
        end
      end
    end
    recorded.delete();
    check(read_a == 1, $sformatf("c2: %0d read responses for A", read_a));
  endtask

  // R7 and S4: core reset just after REF, ACT and WR, and in the cycle before a WR, with reads
  // outstanding, at the default latency
  task automatic test_core_reset();
    line_addr_t victims[4];

    // S4, and R7 just after ACT: a reset asserted in the cycle an ACT is on the pins, after start-up
    reads_until("ACT", 700, 8000);
    rst_core_n = 1'b0;
    core_cycles(20);
    @(negedge ck_core);
    rst_core_n = 1'b1;
    model.core_reset_done();
    after_core_reset(dimm_line(710, 0, 0, 0));

    // just after REF
    set_refresh(700);
    reads_until("REF", 720, 3000);
    @(negedge ck_core);
    pulse_core_reset(20);
    after_core_reset(dimm_line(740, 1, 0, 0));

    // just after WR: dirty lines evicted, one of them read back so that its write-back is urgent
    for (int tag = 0; tag < 4; tag++) begin
      victims[tag] = set_line(33, 500 + tag);
      write_random(victims[tag]);
    end
    wait_idle(20);
    for (int tag = 0; tag < 4; tag++) begin
      prefetch(set_line(33, 510 + tag), 1);
    end
    for (int tag = 0; tag < 4; tag++) begin
      read(victims[tag]);
    end
    reads_until("WR", 780, 4000);
    @(negedge ck_core);
    pulse_core_reset(20);
    after_core_reset(victims[0]);
    for (int tag = 0; tag < 4; tag++) begin
      read(victims[tag]);
      write_random(set_line(33, 520 + tag));
      read(set_line(33, 520 + tag));
    end
    wait_idle(40);

    // just before WR
    reset_before_write();

    // scan_mode sends no command; the run ends there, since the macros stay disabled
    @(negedge ck_core);
    scan_mode = 1'b1;
    for (int i = 0; i < 40; i++) begin
      @(negedge ck_core);
      check(phy_ca_cs_n == 1'b1, "phy_ca_cs_n is not 1 in scan_mode");
    end
    report();
  endtask

  // R7, just before WR: the core reset is asserted in the cycle before a WR is on the pins. The
  // reset synchronizer's retiming flops then take the reset to the core two edges later, when the
  // WR's issue has just entered the lane bus's first stage. No write data may follow the release
  // with no WR after it: the DIMM model fails any phy_wr_en that no WR expects, and the restart
  // after the release runs thousands of cycles, far past any write latency.
  // The WR is that of an urgent write-back: a dirty line, evicted and waiting below the batch mark,
  // is read back while another row of its bank is open, so that PRE, ACT and WR are the only
  // commands. A pass with no reset measures the cycles from the ACT to the WR; a second pass from
  // the same state puts the reset before the WR. The run fails unless one of three tries does.
  task automatic reset_before_write();
    int gap;
    bit hit;
    hit = 0;
    for (int attempt = 0; attempt < 3 && !hit; attempt++) begin
      urgent_write_back(1100 + 8 * attempt, 0, gap, hit);
      urgent_write_back(1104 + 8 * attempt, gap, gap, hit);
    end
    check(hit, "no try put the core reset in the cycle before a WR");
  endtask

  // From a core reset: four dirty lines of one row in bank 2 of group 2, one of them evicted,
  // another row of that bank opened, then the four read back. With reset_gap 0 the task returns
  // the cycles from the write-back's ACT to its WR; otherwise it asserts the core reset reset_gap - 1
  // cycles after the ACT and says whether the WR came in the next cycle.
  task automatic urgent_write_back(int row, int reset_gap, output int gap, output bit hit);
    line_addr_t victims[4];
    int waited;
    string name;
    gap = 0;
    hit = 0;
    @(negedge ck_core);
    pulse_core_reset(20);
    after_core_reset(dimm_line(row + 3, 1, 13, 2));
    for (int t = 0; t < 4; t++) begin
      victims[t] = dimm_line(row, 2, 12 + 32 * t, 2);
      write_random(victims[t]);
    end
    wait_idle(20);
    prefetch(dimm_line(row, 3, 12, 2), 1);
    wait_idle(20);
    read(dimm_line(row + 1, 2, 20, 2));
    wait_idle(20);
    for (int t = 0; t < 4; t++) begin
      read(victims[t]);
    end
    wait_command("ACT", 2000);
    check(phy_ca_bg == 2'd2 && phy_ca_ba == 2'd2 && int'(phy_ca_addr) == row,
          $sformatf("reset before WR: the first ACT after the read-back opens bank %0d.%0d row %0d, not 2.2 row %0d",
                    phy_ca_bg, phy_ca_ba, phy_ca_addr, row));
    if (reset_gap == 0) begin
      for (waited = 1; waited <= 200; waited++) begin
        @(negedge ck_core);
        name = command_now();
        if (name == "WR") begin
          break;
        end
        check(name == "" || name == "PRE" || name == "RD",
              $sformatf("reset before WR: %s between the write-back's ACT and its WR", name));
      end
      check(waited <= 200, "reset before WR: no WR within 200 cycles of the write-back's ACT");
      gap = waited;
      wait_idle(40);
      note($sformatf("reset before WR: WR %0d cycles after the write-back's ACT", gap));
    end else begin
      for (waited = 1; waited < reset_gap; waited++) begin
        @(negedge ck_core);
        if (command_now() != "") begin
          break;
        end
      end
      if (waited == reset_gap) begin
        rst_core_n = 1'b0;
        @(negedge ck_core);
        hit = command_now() == "WR";
      end
      note($sformatf("reset before WR: core reset %0s the cycle before the WR", hit ? "in" : "not in"));
      if (rst_core_n) begin
        @(negedge ck_core);
      end
      pulse_core_reset(20);
      after_core_reset(victims[0]);
      for (int t = 0; t < 4; t++) begin
        read(victims[t]);
      end
      wait_idle(40);
    end
  endtask

  task automatic random_traffic(line_addr_t pool[$], int count);
    int choice;
    for (int i = 0; i < count; i++) begin
      choice = $urandom_range(1, 100);
      if (choice <= 45) begin
        read(pool[$urandom_range(0, pool.size() - 1)]);
      end else if (choice <= 85) begin
        write_random(pool[$urandom_range(0, pool.size() - 1)]);
      end else begin
        prefetch(pool[$urandom_range(0, pool.size() - 1)], $urandom_range(1, 3));
      end
      throttle(3);
    end
  endtask

  function automatic logic [7:0] default_byte(int index);
    logic [7:0] defaults[PARAM_BYTES];
    defaults = '{8'd11, 8'd11, 8'd26, 8'd2, 8'd4, 8'd17, 8'd4, 8'd2, 8'd6, 8'd6, 8'd12, 8'd6,
                 8'(440), 8'(440 >> 8), 8'(6240), 8'(6240 >> 8), 8'd12, 8'd11, 8'd28, 8'd4, 8'd0,
                 8'd0, 8'd0, 8'd0};
    return defaults[index];
  endfunction


  // Directed cases of tests/cases, listed in tb/directed_cases.txt. The cases use sets 4 to 7. Case i
  // runs with 8 * (i mod 16) added to every line address, which keeps its bank group, bank, row and
  // set parity but gives it sets that no earlier case has used, so the cache is empty for it without
  // a core reset. Every sixteenth case, and a case that uses other sets, starts after a core reset
  // instead. With +case=PATH only that file is replayed, after a core reset.
  task automatic test_cases();
    int index_file;
    string text;
    string names[$];
    string path;
    if ($value$plusargs("case=%s", path)) begin
      train();
      run_case(path, 1, 0);
      return;
    end
    index_file = $fopen("tb/directed_cases.txt", "r");
    if (index_file == 0) begin
      fail("tb/directed_cases.txt cannot be read");
      return;
    end
    while ($fgets(text, index_file) != 0) begin
      text = clean(text);
      if (text.len() > 0) begin
        names.push_back(text);
      end
    end
    $fclose(index_file);
    check(names.size() > 0, "tb/directed_cases.txt names no case");
    train();
    foreach (names[i]) begin
      run_case({"tests/cases/", names[i]}, i > 0 && i % 16 == 0, 28'(8 * (i % 16)));
    end
    note($sformatf("%0d directed cases replayed", names.size()));
  endtask

  // text before any comment, without surrounding blanks
  function automatic string clean(string text);
    int first;
    int last;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "#") begin
        text = text.substr(0, i - 1);
        break;
      end
    end
    first = 0;
    last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t" || text[first] == "\n" ||
                             text[first] == "\r")) begin
      first++;
    end
    while (last >= first && (text[last] == " " || text[last] == "\t" || text[last] == "\n" ||
                             text[last] == "\r")) begin
      last--;
    end
    return first > last ? "" : text.substr(first, last);
  endfunction

  function automatic void split(string text, ref string words[$]);
    string word;
    words.delete();
    word = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == " " || text[i] == "\t") begin
        if (word.len() > 0) begin
          words.push_back(word);
        end
        word = "";
      end else begin
        word = {word, text.substr(i, i)};
      end
    end
    if (word.len() > 0) begin
      words.push_back(word);
    end
  endfunction

  function automatic logic [31:0] hex_value(string word);
    logic [31:0] value;
    int digit;
    value = 0;
    for (int i = 0; i < word.len(); i++) begin
      if (word[i] >= "0" && word[i] <= "9") begin
        digit = int'(word[i]) - int'("0");
      end else if (word[i] >= "a" && word[i] <= "f") begin
        digit = int'(word[i]) - int'("a") + 10;
      end else if (word[i] >= "A" && word[i] <= "F") begin
        digit = int'(word[i]) - int'("A") + 10;
      end else if ((word[i] == "x" || word[i] == "X") && i == 1 && word[0] == "0") begin
        value = 0;
        continue;
      end else begin
        fail($sformatf("'%s' is not a hexadecimal number", word));
        return 0;
      end
      value = (value << 4) | 32'(digit);
    end
    return value;
  endfunction

  function automatic logic [1:0] opcode_named(string word);
    case (word)
      "read": return OPCODE_READ;
      "write": return OPCODE_WRITE;
      "prefetch": return OPCODE_PREFETCH;
      default: begin
        fail($sformatf("'%s' is not a request kind", word));
        return OPCODE_RESERVED;
      end
    endcase
  endfunction

  task automatic run_case(string path, bit reset_first, line_addr_t offset);
    int case_file;
    string text;
    string statements[$];
    string words[$];
    int expects_txn[$];
    logic [1:0] expects_opcode[$];
    line_addr_t expects_line[$];
    int expects_seed[$];
    int txn;
    int delay;
    int checked;
    logic [1:0] opcode;
    line_addr_t line;
    response_record record;
    bit drained;

    case_file = $fopen(path, "r");
    if (case_file == 0) begin
      fail($sformatf("%s cannot be read", path));
      return;
    end
    while ($fgets(text, case_file) != 0) begin
      text = clean(text);
      if (text.len() > 0) begin
        statements.push_back(text);
      end
    end
    $fclose(case_file);

    // the case's sets are empty and the DIMM holds the case's contents
    foreach (statements[i]) begin
      split(statements[i], words);
      if ((words[0] == "dimm" || words[0] == "expect") && words.size() >= 4 - (words[0] == "dimm")) begin
        line = 28'(hex_value(words[words[0] == "dimm" ? 1 : 3]));
      end else if (words[0] == "send" && words.size() >= 5) begin
        line = 28'(hex_value(words[4])) + (words[2] == "prefetch" ? 28'(words[5].atoi() - 1) : 28'(0));
      end else begin
        continue;
      end
      if (line[6:0] < 4 || line[6:0] > 7) begin
        reset_first = 1;
        offset = 0;
      end
    end
    wait_idle(20);
    if (reset_first) begin
      @(negedge ck_core);
      pulse_core_reset(20);
      model.dram.delete();
      model.lines.delete();
    end
    model.seeded_contents = 1;
    foreach (statements[i]) begin
      split(statements[i], words);
      if (words[0] == "dimm" && words.size() == 3) begin
        model.dram[28'(hex_value(words[1])) + offset] = seed_line(8'(hex_value(words[2])));
      end else if (words[0] == "expect" && words.size() >= 4) begin
        expects_txn.push_back(words[1].atoi());
        expects_opcode.push_back(opcode_named(words[2]));
        expects_line.push_back(28'(hex_value(words[3])) + offset);
        expects_seed.push_back(words.size() >= 5 ? int'(hex_value(words[4])) : -1);
      end
    end
    if (reset_first) begin
      ring_program();
    end
    recorded.delete();
    record_responses = 1;
    drained = 0;

    foreach (statements[i]) begin
      split(statements[i], words);
      if (words[0] == "dimm") begin
        continue;
      end else if (words[0] == "latency" && words.size() == 2) begin
        if (words[1].atoi() < trained_latency) begin
          note($sformatf("%s: read latency %0d is below the PHY's shortest, %0d, which is used instead", path,
                         words[1].atoi(), trained_latency));
        end
        delay = words[1].atoi() < trained_latency ? trained_latency : words[1].atoi();
        if (delay != active_latency) begin
          set_latency(delay);
        end
      end else if (words[0] == "send" && words.size() >= 5) begin
        delay = words[1].atoi();
        opcode = opcode_named(words[2]);
        txn = words[3].atoi();
        line = 28'(hex_value(words[4])) + offset;
        // link_busy follows the queue only at ck_emu edges, so a request queued just before is found
        // by the queue's size instead. A delay counts from that request's acceptance.
        while (link_busy || txn_in_use[txn] || (delay > 0 && send_queue.size() > 0)) begin
          @(posedge ck_emu);
        end
        while ($realtime < last_request_accepted + delay * core_period_ns) begin
          @(posedge ck_core);
        end
        txn_in_use[txn] = 1;
        if (opcode == OPCODE_WRITE) begin
          send_queue.push_back(packet(opcode, txn, line, 1, seed_line(8'(hex_value(words[5])))));
        end else if (opcode == OPCODE_PREFETCH) begin
          send_queue.push_back(packet(opcode, txn, line, words[5].atoi(), '0));
        end else begin
          send_queue.push_back(packet(opcode, txn, line, 1, '0));
        end
      end else if (words[0] == "wait" && words.size() == 2) begin
        txn = words[1].atoi();
        for (int waited = 0; txn_in_use[txn]; waited++) begin
          @(posedge ck_emu);
          if (waited > 10000) begin
            fail($sformatf("%s: no response to transaction %0d", path, txn));
            break;
          end
        end
      end else if (words[0] == "expect" && words.size() >= 4) begin
        continue;
      end else if (words[0] == "drain" && words.size() == 1) begin
        wait_idle(40);
        ring_status();
        check(ring_read[41][2] == 1'b1, $sformatf("%s: the scheduler does not report drained", path));
        drained = 1;
        break;
      end else begin
        fail($sformatf("%s: cannot read '%s'", path, statements[i]));
      end
    end
    check(drained, $sformatf("%s does not end at drain", path));

    // every expect met, and no response that no expect names
    checked = 0;
    foreach (expects_txn[i]) begin
      txn = expects_txn[i];
      if (!recorded.exists(txn) || recorded[txn].items.size() == 0) begin
        fail($sformatf("%s: no response to transaction %0d", path, txn));
        continue;
      end
      record = recorded[txn].items.pop_front();
      checked++;
      check(record.header[1:0] == expects_opcode[i] && record.header[59:32] == expects_line[i] &&
            !record.header[16], $sformatf("%s: response %h to transaction %0d is not the expected one", path,
                                          record.header, txn));
      if (expects_seed[i] >= 0) begin
        check(record.data == seed_line(8'(expects_seed[i])),
              $sformatf("%s: transaction %0d read data is not the line of seed %h", path, txn, expects_seed[i]));
      end
    end
    foreach (recorded[other]) begin
      check(recorded[other].items.size() == 0, $sformatf("%s: a response to transaction %0d that no expect names",
                                                         path, other));
    end
    record_responses = 0;
    note($sformatf("%s: %0d statements, %0d expects met", path, statements.size(), checked));
  endtask

endmodule
