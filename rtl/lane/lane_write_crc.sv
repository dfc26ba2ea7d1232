module lane_write_crc (
  input  logic        ck_core,
  input  logic [31:0] data,
  input  logic [3:0]  dbi_n,
  output logic [7:0]  crc
);

  // CRC-8 (x^8 + x^2 + x + 1, zero start) over D[71:0] of the x8 write CRC mapping, where
  // D[8j+b] is DQ j of beat b and D[64+b] is DBI_n of beat b, D[71] shifted in first
  function automatic logic [7:0] crc_of(input logic [71:0] message);
    logic [7:0] remainder;
    logic       feedback;
    remainder = 8'd0;
    for (int index = 71; index >= 0; index--) begin
      feedback = remainder[7] ^ message[index];
      remainder = {remainder[6:0], 1'b0} ^ {5'd0, feedback, feedback, feedback};
    end
    return remainder;
  endfunction

  // taps of each CRC bit, one balanced XOR tree per bit
  function automatic logic [575:0] crc_taps();
    logic [575:0] taps;
    logic [7:0]   remainder;
    for (int index = 0; index < 72; index++) begin
      remainder = crc_of(72'd1 << index);
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        taps[72 * bit_index + index] = remainder[bit_index];
      end
    end
    return taps;
  endfunction

  // one word of four beats in its place of the message, beat offset 0 or 4
  function automatic logic [71:0] message_of(input logic [31:0] word, input logic [3:0] word_dbi_n,
                                             input int offset);
    logic [71:0] message;
    message = '0;
    for (int beat = 0; beat < 4; beat++) begin
      for (int lane_bit = 0; lane_bit < 8; lane_bit++) begin
        message[8 * lane_bit + beat + offset] = word[8 * beat + lane_bit];
      end
      message[64 + beat + offset] = word_dbi_n[beat];
    end
    return message;
  endfunction

  localparam logic [575:0] TAPS = crc_taps();

  logic [71:0] first_message;
  logic [71:0] second_message;
  logic [7:0]  first_part;
  logic [7:0]  second_part;

  assign first_message = message_of(data, dbi_n, 0);
  assign second_message = message_of(data, dbi_n, 4);

  // The CRC is linear with a zero start, so the part of each word is computed from the
  // output register in the cycle that word is driven, and the two parts are added.
  always_ff @(posedge ck_core) begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      first_part[bit_index] <= ^(first_message & TAPS[72 * bit_index +: 72]);
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      second_part[bit_index] = ^(second_message & TAPS[72 * bit_index +: 72]);
    end
  end

  assign crc = first_part ^ second_part;

endmodule
