module lane_bus
  import carnarvon_pkg::*;
(
  input  logic         ck_core,
  input  logic         rst_n,
  input  logic         scan_en,

  // commands, in the cycle the command is on phy_ca
  input  logic         rd_issue,
  input  logic         wr_issue,
  input  logic [5:0]   wr_slot,
  input  logic         rd_flush,
  input  logic [5:0]   rd_latency,
  input  logic [4:0]   wr_latency,
  input  logic         rd_dbi,
  input  logic         wr_dbi,
  input  logic         wr_crc,

  // write-back bus from the data macros
  input  logic         wb_load,
  input  logic [5:0]   wb_slot,
  input  logic         wb_word,
  input  logic [255:0] wb_data,

  // lane pins, lane k at slice k
  output logic [7:0]   core_rd_issue,
  output logic [7:0]   core_rd_flush,
  output logic [7:0]   core_wr_issue,
  output logic [47:0]  core_wr_slot,
  output logic [7:0]   core_wb_load,
  output logic [47:0]  core_wb_slot,
  output logic [7:0]   core_wb_word,
  output logic [255:0] core_wb_data,
  output logic [47:0]  core_cfg_rd_latency,
  output logic [39:0]  core_cfg_wr_latency,
  output logic [7:0]   core_cfg_rd_dbi,
  output logic [7:0]   core_cfg_wr_dbi,
  output logic [7:0]   core_cfg_wr_crc,
  input  logic [255:0] core_rd_data,
  input  logic [7:0]   core_rd_valid,
  input  logic [7:0]   core_rd_error,

  // return stage 1
  output logic [255:0] ret_data,
  output logic [7:0]   ret_valid,
  output logic [7:0]   ret_error,
  output logic         lane_error,

  // status by lane
  output logic [63:0]  error_count,
  output logic [7:0]   error_flags
);

  // issue stage 1, shared
  logic        rd_issue_q;
  logic        rd_flush_q;
  logic        wr_issue_q;
  logic [5:0]  wr_slot_q;
  logic [5:0]  rd_latency_q;
  logic [4:0]  wr_latency_q;
  logic        rd_dbi_q;
  logic        wr_dbi_q;
  logic        wr_crc_q;

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      rd_issue_q <= 1'b0;
      rd_flush_q <= 1'b0;
      wr_issue_q <= 1'b0;
    end else begin
      rd_issue_q <= rd_issue;
      rd_flush_q <= rd_flush;
      wr_issue_q <= wr_issue;
    end
  end

  always_ff @(posedge ck_core) begin
    wr_slot_q <= wr_slot;
    rd_latency_q <= rd_latency;
    wr_latency_q <= wr_latency;
    rd_dbi_q <= rd_dbi;
    wr_dbi_q <= wr_dbi;
    wr_crc_q <= wr_crc;
  end

  // The last stage is one register per lane, placed at the lane, so that every lane pin is
  // driven from a nearby flop and all eight see each command in the same cycle. The write-back
  // bus comes from registers at the data macros and takes only this stage.
  for (genvar k = 0; k < LANES; k++) begin : lane_stage
    logic        data_clock;
    logic [31:0] wb_data_pin;

    clock_gate data_gate (
      .clock(ck_core),
      .enable(wb_load),
      .test_enable(scan_en),
      .gated_clock(data_clock)
    );

    always_ff @(posedge data_clock) begin
      wb_data_pin <= wb_data[32*k +: 32];
    end

    assign core_wb_data[32*k +: 32] = wb_data_pin;

    always_ff @(posedge ck_core) begin
      if (!rst_n) begin
        core_rd_issue[k] <= 1'b0;
        core_rd_flush[k] <= 1'b0;
        core_wr_issue[k] <= 1'b0;
        core_wb_load[k] <= 1'b0;
      end else begin
        core_rd_issue[k] <= rd_issue_q;
        core_rd_flush[k] <= rd_flush_q;
        core_wr_issue[k] <= wr_issue_q;
        core_wb_load[k] <= wb_load;
      end
    end

    always_ff @(posedge ck_core) begin
      core_wr_slot[6*k +: 6] <= wr_slot_q;
      core_wb_slot[6*k +: 6] <= wb_slot;
      core_wb_word[k] <= wb_word;
      core_cfg_rd_latency[6*k +: 6] <= rd_latency_q;
      core_cfg_wr_latency[5*k +: 5] <= wr_latency_q;
      core_cfg_rd_dbi[k] <= rd_dbi_q;
      core_cfg_wr_dbi[k] <= wr_dbi_q;
      core_cfg_wr_crc[k] <= wr_crc_q;
    end
  end

  // return stage 1
  for (genvar k = 0; k < LANES; k++) begin : return_stage
    logic return_clock;
    logic [31:0] word;

    clock_gate return_gate (
      .clock(ck_core),
      .enable(core_rd_valid[k]),
      .test_enable(scan_en),
      .gated_clock(return_clock)
    );

    always_ff @(posedge return_clock) begin
      word <= core_rd_data[32*k +: 32];
    end

    assign ret_data[32*k +: 32] = word;
  end

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      ret_valid <= '0;
      ret_error <= '0;
      lane_error <= 1'b0;
    end else begin
      ret_valid <= core_rd_valid;
      ret_error <= core_rd_error;
      lane_error <= |core_rd_error;
    end
  end

  // errors by lane, one count per missing word
  for (genvar k = 0; k < LANES; k++) begin : error_status
    always_ff @(posedge ck_core) begin
      if (!rst_n) begin
        error_count[8*k +: 8] <= '0;
        error_flags[k] <= 1'b0;
      end else if (ret_error[k]) begin
        error_flags[k] <= 1'b1;
        if (error_count[8*k +: 8] != 8'hff) begin
          error_count[8*k +: 8] <= error_count[8*k +: 8] + 8'd1;
        end
      end
    end
  end

endmodule
