module sched_command (
  input  logic        clock,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        pick_rd,
  input  logic        pick_wr,
  input  logic        pick_act,
  input  logic        pick_pre,
  input  logic [3:0]  pick_bank,
  input  logic [16:0] pick_row,
  input  logic [6:0]  pick_column,
  input  logic [6:0]  pick_tag,
  input  logic        issue_prea,
  input  logic        issue_ref,
  input  logic        issue_mrs,
  input  logic [13:0] mrs_addr,
  input  logic [1:0]  mrs_bg,
  input  logic [1:0]  mrs_ba,

  output logic        phy_ca_act_n,
  output logic        phy_ca_cs_n,
  output logic [16:0] phy_ca_addr,
  output logic [1:0]  phy_ca_bg,
  output logic [1:0]  phy_ca_ba,
  output logic        phy_ca_cke,
  output logic        phy_ca_odt,

  output logic        rd_issue_valid,
  output logic [4:0]  rd_issue_fill,
  output logic [1:0]  rd_issue_way,
  output logic        wr_issue_valid,
  output logic [5:0]  wr_issue_slot,

  output logic        bus_act,
  output logic        bus_rd,
  output logic        bus_wr,
  output logic        bus_pre,
  output logic        bus_prea,
  output logic        bus_ref,
  output logic        bus_mrs,
  output logic [3:0]  bus_bank,
  output logic [16:0] bus_row
);

  logic        command;
  logic        act_n;
  logic [16:0] address;
  logic [1:0]  group;
  logic [1:0]  bank;
  logic        cs_n_register;

  assign command = pick_rd | pick_wr | pick_act | pick_pre | issue_prea | issue_ref | issue_mrs;

  // Command truth table of "Design of DDR3 protocol parsing logic based on FPGA" (section 2.2,
  // Table 1), with the DDR4 ACT_n pin: ACT_n low carries the row on A16..A0, otherwise ACT_n
  // is high and A16, A15 and A14 stand for RAS_n, CAS_n and WE_n. A10 selects all banks in a
  // precharge and is low (no auto-precharge) in RD and WR. A12 high asks for a burst of eight.
  always_comb begin
    act_n = 1'b1;
    address = '0;
    group = pick_bank[3:2];
    bank = pick_bank[1:0];
    if (pick_act) begin
      act_n = 1'b0;
      address = pick_row;
    end else if (pick_rd) begin
      address = {3'b101, 1'b0, 1'b1, 2'b00, pick_column, 3'b000};
    end else if (pick_wr) begin
      address = {3'b100, 1'b0, 1'b1, 2'b00, pick_column, 3'b000};
    end else if (pick_pre) begin
      address = {3'b010, 14'd0};
    end else if (issue_prea) begin
      address = {3'b010, 3'b000, 1'b1, 10'd0};
    end else if (issue_ref) begin
      address = {3'b001, 14'd0};
    end else if (issue_mrs) begin
      address = {3'b000, mrs_addr};
      group = mrs_bg;
      bank = mrs_ba;
    end
  end

  // PHY port registers, the address pins hold their last value between commands
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      cs_n_register <= 1'b1;
      phy_ca_act_n <= 1'b1;
      phy_ca_addr <= '0;
      phy_ca_bg <= '0;
      phy_ca_ba <= '0;
      phy_ca_cke <= 1'b1;
      phy_ca_odt <= 1'b0;
    end else begin
      cs_n_register <= ~command;
      phy_ca_act_n <= act_n | ~command;
      if (command) begin
        phy_ca_addr <= address;
        phy_ca_bg <= group;
        phy_ca_ba <= bank;
      end
    end
  end

  // Chip select is held high in scan mode, so that shifting never sends a command to the DIMM.
  assign phy_ca_cs_n = cs_n_register | scan_mode;

  // issue to the cache and the lanes, in the cycle the command is on the pins
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      rd_issue_valid <= 1'b0;
      wr_issue_valid <= 1'b0;
    end else begin
      rd_issue_valid <= pick_rd;
      wr_issue_valid <= pick_wr;
    end
  end

  always_ff @(posedge clock) begin
    if (pick_rd) begin
      rd_issue_fill <= pick_tag[4:0];
      rd_issue_way <= pick_tag[6:5];
    end
    if (pick_wr) begin
      wr_issue_slot <= pick_tag[5:0];
    end
  end

  // command on the pins, for the timers and the queue
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      bus_act <= 1'b0;
      bus_rd <= 1'b0;
      bus_wr <= 1'b0;
      bus_pre <= 1'b0;
      bus_prea <= 1'b0;
      bus_ref <= 1'b0;
      bus_mrs <= 1'b0;
    end else begin
      bus_act <= pick_act;
      bus_rd <= pick_rd;
      bus_wr <= pick_wr;
      bus_pre <= pick_pre;
      bus_prea <= issue_prea;
      bus_ref <= issue_ref;
      bus_mrs <= issue_mrs;
    end
  end

  always_ff @(posedge clock) begin
    if (command) begin
      bus_bank <= pick_bank;
      bus_row <= pick_row;
    end
  end

endmodule
