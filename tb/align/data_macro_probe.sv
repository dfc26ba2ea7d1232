`timescale 1ns / 1ps

module data_macro_probe
  import carnarvon_bench_pkg::*;
(
  input logic         clock,
  input logic         scan_mode,
  input logic         chip_enable,
  input logic         write_enable,
  input logic [7:0]   address,
  input logic [127:0] write_data
);

  always @(posedge clock) begin
    if (log_reads && chip_enable && write_enable && !scan_mode) begin
      macro_write_time.push_back($realtime);
      macro_write_address.push_back(address);
      macro_write_data.push_back(write_data);
    end
  end

endmodule
