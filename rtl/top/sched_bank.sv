module sched_bank (
  input  logic              clock,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              bus_act,
  input  logic              bus_rd,
  input  logic              bus_wr,
  input  logic              bus_pre,
  input  logic              bus_prea,
  input  logic [3:0]        bus_bank,
  input  logic [16:0]       bus_row,

  input  logic [8:0]        load_rcd,
  input  logic [8:0]        load_rp,
  input  logic [8:0]        load_ras,
  input  logic [8:0]        load_rrd_s,
  input  logic [8:0]        load_rrd_l,
  input  logic [8:0]        load_faw,
  input  logic [8:0]        load_ccd_l,
  input  logic [8:0]        load_rtp,
  input  logic [8:0]        load_rd_to_wr,
  input  logic [8:0]        load_wtr_s,
  input  logic [8:0]        load_wtr_l,
  input  logic [8:0]        load_wr,

  output logic [15:0]       row_ok,
  output logic [15:0]       precharge_ok,
  output logic [3:0]        group_read_ok,
  output logic [3:0]        group_write_ok,
  output logic [3:0]        group_activate_ok,
  output logic              read_ok,
  output logic              write_ok,
  output logic              activate_spacing_ok,
  output logic              window_ok,
  output logic              window_ok_after_act,
  output logic              all_precharge_ok,
  output logic [15:0]       bank_open,
  output logic [15:0][16:0] bank_row
);

  // every timer starts at its maximum after a core reset
  localparam logic [8:0] TIMER_MAX = '1;

  logic [15:0][8:0] row_wait;
  logic [15:0][8:0] precharge_wait;
  logic [3:0][8:0]  group_read_wait;
  logic [3:0][8:0]  group_write_wait;
  logic [3:0][8:0]  group_activate_wait;
  logic [8:0]       read_wait;
  logic [8:0]       write_wait;
  logic [8:0]       activate_spacing_wait;
  logic [3:0][8:0]  window_wait;
  logic [1:0]       window_pointer;
  logic [15:0]      bus_bank_select;
  logic [3:0]       bus_group_select;
  logic             bus_column;
  logic [8:0]       precharge_load;
  logic [8:0]       group_read_load;
  logic [8:0]       bus_precharge_wait;
  logic [8:0]       column_precharge;

  function automatic logic [8:0] count_down(input logic [8:0] value);
    count_down = value == 9'd0 ? 9'd0 : value - 9'd1;
  endfunction

  function automatic logic [8:0] larger(input logic [8:0] first, input logic [8:0] second);
    larger = first > second ? first : second;
  endfunction

  assign bus_column = bus_rd | bus_wr;

  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      bus_bank_select[bank] = bus_bank == 4'(bank);
    end
    for (int group = 0; group < 4; group++) begin
      bus_group_select[group] = bus_bank[3:2] == 2'(group);
    end
  end

  // One command per cycle, so one load value serves every timer of a kind. A timer is loaded
  // only by a command that its own timer allowed, so the load is never below the count left,
  // except in the precharge timer, where RD and WR follow the activate.
  assign precharge_load = bus_rd ? load_rtp : load_wr;
  assign group_read_load = bus_wr ? load_wtr_l : load_ccd_l;

  // A column command touches one bank, so one compare serves all sixteen.
  always_comb begin
    bus_precharge_wait = '0;
    for (int bank = 0; bank < 16; bank++) begin
      bus_precharge_wait |= {9{bus_bank_select[bank]}} & precharge_wait[bank];
    end
  end

  assign column_precharge = larger(count_down(bus_precharge_wait), precharge_load);

  // Bank timers. An open bank counts tRCD from its activate, a closed one tRP from its
  // precharge, in the same timer.
  always_ff @(posedge clock) begin
    for (int bank = 0; bank < 16; bank++) begin
      if (!rst_n) begin
        row_wait[bank] <= TIMER_MAX;
        precharge_wait[bank] <= TIMER_MAX;
      end else begin
        if (bus_act & bus_bank_select[bank]) begin
          row_wait[bank] <= load_rcd;
        end else if (bus_prea | (bus_pre & bus_bank_select[bank])) begin
          row_wait[bank] <= load_rp;
        end else begin
          row_wait[bank] <= count_down(row_wait[bank]);
        end

        if (bus_act & bus_bank_select[bank]) begin
          precharge_wait[bank] <= load_ras;
        end else if (bus_column & bus_bank_select[bank]) begin
          precharge_wait[bank] <= column_precharge;
        end else begin
          precharge_wait[bank] <= count_down(precharge_wait[bank]);
        end
      end
    end
  end

  // group timers
  always_ff @(posedge clock) begin
    for (int group = 0; group < 4; group++) begin
      if (!rst_n) begin
        group_read_wait[group] <= TIMER_MAX;
        group_write_wait[group] <= TIMER_MAX;
        group_activate_wait[group] <= TIMER_MAX;
      end else begin
        if (bus_column & bus_group_select[group]) begin
          group_read_wait[group] <= group_read_load;
          group_write_wait[group] <= load_ccd_l;
        end else begin
          group_read_wait[group] <= count_down(group_read_wait[group]);
          group_write_wait[group] <= count_down(group_write_wait[group]);
        end

        if (bus_act & bus_group_select[group]) begin
          group_activate_wait[group] <= load_rrd_l;
        end else begin
          group_activate_wait[group] <= count_down(group_activate_wait[group]);
        end
      end
    end
  end

  // channel timers
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      read_wait <= TIMER_MAX;
      write_wait <= TIMER_MAX;
      activate_spacing_wait <= TIMER_MAX;
    end else begin
      read_wait <= bus_wr ? load_wtr_s : count_down(read_wait);
      write_wait <= bus_rd ? load_rd_to_wr : count_down(write_wait);
      activate_spacing_wait <= bus_act ? load_rrd_s : count_down(activate_spacing_wait);
    end
  end

  // four-activate window, one timer per activate of the last four
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      window_pointer <= 2'd0;
      for (int index = 0; index < 4; index++) begin
        window_wait[index] <= TIMER_MAX;
      end
    end else begin
      if (bus_act) begin
        window_pointer <= window_pointer + 2'd1;
      end
      for (int index = 0; index < 4; index++) begin
        if (bus_act & (window_pointer == 2'(index))) begin
          window_wait[index] <= load_faw;
        end else begin
          window_wait[index] <= count_down(window_wait[index]);
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      row_ok[bank] = row_wait[bank] == 9'd0;
      precharge_ok[bank] = precharge_wait[bank] == 9'd0;
    end
    for (int group = 0; group < 4; group++) begin
      group_read_ok[group] = group_read_wait[group] == 9'd0;
      group_write_ok[group] = group_write_wait[group] == 9'd0;
      group_activate_ok[group] = group_activate_wait[group] == 9'd0;
    end
  end

  assign read_ok = read_wait == 9'd0;
  assign write_ok = write_wait == 9'd0;
  assign activate_spacing_ok = activate_spacing_wait == 9'd0;

  // The oldest of the last four activates sits at the pointer. With an activate on the bus
  // now, that one moves to the pointer's next entry.
  assign window_ok = window_wait[window_pointer] == 9'd0;
  assign window_ok_after_act = window_wait[window_pointer + 2'd1] == 9'd0;

  // registered, so that it covers the bus cycle after the next
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      all_precharge_ok <= 1'b0;
    end else begin
      all_precharge_ok <= &precharge_ok;
    end
  end

  // open rows
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      bank_open <= '0;
    end else begin
      for (int bank = 0; bank < 16; bank++) begin
        if (bus_act & bus_bank_select[bank]) begin
          bank_open[bank] <= 1'b1;
        end else if (bus_prea | (bus_pre & bus_bank_select[bank])) begin
          bank_open[bank] <= 1'b0;
        end
      end
    end
  end

  for (genvar bank = 0; bank < 16; bank++) begin : row_entry
    logic        row_clock;
    logic [16:0] row;

    clock_gate row_gate (
      .clock,
      .enable(bus_act & bus_bank_select[bank]),
      .test_enable(scan_en),
      .gated_clock(row_clock)
    );

    always_ff @(posedge row_clock) begin
      row <= bus_row;
    end

    assign bank_row[bank] = row;
  end

endmodule
