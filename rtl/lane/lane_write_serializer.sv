module lane_write_serializer #(
  parameter int GROUPS = 6
) (
  input  logic        ck_core,
  input  logic        rst_n,
  input  logic        crc_enable,
  input  logic        head_valid,
  input  logic [35:0] group_half [GROUPS],
  output logic [31:0] phy_wr_data,
  output logic [3:0]  phy_wr_dbi_n,
  output logic [1:0]  phy_wr_en
);

  logic        first_word;
  logic        second_word;
  logic        crc_beat;
  logic        word_phase;
  logic        crc_phase;
  logic [35:0] merged;
  logic [7:0]  crc;

  // write burst phases
  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      first_word <= 1'b0;
      second_word <= 1'b0;
      crc_beat <= 1'b0;
    end else begin
      first_word <= head_valid;
      second_word <= first_word;
      crc_beat <= second_word;
    end
  end

  assign word_phase = first_word | second_word;
  assign crc_phase = crc_beat & crc_enable;

  // second read stage
  always_comb begin
    merged = 36'd0;
    for (int group = 0; group < GROUPS; group++) begin
      merged = merged | group_half[group];
    end
  end

  lane_write_crc u_crc (
    .ck_core(ck_core),
    .data(phy_wr_data),
    .dbi_n(phy_wr_dbi_n),
    .crc(crc)
  );

  // PHY write port registers, with the CRC on beat 8 and ones on beats 9 to 11
  always_ff @(posedge ck_core) begin
    phy_wr_data <= merged[31:0] | {{24{crc_phase}}, crc & {8{crc_phase}}};
    phy_wr_dbi_n <= merged[35:32] | {4{~word_phase}};
  end

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      phy_wr_en <= 2'b00;
    end else begin
      phy_wr_en <= {word_phase, word_phase | crc_phase};
    end
  end

endmodule
