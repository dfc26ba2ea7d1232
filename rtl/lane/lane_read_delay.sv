module lane_read_delay (
  input  logic       ck_core,
  input  logic       rst_n,
  input  logic       issue,
  input  logic       flush,
  input  logic [5:0] latency,
  output logic       fire,
  output logic       expected
);

  // stage p fires p + 1 cycles after the issue, for latencies 2 to 47
  localparam int STAGES = 46;

  logic [STAGES-1:0] insert;
  logic [STAGES-1:0] token;
  logic              fire_second;
  logic [5:0]        in_flight;
  logic [5:0]        position;

  // out-of-range latencies are clamped to 2 and 47
  always_comb begin
    if (latency < 6'd2) begin
      position = 6'd0;
    end else if (latency > 6'd47) begin
      position = 6'(STAGES - 1);
    end else begin
      position = latency - 6'd2;
    end
  end

  always_ff @(posedge ck_core) begin
    for (int stage = 0; stage < STAGES; stage++) begin
      insert[stage] <= position == 6'(stage);
    end
  end

  // Read delay slot after "Design of DDR3 protocol parsing logic based on FPGA" (section 3.3).
  // An issue enters the token vector at its latency position, the vector shifts towards
  // stage 0 every cycle and stage 0 pops word 0. Word 1 pops one cycle later.
  always_ff @(posedge ck_core) begin
    if (!rst_n || flush) begin
      token <= '0;
      fire_second <= 1'b0;
    end else begin
      token <= (token >> 1) | (insert & {STAGES{issue}});
      fire_second <= token[0];
    end
  end

  assign fire = token[0] | fire_second;

  // reads whose slot has not fired
  always_ff @(posedge ck_core) begin
    if (!rst_n || flush) begin
      in_flight <= 6'd0;
    end else begin
      in_flight <= in_flight + {5'd0, issue} - {5'd0, token[0]};
    end
  end

  assign expected = in_flight != 6'd0;

endmodule
