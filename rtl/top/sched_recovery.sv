module sched_recovery (
  input  logic clock,
  input  logic rst_n,
  input  logic lane_error,
  output logic recovering,
  output logic rd_flush
);

  // Longest distance from an RD on the pins to its fill's last write: two issue stages, a
  // read latency of 47, a lane spread of 6, three return stages and two words, rounded up.
  // An RD can still reach the pins two cycles after the error, so the wait covers it too.
  localparam logic [6:0] RECOVERY_WAIT = 7'd66;

  logic [6:0] remaining;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      recovering <= 1'b0;
      rd_flush <= 1'b0;
      remaining <= '0;
    end else begin
      rd_flush <= 1'b0;
      if (lane_error) begin
        recovering <= 1'b1;
        remaining <= RECOVERY_WAIT;
      end else if (recovering) begin
        if (remaining != 7'd0) begin
          remaining <= remaining - 7'd1;
        end
        if (remaining == 7'd1) begin
          rd_flush <= 1'b1;
        end
        if (rd_flush) begin
          recovering <= 1'b0;
        end
      end
    end
  end

endmodule
