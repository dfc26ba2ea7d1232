module lane_write_delay #(
  parameter int WRITE_DEPTH = 48
) (
  input  logic                   ck_core,
  input  logic                   rst_n,
  input  logic                   issue,
  input  logic [5:0]             slot,
  input  logic [4:0]             latency,
  output logic                   head_valid,
  output logic [WRITE_DEPTH-1:0] select_first,
  output logic [WRITE_DEPTH-1:0] select_second
);

  // stage k holds a write issued for latency k + 3, stage 0 is the decoded head
  localparam int STAGES = 28;

  logic [STAGES:0] insert;
  logic [STAGES:1] token;
  logic [STAGES:1][5:0] slot_number;
  logic [4:0]      position;
  logic            head_load;
  logic [5:0]      head_slot;

  // latencies below 3 are clamped to 3
  assign position = latency < 5'd3 ? 5'd0 : latency - 5'd3;

  always_ff @(posedge ck_core) begin
    for (int stage = 0; stage <= STAGES; stage++) begin
      insert[stage] <= position == 5'(stage);
    end
  end

  // Write delay slot after "Design of DDR3 protocol parsing logic based on FPGA" (section 3.3),
  // with the slot number carried beside each token as the paper carries the address. The
  // head fires two cycles before the first beat leaves, one cycle for each read stage of
  // the write buffer.
  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      token <= '0;
    end else begin
      token <= (token >> 1) | (insert[STAGES:1] & {STAGES{issue}});
    end
  end

  always_ff @(posedge ck_core) begin
    for (int stage = 1; stage <= STAGES; stage++) begin
      if (issue && insert[stage]) begin
        slot_number[stage] <= slot;
      end else if (stage < STAGES) begin
        slot_number[stage] <= slot_number[stage + 1];
      end
    end
  end

  // head decoded to one select per entry
  assign head_load = (issue & insert[0]) | token[1];
  assign head_slot = (issue & insert[0]) ? slot : slot_number[1];

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      select_first <= '0;
      select_second <= '0;
    end else begin
      head_valid <= head_load;
      for (int index = 0; index < WRITE_DEPTH; index++) begin
        select_first[index] <= head_load && head_slot == 6'(index);
      end
      select_second <= select_first;
    end
  end

endmodule
