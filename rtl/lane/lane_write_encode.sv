module lane_write_encode (
  input  logic        ck_core,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        load_valid,
  input  logic [5:0]  load_slot,
  input  logic        load_word,
  input  logic [31:0] load_data,
  output logic        encoded_valid,
  output logic [5:0]  encoded_slot,
  output logic        encoded_word,
  output logic [35:0] encoded_half
);

  logic [31:0] data;
  logic [3:0]  dbi_n;
  logic [3:0]  ones [4];

  // a beat with more than four zero bits is sent inverted
  always_comb begin
    for (int beat = 0; beat < 4; beat++) begin
      ones[beat] = 4'd0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        ones[beat] = ones[beat] + {3'd0, load_data[8*beat + bit_index]};
      end
      dbi_n[beat] = ~(enable & (ones[beat] < 4'd4));
      data[8*beat +: 8] = load_data[8*beat +: 8] ^ {8{~dbi_n[beat]}};
    end
  end

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      encoded_valid <= 1'b0;
    end else begin
      encoded_valid <= load_valid;
    end
  end

  always_ff @(posedge ck_core) begin
    encoded_slot <= load_slot;
    encoded_word <= load_word;
    encoded_half <= {dbi_n, data};
  end

endmodule
