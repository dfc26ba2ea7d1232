module lane_dbi_decode (
  input  logic        ck_core,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        flush,
  input  logic        expected,
  input  logic        pop_valid,
  input  logic [35:0] pop_word,
  output logic        decoded_valid,
  output logic [31:0] decoded_data
);

  logic [31:0] data;

  // invert each byte sent with DBI_n low
  always_comb begin
    for (int beat = 0; beat < 4; beat++) begin
      data[8*beat +: 8] = pop_word[8*beat +: 8] ^ {8{enable & ~pop_word[32 + beat]}};
    end
  end

  // words that no read expects are dropped here
  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
    end else begin
      decoded_valid <= pop_valid & expected & ~flush;
    end
  end

  always_ff @(posedge ck_core) begin
    decoded_data <= data;
  end

endmodule
