`timescale 1ns / 1ps

module dimm_phy_model
  import carnarvon_model_pkg::*;
  import carnarvon_bench_pkg::*;
(
  input  logic         ck_core,
  input  logic         rst_core_n,
  input  logic         phy_init_done,
  output logic [7:0]   rck,
  output logic [255:0] phy_rd_data,
  output logic [31:0]  phy_rd_dbi_n,
  output logic [7:0]   phy_rd_valid,
  input  logic [255:0] phy_wr_data,
  input  logic [31:0]  phy_wr_dbi_n,
  input  logic [15:0]  phy_wr_en,
  input  logic         phy_ca_act_n,
  input  logic         phy_ca_cs_n,
  input  logic [16:0]  phy_ca_addr,
  input  logic [1:0]   phy_ca_bg,
  input  logic [1:0]   phy_ca_ba,
  input  logic         phy_ca_cke,
  input  logic         phy_ca_odt
);

  typedef struct {
    realtime start;
    logic [63:0] data;
    logic [7:0] dbi_n;
  } burst_t;

  typedef struct {
    line_addr_t line;
    int part;
  } write_slot_t;

  typedef enum int {
    INIT_WAIT_PREA,
    INIT_REFRESH,
    INIT_DONE
  } init_state_t;

  localparam int NEVER = -100000;

  // terms of CRC[0] in the standard's write CRC equations for an x8 device
  localparam int CRC0_TERMS[34] = '{
    69, 68, 67, 66, 64, 63, 60, 56, 54, 53, 52, 50, 49, 48, 45, 43, 40, 39, 35, 34, 31, 30, 28,
    23, 21, 19, 18, 16, 14, 12, 8, 7, 6, 0
  };

  int cycle;
  bit armed;
  int reset_edges;
  int reset_cycle;
  bit reset_seen;
  int init_cycle;
  init_state_t init_state;
  int init_refreshes;

  // bank state, index {bank group, bank}
  bit bank_open[16];
  logic [16:0] bank_row[16];
  int bank_act[16];
  int bank_pre[16];
  int bank_rd[16];
  int bank_wr_end[16];

  // per bank group and global history
  int group_act[4];
  int group_rd[4];
  int group_wr[4];
  int group_wr_end[4];
  line_addr_t group_wr_line[4];
  int act_history[4];
  int any_rd;
  int any_ref;
  int any_mrs;

  // refresh debt as the DIMM counts it
  bit refresh_running;
  int refresh_owed;
  int refresh_tick;

  // device timing in use before its last change
  int timing_before[PARAM_BYTES];
  int timing_changed;

  // write data expected on the PHY write pins, by sampling edge
  write_slot_t write_expect[int];
  line_data_t write_assembly[line_addr_t];
  logic [575:0] write_wire[line_addr_t];
  logic [287:0] write_wire_first[line_addr_t];
  bit write_lost[line_addr_t];

  burst_t lane_queue[8][$];

  // read clocks: the core clock's frequency, a fixed unknown phase for each lane
  for (genvar k = 0; k < 8; k++) begin : read_clock
    logic clock;
    assign rck[k] = clock;
    initial begin
      clock = 1'b0;
      #0.001;
      #(lane_phase_ps[k] * 0.001);
      forever begin
        clock = 1'b1;
        #(core_period_ns / 2.0);
        clock = 1'b0;
        #(core_period_ns / 2.0);
      end
    end
  end

  initial begin
    cycle = 0;
    reset_cycle = NEVER;
    reset_edges = 0;
    armed = 0;
    reset_seen = 0;
    init_cycle = NEVER;
    init_state = INIT_WAIT_PREA;
    init_refreshes = 0;
    for (int b = 0; b < 16; b++) begin
      bank_open[b] = 0;
      bank_row[b] = '0;
      bank_act[b] = NEVER;
      bank_pre[b] = NEVER;
      bank_rd[b] = NEVER;
      bank_wr_end[b] = NEVER;
    end
    for (int g = 0; g < 4; g++) begin
      group_act[g] = NEVER;
      group_rd[g] = NEVER;
      group_wr[g] = NEVER;
      group_wr_end[g] = NEVER;
      group_wr_line[g] = '1;
      act_history[g] = NEVER;
    end
    any_rd = NEVER;
    any_ref = NEVER;
    any_mrs = NEVER;
    refresh_running = 0;
    refresh_owed = 0;
    refresh_tick = 0;
    timing_before = device_timing;
    timing_changed = NEVER;
    check_crc_function();
  end

  // the CRC function against the standard's CRC[0] equation, bit by bit and on random bursts, and
  // against a known burst (beats 12 34 56 78 9A BC DE F0, DBI_n high, give E1)
  function automatic void check_crc_function();
    logic [71:0] message;
    logic [7:0] crc;
    logic published;
    for (int i = 0; i < 72 + 64; i++) begin
      if (i < 72) begin
        message = 72'd1 << i;
      end else begin
        message = 72'({$urandom(), $urandom(), $urandom()});
      end
      published = 1'b0;
      foreach (CRC0_TERMS[t]) begin
        published ^= message[CRC0_TERMS[t]];
      end
      crc = crc_of_message(message);
      if (crc[0] != published) begin
        fail($sformatf("DIMM: CRC[0] of message %h is %b, the published equation gives %b", message, crc[0],
                       published));
      end
    end
    crc = crc8(64'hf0de_bc9a_7856_3412, 8'hff);
    if (crc != 8'he1) begin
      fail($sformatf("DIMM: CRC of the burst 12 34 56 78 9A BC DE F0 is %h, expected e1", crc));
    end
  endfunction

  function automatic void rule(int since, int limit, string name, string command);
    count_timing_checks++;
    if (cycle - since < limit) begin
      fail($sformatf("DIMM: %s at cycle %0d breaks %s (%0d cycles, at least %0d)", command, cycle, name,
                     cycle - since, limit));
    end
  endfunction

  function automatic bit in_reset_window();
    return !rst_core_n || (cycle - reset_cycle <= 16);
  endfunction

  // the CRC beat ends the write burst one DRAM clock later
  function automatic int crc_extra();
    return dimm_write_crc ? 1 : 0;
  endfunction

  // write data ends at the DIMM W + 6 cycles after the WR, CWL + 2 at the assumed PHY
  function automatic int write_end();
    return ISSUE_CYCLES + write_latency + PHY_WRITE_DELAY + BURST_CYCLES + crc_extra();
  endfunction

  // CWL of mode register 2 in DRAM clocks, as the W that the PHY needs; odd clocks cannot be served
  function automatic int write_latency_of(logic [2:0] code);
    int clocks[8] = '{9, 10, 11, 12, 14, 16, 18, 20};
    if (clocks[code] % 2 != 0) begin
      fail($sformatf("DIMM: CWL of %0d clocks is not a whole core cycle", clocks[code]));
    end
    return clocks[code] / 2 - ISSUE_CYCLES - PHY_WRITE_DELAY;
  endfunction

  // A pair of commands that spans a change of device timing is held to the smaller value.
  function automatic int limit(int index, int since);
    if (since < timing_changed && timing_before[index] < device_timing[index]) begin
      return timing_before[index];
    end
    return device_timing[index];
  endfunction

  // every command after any REF or MRS
  function automatic void common_rules(string command);
    rule(any_ref, limit(12, any_ref), "tRFC", command);
    rule(any_mrs, limit(16, any_mrs), "tMOD", command);
  endfunction

  // a precharge of a closed bank is a no-operation
  function automatic void close_bank(int b, string command);
    if (bank_open[b]) begin
      rule(bank_act[b], limit(2, bank_act[b]), "tRAS", command);
      rule(bank_rd[b], limit(9, bank_rd[b]), "tRTP", command);
      rule(bank_wr_end[b], limit(10, bank_wr_end[b]), "tWR", command);
      bank_pre[b] = cycle;
    end
    bank_open[b] = 0;
  endfunction

  function automatic bit all_closed();
    for (int b = 0; b < 16; b++) begin
      if (bank_open[b]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic int latest_pre();
    int latest;
    latest = NEVER;
    for (int b = 0; b < 16; b++) begin
      if (bank_pre[b] > latest) begin
        latest = bank_pre[b];
      end
    end
    return latest;
  endfunction

  // the command sequence that must follow a core reset
  function automatic void init_order(string command);
    if (reset_seen && cycle - reset_cycle <= 4 && rst_core_n == 1'b0) begin
      return;
    end
    if (init_state == INIT_WAIT_PREA) begin
      if (cycle - init_cycle < T_RFC + START_UP_DRAIN) begin
        fail($sformatf("DIMM: %s at cycle %0d, %0d cycles after phy_init_done with the core out of reset, %0d at the least",
                       command, cycle, cycle - init_cycle, T_RFC + START_UP_DRAIN));
      end
      if (command != "PREA") begin
        fail($sformatf("DIMM: %s at cycle %0d before the PREA that must follow reset", command, cycle));
      end else begin
        note($sformatf("DIMM: start-up PREA at cycle %0d, %0d cycles after phy_init_done with the core out of reset",
                       cycle, cycle - init_cycle));
        init_state = INIT_REFRESH;
        init_refreshes = 0;
      end
    end else if (init_state == INIT_REFRESH) begin
      if (command == "REF") begin
        init_refreshes++;
        if (init_refreshes == INIT_REFRESHES) begin
          init_state = INIT_DONE;
          if (!refresh_running) begin
            refresh_owed = 0;
          end
          refresh_running = 1;
          refresh_tick = -T_RFC;
          refresh_interval = T_REFI;
        end
      end else begin
        fail($sformatf("DIMM: %s at cycle %0d after %0d of the nine REF that follow reset", command, cycle,
                       init_refreshes));
      end
    end
  endfunction

  function automatic void schedule_read(line_addr_t line, realtime sampled);
    line_data_t data;
    burst_t burst;
    logic [8:0] coded;
    data = model.dram_read(line);
    count_read_bursts++;
    for (int k = 0; k < 8; k++) begin
      burst.start = sampled + (CAS_LATENCY + PHY_READ_DELAY - 1 + lane_delay[k]) * core_period_ns;
      for (int beat = 0; beat < 8; beat++) begin
        if (dimm_read_dbi) begin
          coded = dbi_encode(data[8*(8*beat+k)+:8]);
          burst.data[8*beat+:8] = coded[7:0];
          burst.dbi_n[beat] = coded[8];
        end else begin
          burst.data[8*beat+:8] = data[8*(8*beat+k)+:8];
          burst.dbi_n[beat] = 1'($urandom_range(0, 1));
        end
      end
      lane_queue[k].push_back(burst);
    end
  endfunction

  // command decode and checks, sampled at each rising core edge
  always @(posedge ck_core) begin
    cycle++;
    count_core_cycles = cycle;

    // the start-up wait counts from phy_init_done seen with the core reset released
    if (rst_core_n && phy_init_done && init_cycle == NEVER) begin
      init_cycle = cycle;
    end
    if (!rst_core_n) begin
      reset_edges++;
    end else begin
      reset_edges = 0;
    end
    if (reset_edges >= 4) begin
      armed = 1;
    end

    // nothing is judged before the first reset has acted
    if (armed) begin
      sample_pins();
    end
  end

  function automatic void sample_pins();
    logic [2:0] code;
    int b;
    int g;
    line_addr_t line;
    string name;
    int slack;
    g = int'(phy_ca_bg);
    b = int'({phy_ca_bg, phy_ca_ba});

    if (refresh_running) begin
      refresh_tick++;
      if (refresh_tick >= refresh_interval) begin
        refresh_tick = 0;
        refresh_owed++;
        if (refresh_owed > max_refresh_owed) begin
          max_refresh_owed = refresh_owed;
        end
        if (refresh_owed > MAX_POSTPONED + 1) begin
          fail($sformatf("DIMM: more than %0d REF postponed at cycle %0d", MAX_POSTPONED, cycle));
          refresh_owed = 0;
        end
      end
    end

    if (reset_edges >= 4 && (!phy_ca_cs_n || phy_wr_en != 16'h0000)) begin
      fail($sformatf("DIMM: command or write data at cycle %0d, %0d edges into a core reset", cycle, reset_edges));
    end
    if ((phy_ca_cke !== 1'b1 || phy_ca_odt !== 1'b0)) begin
      fail($sformatf("DIMM: CKE %b ODT %b at cycle %0d", phy_ca_cke, phy_ca_odt, cycle));
    end
    if (!phy_ca_cs_n) begin
      if (!phy_init_done) begin
        fail($sformatf("DIMM: command at cycle %0d before phy_init_done", cycle));
      end
      if (!phy_ca_cke) begin
        fail($sformatf("DIMM: command at cycle %0d with CKE low", cycle));
      end
      if (!phy_ca_act_n) begin
        name = "ACT";
        init_order(name);
        count_act++;
        common_rules(name);
        if (bank_open[b]) begin
          fail($sformatf("DIMM: ACT at cycle %0d to open bank %0d", cycle, b));
        end
        rule(bank_pre[b], limit(1, bank_pre[b]), "tRP", name);
        for (int other = 0; other < 4; other++) begin
          rule(group_act[other], limit(other == g ? 4 : 3, group_act[other]), other == g ? "tRRD_L" : "tRRD_S", name);
        end
        rule(act_history[0], limit(5, act_history[0]), "tFAW", name);
        act_history[0] = act_history[1];
        act_history[1] = act_history[2];
        act_history[2] = act_history[3];
        act_history[3] = cycle;
        group_act[g] = cycle;
        bank_open[b] = 1;
        bank_row[b] = phy_ca_addr;
        bank_act[b] = cycle;
      end else begin
        code = phy_ca_addr[16:14];
        case (code)
          3'b101, 3'b100: begin
            name = code == 3'b101 ? "RD" : "WR";
            init_order(name);
            common_rules(name);
            if (!bank_open[b]) begin
              fail($sformatf("DIMM: %s at cycle %0d to closed bank %0d", name, cycle, b));
            end
            if (phy_ca_addr[10]) begin
              fail($sformatf("DIMM: %s with auto-precharge at cycle %0d", name, cycle));
            end
            if (phy_ca_addr[13] || !phy_ca_addr[12] || phy_ca_addr[11]) begin
              fail($sformatf("DIMM: %s at cycle %0d with A13 A12 A11 = %b", name, cycle, phy_ca_addr[13:11]));
            end
            if (phy_ca_addr[2:0] != 3'b000) begin
              fail($sformatf("DIMM: %s at cycle %0d with column bits 2:0 = %0d", name, cycle, phy_ca_addr[2:0]));
            end
            rule(bank_act[b], limit(0, bank_act[b]), "tRCD", name);
            line = line_of(phy_ca_bg, phy_ca_ba, bank_row[b], phy_ca_addr[9:0]);
            if (code == 3'b101) begin
              count_rd++;
              for (int other = 0; other < 4; other++) begin
                rule(group_rd[other], other == g ? limit(6, group_rd[other]) : T_CCD_S,
                     other == g ? "tCCD_L" : "tCCD_S", name);
                rule(group_wr_end[other], limit(other == g ? 8 : 7, group_wr_end[other]),
                     other == g ? "tWTR_L" : "tWTR_S", name);
              end
              if (line == group_wr_line[g]) begin
                slack = cycle - group_wr_end[g] - limit(8, group_wr_end[g]);
                turnaround_slack = slack < turnaround_slack ? slack : turnaround_slack;
              end
              group_rd[g] = cycle;
              bank_rd[b] = cycle;
              any_rd = cycle;
              if (line == watch_line) begin
                watch_line_reads++;
              end
              schedule_read(line, $realtime);
              if (log_reads) begin
                read_log_time.push_back($realtime);
                read_log_line.push_back(line);
                read_log_latency.push_back(active_latency);
              end
            end else begin
              count_wr++;
              for (int other = 0; other < 4; other++) begin
                rule(group_wr[other], (other == g ? limit(6, group_wr[other]) : (dimm_write_crc ? 3 : T_CCD_S)),
                     other == g ? "tCCD_L" : "tCCD_S", name);
              end
              rule(any_rd, limit(11, any_rd), "RD to WR", name);
              group_wr[g] = cycle;
              group_wr_end[g] = cycle + write_end();
              group_wr_line[g] = line;
              bank_wr_end[b] = cycle + write_end();
              write_expect[cycle + PHY_WRITE_DELAY + write_latency] = '{line, 0};
              write_expect[cycle + PHY_WRITE_DELAY + write_latency + 1] = '{line, 1};
              if (dimm_write_crc) begin
                write_expect[cycle + PHY_WRITE_DELAY + write_latency + 2] = '{line, 2};
              end
            end
          end
          3'b010: begin
            common_rules("PRE");
            if (phy_ca_addr[10]) begin
              init_order("PREA");
              count_prea++;
              for (int bank = 0; bank < 16; bank++) begin
                close_bank(bank, "PREA");
              end
            end else begin
              init_order("PRE");
              count_pre++;
              if (!bank_open[b]) begin
                fail($sformatf("DIMM: PRE at cycle %0d to closed bank %0d", cycle, b));
              end
              close_bank(b, "PRE");
            end
          end
          3'b001: begin
            init_order("REF");
            count_ref++;
            common_rules("REF");
            if (!all_closed()) begin
              fail($sformatf("DIMM: REF at cycle %0d with a bank open", cycle));
            end
            rule(latest_pre(), limit(1, latest_pre()), "tRP", "REF");
            any_ref = cycle;
            if (refresh_owed > -MAX_POSTPONED) begin
              refresh_owed--;
            end
          end
          3'b000: begin
            // Staged device timing takes effect with the MRS. The core sends the PREA before it
            // with the new values already taken, so that pair, like any pair that spans the
            // change, is held to the smaller value.
            if (device_timing_pending) begin
              timing_before = device_timing;
              device_timing = device_timing_at_mrs;
              timing_changed = cycle;
              device_timing_pending = 0;
            end
            init_order("MRS");
            count_mrs++;
            rule(any_ref, limit(12, any_ref), "tRFC", "MRS");
            rule(any_mrs, T_MRD, "tMRD", "MRS");
            rule(latest_pre(), limit(1, latest_pre()), "tRP", "MRS");
            if (!all_closed()) begin
              fail($sformatf("DIMM: MRS at cycle %0d with a bank open", cycle));
            end
            if (!expect_mrs_pending) begin
              fail($sformatf("DIMM: MRS at cycle %0d that the bench never asked for (A=%h BA=%0d BG=%0d)",
                             cycle, phy_ca_addr, phy_ca_ba, phy_ca_bg));
            end else if ({phy_ca_bg, phy_ca_ba, phy_ca_addr} != {expected_mrs[20:19], expected_mrs[18:17],
                                                                 expected_mrs[16:0]}) begin
              fail($sformatf("DIMM: MRS at cycle %0d carries %h, the ring asked for %h", cycle,
                             {phy_ca_bg, phy_ca_ba, phy_ca_addr}, expected_mrs[20:0]));
            end
            expect_mrs_pending = 0;
            note($sformatf("DIMM: MRS to mode register %0d, A = %h, at cycle %0d", {phy_ca_bg[0], phy_ca_ba},
                           phy_ca_addr, cycle));
            // mode register 5 holds the DBI enables, mode register 2 the write CRC enable
            if ({phy_ca_bg[0], phy_ca_ba} == 3'd5) begin
              dimm_read_dbi = phy_ca_addr[12];
              dimm_write_dbi = phy_ca_addr[11];
            end
            if ({phy_ca_bg[0], phy_ca_ba} == 3'd2) begin
              dimm_write_crc = phy_ca_addr[12];
              write_latency = write_latency_of(phy_ca_addr[5:3]);
            end

            // a write latency beyond what CWL gives takes effect with the MRS of its update
            if (write_latency_at_mrs >= 0) begin
              write_latency = write_latency_at_mrs;
              write_latency_at_mrs = -1;
            end
            any_mrs = cycle;
          end
          default: begin
            fail($sformatf("DIMM: command code %b at cycle %0d is not in the command set", code, cycle));
          end
        endcase
      end
    end

    check_write_pins();
  endfunction

  // write data at CAS write latency, checked lane by lane
  function automatic void check_write_pins();
    write_slot_t slot;
    bit expected;
    logic [15:0] enable_expected;
    line_data_t data;
    logic [7:0] crc_expected;
    logic [63:0] lane_beats;
    logic [7:0] lane_dbi;
    logic [7:0] driven;
    logic [8:0] coded;
    expected = write_expect.exists(cycle);
    if (expected) begin
      slot = write_expect[cycle];
      write_expect.delete(cycle);
      enable_expected = slot.part == 2 ? 16'h5555 : 16'hffff;
    end else begin
      enable_expected = 16'h0000;
    end
    if (phy_wr_en != enable_expected) begin
      if (expected && phy_wr_en == 16'h0000 && in_reset_window()) begin
        if (!write_lost.exists(slot.line)) begin
          write_lost[slot.line] = 1;
          model.dram_lost(slot.line, {16{$urandom()}});
        end
        return;
      end
      fail($sformatf("DIMM: phy_wr_en %h at cycle %0d, expected %h", phy_wr_en, cycle, enable_expected));
      return;
    end
    if (!expected) begin
      return;
    end
    if (slot.part == 0) begin
      data = '0;
      if (write_lost.exists(slot.line)) begin
        write_lost.delete(slot.line);
      end
    end else begin
      data = write_assembly[slot.line];
    end
    if (slot.part < 2) begin
      for (int k = 0; k < 8; k++) begin
        for (int j = 0; j < 4; j++) begin
          driven = phy_wr_data[32*k+8*j+:8];
          if (dimm_write_dbi) begin
            if (!phy_wr_dbi_n[4*k+j]) begin
              driven = ~driven;
            end
            coded = dbi_encode(driven);
            count_dbi_bytes++;
            if (coded[8] != phy_wr_dbi_n[4*k+j]) begin
              fail($sformatf("DIMM: write DBI of lane %0d beat %0d at cycle %0d is %b for byte %h", k,
                             4*slot.part+j, cycle, phy_wr_dbi_n[4*k+j], driven));
            end
          end else if (!phy_wr_dbi_n[4*k+j]) begin
            fail($sformatf("DIMM: write DBI_n of lane %0d beat %0d low at cycle %0d with write DBI off", k,
                           4*slot.part+j, cycle));
          end
          data[8*(8*(4*slot.part+j)+k)+:8] = driven;
        end
      end
      write_assembly[slot.line] = data;
      if (slot.part == 1) begin
        write_wire[slot.line] = {phy_wr_dbi_n, phy_wr_data, write_wire_first[slot.line]};
        if (!dimm_write_crc) begin
          finish_write(slot.line);
        end
      end else begin
        write_wire_first[slot.line] = {phy_wr_dbi_n, phy_wr_data};
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        lane_beats = {write_wire[slot.line][288+32*k+:32], write_wire[slot.line][32*k+:32]};
        lane_dbi = {write_wire[slot.line][288+256+4*k+:4], write_wire[slot.line][256+4*k+:4]};
        if (!dimm_write_dbi) begin
          lane_dbi = 8'hff;
        end
        crc_expected = crc8(lane_beats, lane_dbi);
        count_crc_checks++;
        if (phy_wr_data[32*k+:8] != crc_expected || phy_wr_data[32*k+8+:8] != 8'hff) begin
          fail($sformatf("DIMM: write CRC of lane %0d at cycle %0d is %h %h, expected %h ff", k, cycle,
                         phy_wr_data[32*k+:8], phy_wr_data[32*k+8+:8], crc_expected));
        end
        if (phy_wr_dbi_n[4*k+:2] != 2'b11) begin
          fail($sformatf("DIMM: DBI_n of the CRC beats of lane %0d at cycle %0d is not high", k, cycle));
        end
      end
      finish_write(slot.line);
    end
  endfunction

  function automatic void finish_write(line_addr_t line);
    string message;
    if (write_lost.exists(line)) begin
      return;
    end
    message = model.dram_write(line, write_assembly[line]);
    if (message != "") begin
      fail({"DIMM: ", message});
    end
  endfunction

  // core reset: the DIMM itself keeps its state and timers
  always @(negedge rst_core_n) begin
    reset_cycle = cycle;
    reset_seen = 1;
    init_cycle = NEVER;
    init_state = INIT_WAIT_PREA;
    init_refreshes = 0;
  end

  always @(posedge rst_core_n) begin
    reset_cycle = cycle;
  end

  // read data returned on each lane's clock
  for (genvar k = 0; k < 8; k++) begin : read_return
    int word;
    logic valid;
    logic [31:0] data;
    logic [3:0] dbi_n;
    assign phy_rd_valid[k] = valid;
    assign phy_rd_data[32*k+:32] = data;
    assign phy_rd_dbi_n[4*k+:4] = dbi_n;
    initial begin
      word = 0;
      valid = 1'b0;
      data = '0;
      dbi_n = '1;
    end
    always @(posedge rck[k]) begin
      burst_t burst;
      if (lane_queue[k].size() > 0 && lane_queue[k][0].start <= $realtime) begin
        burst = lane_queue[k][0];
        valid <= 1'b1;
        data <= burst.data[32*word+:32];
        dbi_n <= burst.dbi_n[4*word+:4];
        if (word == 1) begin
          void'(lane_queue[k].pop_front());
          word = 0;
        end else begin
          word = 1;
        end
      end else begin
        valid <= 1'b0;
        data <= $urandom();
        dbi_n <= 4'($urandom());
      end
    end
  end

endmodule
