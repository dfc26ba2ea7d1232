`timescale 1ns / 1ps

module lane_tb;
  import lane_bench_pkg::*;

  localparam real PERIOD = 1.25;
  localparam real DRIVE_DELAY = 0.1;
  localparam int SLOTS = carnarvon_pkg::WRITE_DEPTH;
  localparam int MESSAGES = 25;
  localparam real WATCHDOG_NS = 100000.0;

  typedef struct {
    bit          error;
    logic [31:0] data;
  } read_expect_t;

  typedef struct {
    bit          crc;
    logic [31:0] data;
    logic [3:0]  dbi_n;
  } write_expect_t;

  typedef struct {
    logic [31:0] data;
    logic [3:0]  dbi_n;
  } phy_word_t;

  typedef struct {
    int latency;
    bit dbi;
    bit crc;
    int spacing;
  } write_setting_t;

  // lane ports
  logic        rck;
  logic [31:0] phy_rd_data;
  logic [3:0]  phy_rd_dbi_n;
  logic        phy_rd_valid;
  logic [31:0] phy_wr_data;
  logic [3:0]  phy_wr_dbi_n;
  logic [1:0]  phy_wr_en;
  logic        ck_core;
  logic        core_rst_n;
  logic        core_rd_issue;
  logic        core_rd_flush;
  logic [31:0] core_rd_data;
  logic        core_rd_valid;
  logic        core_rd_error;
  logic        core_wb_load;
  logic [5:0]  core_wb_slot;
  logic        core_wb_word;
  logic [31:0] core_wb_data;
  logic        core_wr_issue;
  logic [5:0]  core_wr_slot;
  logic [5:0]  core_cfg_rd_latency;
  logic [4:0]  core_cfg_wr_latency;
  logic        core_cfg_rd_dbi;
  logic        core_cfg_wr_dbi;
  logic        core_cfg_wr_crc;
  logic [5:0]  core_train_arrival;
  logic        scan_mode;
  logic        scan_en;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;

  lane dut (.*);

  // run set-up
  string test_name;
  int    phase_ps;
  int    seed;
  int    cycle = -1;
  int    rck_edge = -1;
  bit    monitor_on;
  int    error_count;

  // counts of compares
  int read_words_checked;
  int read_errors_checked;
  int write_beats_checked;
  int inverted_beats_checked;
  int crc_beats_checked;
  int crc_beats_wrong;

  // scoreboard, indexed by cycle
  phy_word_t     arrivals [int];
  read_expect_t  read_expected [int];
  write_expect_t write_expected [int];
  logic [31:0]   seen_rd_data [int];
  logic [31:0]   seen_wr_data [int];
  logic [3:0]    seen_wr_dbi_n [int];

  // lane set-up as the bench last drove it
  int          read_latency;
  int          write_latency;
  logic [63:0] slot_beats [SLOTS];
  logic [7:0]  slot_dbi_n [SLOTS];
  int          arrival_offset;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MESSAGES) begin
      $display("LANE ERROR %s, rck phase %0d ps: %s", test_name, phase_ps, message);
    end
  endfunction

  // clocks
  initial begin
    ck_core = 1'b0;
    #2;
    forever begin
      ck_core = 1'b1;
      #(PERIOD / 2.0);
      ck_core = 1'b0;
      #(PERIOD / 2.0);
    end
  end

  // rck rises phase_ps after ck_core, so rck edge m falls in cycle m
  initial begin
    real first_edge_ns;
    rck = 1'b0;

    // The phase comes from the plusargs at time 0, so it is read only after a first delay.
    #1;
    #(1.0 + phase_ps / 1000.0);
    first_edge_ns = $realtime;
    if ($rtoi(first_edge_ns * 1000.0 + 0.5) != 2000 + phase_ps) begin
      fail($sformatf("first rck edge at %0.3f ns, not %0d ps after the first ck_core edge", first_edge_ns, phase_ps));
    end
    forever begin
      rck = 1'b1;
      #(PERIOD / 2.0);
      rck = 1'b0;
      #(PERIOD / 2.0);
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: still running at cycle %0d", cycle));
    finish_run();
  end

  // PHY read port, driven half an rck period before the edge that takes the word
  always @(posedge rck) begin
    rck_edge++;
  end

  always @(negedge rck) begin
    if (arrivals.exists(rck_edge + 1)) begin
      phy_rd_valid = 1'b1;
      phy_rd_data = arrivals[rck_edge + 1].data;
      phy_rd_dbi_n = arrivals[rck_edge + 1].dbi_n;
      arrivals.delete(rck_edge + 1);
    end else begin
      phy_rd_valid = 1'b0;
      phy_rd_data = $urandom();
      phy_rd_dbi_n = 4'($urandom());
    end
  end

  // port checks, mid-cycle
  always @(negedge ck_core) begin
    if (monitor_on) begin
      check_read_port();
      check_write_port();
    end
  end

  function automatic void check_read_port();
    read_expect_t item;
    if (core_rd_valid) begin
      seen_rd_data[cycle] = core_rd_data;
    end
    if (!read_expected.exists(cycle)) begin
      if (core_rd_valid !== 1'b0 || core_rd_error !== 1'b0) begin
        fail($sformatf("cycle %0d: core_rd_valid %b, core_rd_error %b (data %h) with no word due", cycle,
                       core_rd_valid, core_rd_error, core_rd_data));
      end
      return;
    end
    item = read_expected[cycle];
    read_expected.delete(cycle);
    if (item.error) begin
      read_errors_checked++;
      if (core_rd_error !== 1'b1 || core_rd_valid !== 1'b0) begin
        fail($sformatf("cycle %0d: core_rd_valid %b, core_rd_error %b (data %h), expected a read error", cycle,
                       core_rd_valid, core_rd_error, core_rd_data));
      end
    end else begin
      read_words_checked++;
      if (core_rd_valid !== 1'b1 || core_rd_error !== 1'b0 || core_rd_data !== item.data) begin
        fail($sformatf("cycle %0d: core_rd_valid %b, core_rd_error %b, data %h, expected valid word %h", cycle,
                       core_rd_valid, core_rd_error, core_rd_data, item.data));
      end
    end
  endfunction

  function automatic void check_write_port();
    write_expect_t item;
    logic [63:0]   beats;
    logic [7:0]    dbi_n;
    logic [7:0]    crc;
    seen_wr_data[cycle] = phy_wr_data;
    seen_wr_dbi_n[cycle] = phy_wr_dbi_n;
    if (!write_expected.exists(cycle)) begin
      if (phy_wr_en !== 2'b00 || phy_wr_data !== 32'd0 || phy_wr_dbi_n !== 4'hf) begin
        fail($sformatf("cycle %0d: phy_wr_en %b, data %h, DBI_n %b while no burst is due", cycle, phy_wr_en,
                       phy_wr_data, phy_wr_dbi_n));
      end
      return;
    end
    item = write_expected[cycle];
    write_expected.delete(cycle);
    if (!item.crc) begin
      write_beats_checked += 4;
      inverted_beats_checked += $countones(~item.dbi_n);
      if (phy_wr_en !== 2'b11 || phy_wr_data !== item.data || phy_wr_dbi_n !== item.dbi_n) begin
        fail($sformatf("cycle %0d: phy_wr_en %b, data %h, DBI_n %b, expected 11, %h, %b", cycle, phy_wr_en,
                       phy_wr_data, phy_wr_dbi_n, item.data, item.dbi_n));
      end
      return;
    end

    // the CRC covers the beats and DBI_n bits that were driven in the two cycles before
    beats = {seen_wr_data[cycle - 1], seen_wr_data[cycle - 2]};
    dbi_n = {seen_wr_dbi_n[cycle - 1], seen_wr_dbi_n[cycle - 2]};
    crc = write_crc(beats, dbi_n);
    crc_beats_checked++;
    if (phy_wr_data[7:0] !== crc) begin
      crc_beats_wrong++;
    end
    if (phy_wr_en !== 2'b01 || phy_wr_data !== {24'hffffff, crc} || phy_wr_dbi_n !== 4'hf) begin
      fail($sformatf("cycle %0d: CRC cycle phy_wr_en %b, data %h, DBI_n %b, expected 01, %h, 1111 (burst %h, DBI_n %b)",
                     cycle, phy_wr_en, phy_wr_data, phy_wr_dbi_n, {24'hffffff, crc}, beats, dbi_n));
    end
  endfunction

  // one cycle on, inputs driven shortly after the edge
  task automatic next_cycle();
    @(posedge ck_core);
    cycle++;
    #(DRIVE_DELAY);
    core_rd_issue = 1'b0;
    core_rd_flush = 1'b0;
    core_wb_load = 1'b0;
    core_wr_issue = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      next_cycle();
    end
  endtask

  // core_rst_n low from the current cycle on, high again in the cycle after
  task automatic reset_lane(int cycles);
    core_rst_n = 1'b0;
    idle(cycles);
    core_rst_n = 1'b1;
  endtask

  function automatic bit lane_idle();
    return read_expected.size() == 0 && write_expected.size() == 0 && arrivals.size() == 0;
  endfunction

  task automatic configure(int rd_latency, int wr_latency, bit rd_dbi, bit wr_dbi, bit wr_crc);
    if (!lane_idle()) begin
      fail($sformatf("cycle %0d: bench changes the configuration with work in flight", cycle));
    end
    core_cfg_rd_latency = 6'(rd_latency);
    core_cfg_wr_latency = 5'(wr_latency);
    core_cfg_rd_dbi = rd_dbi;
    core_cfg_wr_dbi = wr_dbi;
    core_cfg_wr_crc = wr_crc;
    read_latency = rd_latency;
    write_latency = wr_latency;
    idle(2);
  endtask

  // read path
  function automatic void present(int at, logic [31:0] data, logic [3:0] dbi_n);
    if (arrivals.exists(at) || at <= cycle) begin
      fail($sformatf("cycle %0d: bench presents a second word, or a past one, at cycle %0d", cycle, at));
    end
    arrivals[at] = '{data, dbi_n};
  endfunction

  function automatic void expect_word(int at, logic [31:0] data);
    if (read_expected.exists(at)) begin
      fail($sformatf("cycle %0d: bench expects two read results in cycle %0d", cycle, at));
    end
    read_expected[at] = '{1'b0, data};
  endfunction

  function automatic void expect_error(int at);
    if (read_expected.exists(at)) begin
      fail($sformatf("cycle %0d: bench expects two read results in cycle %0d", cycle, at));
    end
    read_expected[at] = '{1'b1, 32'd0};
  endfunction

  // A read issued in the current cycle, whose words reach the pins delay cycles later. A served
  // read expects them back at c+L and c+L+1.
  function automatic void read_words(int delay, bit served, logic [63:0] words, logic [7:0] dbi_n);
    core_rd_issue = 1'b1;
    for (int word = 0; word < 2; word++) begin
      present(cycle + delay + word, words[32 * word +: 32], dbi_n[4 * word +: 4]);
      if (served) begin
        expect_word(cycle + read_latency + word, dbi_decode(words[32 * word +: 32], dbi_n[4 * word +: 4],
                                                            core_cfg_rd_dbi));
      end
    end
  endfunction

  function automatic void read_random(int delay);
    read_words(delay, 1'b1, {$urandom(), $urandom()}, 8'($urandom()));
  endfunction

  // Normal reads at the given latency. An isolated read at L = 47 first gives the distance from
  // the pins to the elastic buffer's output, and the later reads are placed with it.
  task automatic normal_reads(int latency);
    int arrival;
    int delay;
    configure(47, write_latency, 1'b0, core_cfg_wr_dbi, core_cfg_wr_crc);
    read_random(8);
    idle(55);
    arrival = int'(core_train_arrival);
    arrival_offset = arrival - 8;
    $display("normal reads: words at the pins 8 cycles after the issue give A = %0d", arrival);
    if (arrival <= 8 || arrival > 44) begin
      fail($sformatf("cycle %0d: isolated read with words 8 cycles after the issue measures A = %0d", cycle, arrival));
      return;
    end
    for (int dbi = 0; dbi < 2; dbi++) begin
      configure(latency, write_latency, dbi[0], core_cfg_wr_dbi, core_cfg_wr_crc);

      // stream of eight reads, one word per cycle, at A = L - 8
      delay = latency - 8 - arrival_offset;
      if (delay < 1) begin
        fail($sformatf("read latency %0d is too short for a stream at this phase", latency));
        return;
      end
      for (int read = 0; read < 8; read++) begin
        read_random(delay);
        idle(2);
      end
      idle(latency + 8);

      // isolated read at A = L - 3
      read_random(latency - 3 - arrival_offset);
      idle(latency + 8);
    end
  endtask

  // write path
  task automatic load_slot(int slot, logic [63:0] burst);
    logic [8:0] coded;
    for (int word = 0; word < 2; word++) begin
      core_wb_load = 1'b1;
      core_wb_slot = 6'(slot);
      core_wb_word = word[0];
      core_wb_data = burst[32 * word +: 32];
      next_cycle();
    end
    for (int beat = 0; beat < 8; beat++) begin
      coded = dbi_encode(burst[8 * beat +: 8], core_cfg_wr_dbi);
      slot_beats[slot][8 * beat +: 8] = coded[7:0];
      slot_dbi_n[slot][beat] = coded[8];
    end
  endtask

  function automatic void write_slot(int slot);
    int start;
    core_wr_issue = 1'b1;
    core_wr_slot = 6'(slot);
    start = cycle + write_latency;
    for (int word = 0; word < 2; word++) begin
      if (write_expected.exists(start + word)) begin
        fail($sformatf("cycle %0d: bench overlaps two write bursts", cycle));
      end
      write_expected[start + word] = '{1'b0, slot_beats[slot][32 * word +: 32], slot_dbi_n[slot][4 * word +: 4]};
    end
    if (core_cfg_wr_crc) begin
      write_expected[start + 2] = '{1'b1, 32'd0, 4'hf};
    end
  endfunction

  // write CRC in standard bit order
  task automatic test_write_crc();
    localparam logic [63:0] DIRECTED = 64'hf0debc9a_78563412;
    int          disagree;
    int          issue_cycle;
    int          slot;
    int          slots [6];
    logic [71:0] message;
    logic [7:0]  beat8;
    int          wrong_before;
    write_setting_t settings [7] = '{
      '{4, 1'b0, 1'b1, 3},
      '{4, 1'b1, 1'b1, 3},
      '{3, 1'b1, 1'b1, 3},
      '{17, 1'b0, 1'b1, 4},
      '{31, 1'b1, 1'b1, 3},
      '{9, 1'b1, 1'b1, 5},
      '{5, 1'b1, 1'b0, 2}
    };

    // reference against the published equation of CRC bit 0
    disagree = 0;
    for (int trial = 0; trial < 4096; trial++) begin
      message = {8'($urandom()), $urandom(), $urandom()};
      if (crc_serial(message)[0] !== crc0_published(message)) begin
        disagree++;
      end
    end
    $display("reference CRC: bit 0 disagrees with the published equation on %0d of 4096 messages", disagree);
    if (disagree != 0) begin
      fail("reference CRC disagrees with the published equation for CRC[0]");
    end
    if (write_crc(DIRECTED, 8'hff) !== 8'he1) begin
      fail($sformatf("reference CRC of burst 12 34 56 78 9a bc de f0 is %h, not e1", write_crc(DIRECTED, 8'hff)));
    end

    normal_reads(20);

    // directed burst, write DBI off
    configure(20, 4, 1'b0, 1'b0, 1'b1);
    slot = 37;
    load_slot(slot, DIRECTED);
    idle(4);
    issue_cycle = cycle;
    write_slot(slot);
    idle(write_latency + 6);
    beat8 = seen_wr_data[issue_cycle + write_latency + 2][7:0];
    if (beat8 !== 8'he1) begin
      fail($sformatf("cycle %0d: beat 8 of burst 12 34 56 78 9a bc de f0 is %h, expected e1",
                     issue_cycle + write_latency + 2, beat8));
    end

    // random bursts
    wrong_before = crc_beats_wrong;
    foreach (settings[index]) begin
      configure(20, settings[index].latency, 1'b0, settings[index].dbi, settings[index].crc);
      for (int round = 0; round < 3; round++) begin
        foreach (slots[entry]) begin
          slots[entry] = $urandom_range(SLOTS - 1);
          for (int other = 0; other < entry; other++) begin
            if (slots[other] == slots[entry]) begin
              slots[entry] = (slots[entry] + 1) % SLOTS;
              other = -1;
            end
          end
          load_slot(slots[entry], {$urandom(), $urandom()});
        end
        idle(4);
        foreach (slots[entry]) begin
          write_slot(slots[entry]);
          idle(settings[index].spacing + $urandom_range(1));
        end
        idle(write_latency + 6);
      end
    end
    if (inverted_beats_checked == 0) begin
      fail("no burst with write DBI on had an inverted beat");
    end
    $display("RESULT beat 8 of 12 34 56 78 9a bc de f0 is %h (e1 expected), %0d of %0d random CRC beats wrong",
             beat8, crc_beats_wrong - wrong_before, crc_beats_checked - 1);
  endtask

  // words of a read cut off by a core reset
  task automatic test_reset_drop();
    int          first;
    int          release_cycle;
    int          errors_before;
    logic [63:0] cut_words;
    logic [63:0] own_words;
    logic [7:0]  cut_dbi_n;
    logic [7:0]  own_dbi_n;
    logic [31:0] returned [2];
    string       failing;

    normal_reads(47);
    configure(47, 4, 1'b0, 1'b0, 1'b0);
    failing = "";
    for (int k = -1; k <= 15; k++) begin
      idle(20);
      errors_before = error_count;
      cut_words = {$urandom(), $urandom()};
      cut_dbi_n = 8'($urandom());
      do begin
        own_words = {$urandom(), $urandom()};
      end while (own_words[31:0] == cut_words[31:0] || own_words[63:32] == cut_words[63:32]
                 || own_words[31:0] == cut_words[63:32] || own_words[63:32] == cut_words[31:0]);
      own_dbi_n = 8'($urandom());

      // read R1, then a core reset from cycle c0 + 2 to c0 + 5
      first = cycle;
      release_cycle = first + 6;
      core_rd_issue = 1'b1;
      present(release_cycle + k, cut_words[31:0], cut_dbi_n[3:0]);
      present(release_cycle + k + 1, cut_words[63:32], cut_dbi_n[7:4]);
      idle(2);
      reset_lane(4);

      // read R2 in the first cycle after the reset
      read_words(25, 1'b1, own_words, own_dbi_n);
      idle(read_latency + 10);

      foreach (returned[word]) begin
        returned[word] = seen_rd_data.exists(release_cycle + read_latency + word)
                           ? seen_rd_data[release_cycle + read_latency + word] : 32'hx;
      end
      $display("reset drop k %0d: R2 returned %h %h, its own words %h %h, R1's %h %h: %s", k, returned[0],
               returned[1], own_words[31:0], own_words[63:32], cut_words[31:0], cut_words[63:32],
               error_count == errors_before ? "pass" : "FAIL");
      if (error_count != errors_before) begin
        failing = $sformatf("%s %0d", failing, k);
      end
    end

    // reads after one more reset
    reset_lane(4);
    idle(20);
    normal_reads(47);
    if (failing == "") begin
      $display("RESULT every k from -1 to 15 drops R1 and serves R2");
    end else begin
      $display("RESULT k with a wrong R2:%s", failing);
    end
  endtask

  // arrival time of a read whose words come after both delay slots fired
  task automatic test_arrival();
    int    gaps [3] = '{10, 18, 30};
    int    delay;
    int    late_cycle;
    int    isolated;
    int    late;
    int    after;
    string figures;

    normal_reads(16);
    delay = 13 - arrival_offset;
    configure(16, 4, 1'b0, 1'b0, 1'b0);
    figures = "";
    foreach (gaps[index]) begin
      reset_lane(4);
      idle(20);

      // isolated read at the usual time, A = 13
      read_random(delay);
      idle(30);
      isolated = int'(core_train_arrival);
      if (isolated != 13) begin
        fail($sformatf("cycle %0d: isolated read with words %0d cycles after the issue measures A = %0d, expected 13",
                       cycle, delay, isolated));
      end
      idle(5);

      // words 7 cycles late, both delay slots fire first
      late_cycle = cycle;
      core_rd_issue = 1'b1;
      present(late_cycle + delay + 7, $urandom(), 4'($urandom()));
      present(late_cycle + delay + 8, $urandom(), 4'($urandom()));
      expect_error(late_cycle + read_latency);
      expect_error(late_cycle + read_latency + 1);
      idle(20 + gaps[index] - 1);
      late = int'(core_train_arrival);
      if (late != 20) begin
        fail($sformatf("cycle %0d: after the late read of cycle %0d core_train_arrival is %0d, expected 20", cycle,
                       late_cycle, late));
      end

      // next isolated read, gaps[index] cycles after the late word 0 left the buffer
      next_cycle();
      read_random(delay);
      idle(30);
      after = int'(core_train_arrival);
      if (after != 13) begin
        fail($sformatf("cycle %0d: read of cycle %0d after the late one measures A = %0d, expected 13", cycle,
                       late_cycle + 20 + gaps[index], after));
      end
      $display("arrival gap %0d: isolated %0d, late %0d, next %0d", gaps[index], isolated, late, after);
      figures = $sformatf("%s gap %0d: %0d %0d %0d,", figures, gaps[index], isolated, late, after);
    end
    $display("RESULT core_train_arrival (expected 13 20 13):%s", figures.substr(0, figures.len() - 2));
  endtask

  task automatic finish_run();
    if (monitor_on && !lane_idle()) begin
      fail($sformatf("cycle %0d: %0d read results, %0d write cycles and %0d PHY words left over", cycle,
                     read_expected.size(), write_expected.size(), arrivals.size()));
    end
    $display("checked: %0d read words, %0d read errors, %0d write beats (%0d inverted), %0d CRC beats",
             read_words_checked, read_errors_checked, write_beats_checked, inverted_beats_checked, crc_beats_checked);
    if (error_count == 0) begin
      $display("LANE PASS");
    end else begin
      $display("LANE FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("phase_ps=%d", phase_ps)) begin
      phase_ps = 313;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = phase_ps + 1;
    end
    void'($urandom(seed));

    // inputs at rest, lane in reset
    core_rst_n = 1'b0;
    core_rd_issue = 1'b0;
    core_rd_flush = 1'b0;
    core_wb_load = 1'b0;
    core_wb_slot = 6'd0;
    core_wb_word = 1'b0;
    core_wb_data = 32'd0;
    core_wr_issue = 1'b0;
    core_wr_slot = 6'd0;
    core_cfg_rd_latency = 6'd47;
    core_cfg_wr_latency = 5'd4;
    core_cfg_rd_dbi = 1'b0;
    core_cfg_wr_dbi = 1'b0;
    core_cfg_wr_crc = 1'b0;
    read_latency = 47;
    write_latency = 4;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 2'b00;
    phy_rd_valid = 1'b0;
    phy_rd_data = 32'd0;
    phy_rd_dbi_n = 4'hf;

    $display("run %s, rck rising %0d ps after ck_core, seed %0d", test_name, phase_ps, seed);
    if (phase_ps < 0 || phase_ps >= 1250) begin
      fail($sformatf("rck phase %0d ps is outside one period", phase_ps));
      finish_run();
    end

    idle(10);
    core_rst_n = 1'b1;
    idle(20);
    monitor_on = 1'b1;
    case (test_name)
      "write_crc": test_write_crc();
      "reset_drop": test_reset_drop();
      "arrival": test_arrival();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    idle(60);
    finish_run();
  end

endmodule
