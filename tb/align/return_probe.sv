`timescale 1ns / 1ps

module return_probe
  import carnarvon_bench_pkg::*;
(
  input logic       clock,
  input logic [7:0] ret_valid,
  input logic [7:0] ret_error
);

  // every lane's word reaches the return register in the same cycle
  always @(posedge clock) begin
    if (log_reads) begin
      if (ret_valid != 8'h00 && ret_valid != 8'hff) begin
        fail($sformatf("return register: lanes %b valid, the others not, in one cycle", ret_valid));
      end
      if (ret_error != 8'h00) begin
        fail($sformatf("return register: read error on lanes %b", ret_error));
      end
      if (ret_valid == 8'hff) begin
        return_words++;
      end
    end
  end

endmodule
