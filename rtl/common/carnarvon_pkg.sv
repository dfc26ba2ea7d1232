package carnarvon_pkg;

  // line address and cache geometry
  localparam int LINE_BITS = 28;
  localparam int SET_BITS = 7;
  localparam int TAG_BITS = 21;
  localparam int WAYS = 4;
  localparam int LANES = 8;

  // command to lane pins, lane output to macro pins
  localparam int ISSUE_STAGES = 2;
  localparam int RETURN_STAGES = 3;

  // outstanding work
  localparam int FILL_ENTRIES = 32;
  localparam int QUEUE_ENTRIES = 16;
  localparam int SLOT_BITS = 6;

  // write-buffer entries per lane, set from the first synthesis count
  localparam int WRITE_DEPTH = 52;

  // emulator link opcodes
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_PREFETCH = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // parameters from the register ring, as held in ck_core
  typedef struct packed {
    logic [7:0]  t_rcd;
    logic [7:0]  t_rp;
    logic [7:0]  t_ras;
    logic [7:0]  t_rrd_s;
    logic [7:0]  t_rrd_l;
    logic [7:0]  t_faw;
    logic [7:0]  t_ccd_l;
    logic [7:0]  t_wtr_s;
    logic [7:0]  t_wtr_l;
    logic [7:0]  t_rtp;
    logic [7:0]  t_wr;
    logic [7:0]  t_rd_to_wr;
    logic [15:0] t_rfc;
    logic [15:0] t_refi;
    logic [7:0]  t_mod;
    logic [7:0]  cas_latency;
    logic [5:0]  rd_latency;
    logic [4:0]  wr_latency;
    logic        rd_dbi;
    logic        wr_dbi;
    logic        wr_crc;
    logic        mrs_request;
    logic [16:0] mrs_addr;
    logic [1:0]  mrs_ba;
    logic [1:0]  mrs_bg;
  } params_t;

  localparam params_t PARAMS_DEFAULT = {
    8'd11,  // t_rcd
    8'd11,  // t_rp
    8'd26,  // t_ras
    8'd2,  // t_rrd_s
    8'd4,  // t_rrd_l
    8'd17,  // t_faw
    8'd4,  // t_ccd_l
    8'd2,  // t_wtr_s
    8'd6,  // t_wtr_l
    8'd6,  // t_rtp
    8'd12,  // t_wr
    8'd6,  // t_rd_to_wr
    16'd440,  // t_rfc
    16'd6240,  // t_refi
    8'd12,  // t_mod
    8'd11,  // cas_latency
    6'd28,  // rd_latency
    5'd4,  // wr_latency
    1'b0,  // rd_dbi
    1'b0,  // wr_dbi
    1'b0,  // wr_crc
    1'b0,  // mrs_request
    17'd0,  // mrs_addr
    2'd0,  // mrs_ba
    2'd0  // mrs_bg
  };

endpackage
