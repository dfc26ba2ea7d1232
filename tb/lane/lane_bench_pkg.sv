package lane_bench_pkg;

  // terms of CRC bit 0 in the published XOR equations for an x8 device
  localparam int CRC0_TERMS [34] = '{
    69, 68, 67, 66, 64, 63, 60, 56, 54, 53, 52, 50, 49, 48, 45, 43, 40, 39, 35, 34, 31, 30, 28,
    23, 21, 19, 18, 16, 14, 12, 8, 7, 6, 0
  };

  // D[8j+b] is DQ j of beat b, D[64+b] is DBI_n of beat b
  function automatic logic [71:0] crc_message(logic [63:0] beats, logic [7:0] dbi_n);
    logic [71:0] message;
    for (int beat = 0; beat < 8; beat++) begin
      for (int dq = 0; dq < 8; dq++) begin
        message[8 * dq + beat] = beats[8 * beat + dq];
      end
    end
    message[71:64] = dbi_n;
    return message;
  endfunction

  // x^8 + x^2 + x + 1 from zero, D[71] shifted in first and D[0] last
  function automatic logic [7:0] crc_serial(logic [71:0] message);
    logic [7:0] remainder;
    logic       feedback;
    remainder = 8'd0;
    for (int index = 71; index >= 0; index--) begin
      feedback = remainder[7] ^ message[index];
      remainder = {remainder[6:0], 1'b0} ^ {5'd0, {3{feedback}}};
    end
    return remainder;
  endfunction

  function automatic logic crc0_published(logic [71:0] message);
    logic result;
    result = 1'b0;
    foreach (CRC0_TERMS[term]) begin
      result ^= message[CRC0_TERMS[term]];
    end
    return result;
  endfunction

  function automatic logic [7:0] write_crc(logic [63:0] beats, logic [7:0] dbi_n);
    return crc_serial(crc_message(beats, dbi_n));
  endfunction

  // more than four zero bits inverts the beat, returned as {DBI_n, beat}
  function automatic logic [8:0] dbi_encode(logic [7:0] beat, bit enable);
    int zeros;
    zeros = 0;
    for (int index = 0; index < 8; index++) begin
      zeros += beat[index] ? 0 : 1;
    end
    if (enable && zeros > 4) begin
      return {1'b0, ~beat};
    end
    return {1'b1, beat};
  endfunction

  // each byte sent with DBI_n low is inverted
  function automatic logic [31:0] dbi_decode(logic [31:0] word, logic [3:0] dbi_n, bit enable);
    logic [31:0] result;
    for (int beat = 0; beat < 4; beat++) begin
      result[8 * beat +: 8] = word[8 * beat +: 8] ^ {8{enable & ~dbi_n[beat]}};
    end
    return result;
  endfunction

endpackage
