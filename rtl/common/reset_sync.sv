module reset_sync (
  input  logic clock,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic retime1;
  logic retime2;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clock or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The synchronizer output is retimed by two plain flops, so that assertion reaches every
  // functional flop on a clock edge and both edges of the reset are timed paths.
  always_ff @(posedge clock) begin
    retime1 <= stage2;
    retime2 <= retime1;
  end

  assign rst_n = retime2 | scan_mode;

endmodule
