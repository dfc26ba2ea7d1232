module lane_read_capture (
  input  logic        rck,
  input  logic [31:0] phy_rd_data,
  input  logic [3:0]  phy_rd_dbi_n,
  input  logic        phy_rd_valid,
  output logic [31:0] capture_data,
  output logic [3:0]  capture_dbi_n,
  output logic        capture_valid
);

  // PHY port registers, without reset
  always_ff @(posedge rck) begin
    capture_data <= phy_rd_data;
    capture_dbi_n <= phy_rd_dbi_n;
    capture_valid <= phy_rd_valid;
  end

endmodule
