module sched_timing
  import carnarvon_pkg::*;
(
  input  logic       clock,
  input  logic [7:0] t_rcd,
  input  logic [7:0] t_rp,
  input  logic [7:0] t_ras,
  input  logic [7:0] t_rrd_s,
  input  logic [7:0] t_rrd_l,
  input  logic [7:0] t_faw,
  input  logic [7:0] t_ccd_l,
  input  logic [7:0] t_wtr_s,
  input  logic [7:0] t_wtr_l,
  input  logic [7:0] t_rtp,
  input  logic [7:0] t_wr,
  input  logic [7:0] t_rd_to_wr,
  input  logic [5:0] rd_latency,
  input  logic [4:0] wr_latency,
  input  logic       wr_crc,
  output logic [8:0] load_rcd,
  output logic [8:0] load_rp,
  output logic [8:0] load_ras,
  output logic [8:0] load_rrd_s,
  output logic [8:0] load_rrd_l,
  output logic [8:0] load_faw,
  output logic [8:0] load_ccd_l,
  output logic [8:0] load_rtp,
  output logic [8:0] load_rd_to_wr,
  output logic [8:0] load_wtr_s,
  output logic [8:0] load_wtr_l,
  output logic [8:0] load_wr,
  output logic       rrd_s_over2,
  output logic       rrd_l_over2,
  output logic       ccd_l_over2,
  output logic       rd_to_wr_over2,
  output logic       write_gap3,
  output logic [5:0] release_delay,
  output logic [6:0] read_quiet,
  output logic [6:0] write_quiet
);

  // A timer loaded with d - 3 when a command is on the bus reaches zero in the cycle whose
  // ready flags are for the bus cycle d later. Gaps of one and two cycles are held by the
  // queue's own checks against the command register, so the load saturates at zero.
  function automatic logic [8:0] gap(input logic [9:0] cycles);
    gap = cycles < 10'd3 ? 9'd0 : 9'(cycles - 10'd3);
  endfunction

  logic [9:0] write_end;

  // The write burst ends two cycles after its first beat at the DIMM, one more with the CRC
  // beats. The first beat is ISSUE_STAGES + wr_latency + 2 cycles after WR, since the PHY
  // holds write data two cycles.
  assign write_end = 10'(wr_latency) + 10'(ISSUE_STAGES) + 10'd2 + 10'd2 + 10'(wr_crc);

  always_ff @(posedge clock) begin
    load_rcd <= gap(10'(t_rcd));
    load_rp <= gap(10'(t_rp));
    load_ras <= gap(10'(t_ras));
    load_rrd_s <= gap(10'(t_rrd_s));
    load_rrd_l <= gap(10'(t_rrd_l));
    load_faw <= gap(10'(t_faw));
    load_ccd_l <= gap(10'(t_ccd_l));
    load_rtp <= gap(10'(t_rtp));
    load_rd_to_wr <= gap(10'(t_rd_to_wr));
    load_wtr_s <= gap(write_end + 10'(t_wtr_s));
    // a WR loads its group's read timer with this, so it never falls below tCCD_L
    load_wtr_l <= gap(write_end + 10'(t_wtr_l) > 10'(t_ccd_l) ? write_end + 10'(t_wtr_l) : 10'(t_ccd_l));
    load_wr <= gap(write_end + 10'(t_wr));
    rrd_s_over2 <= t_rrd_s > 8'd2;
    rrd_l_over2 <= t_rrd_l > 8'd2;
    ccd_l_over2 <= t_ccd_l > 8'd2;
    rd_to_wr_over2 <= t_rd_to_wr > 8'd2;
    write_gap3 <= wr_crc;
    release_delay <= 6'(wr_latency) + 6'(ISSUE_STAGES) + 6'd3;
    read_quiet <= 7'(rd_latency) + 7'(ISSUE_STAGES) + 7'd3;
    write_quiet <= 7'(wr_latency) + 7'(ISSUE_STAGES) + 7'd3;
  end

endmodule
