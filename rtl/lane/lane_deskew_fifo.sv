module lane_deskew_fifo (
  input  logic        ck_core,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        scan_en,
  input  logic        incoming,
  input  logic        push_valid,
  input  logic [31:0] push_data,
  input  logic        fire,
  output logic        stall,
  output logic [31:0] core_rd_data,
  output logic        core_rd_valid,
  output logic        core_rd_error
);

  localparam int ENTRIES = 8;

  logic [31:0] stored [ENTRIES];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  committed;
  logic        empty;
  logic        pop_request;
  logic        pop;
  logic        push;
  logic        output_clock;

  assign empty = write_pointer == read_pointer;
  assign pop_request = fire & ~flush;
  assign pop = pop_request & ~empty;
  assign push = push_valid & ~flush;

  // Words in the buffer or on their way to it. The elastic buffer stops popping once seven
  // are committed, so with the flag one cycle old at most eight ever are and a push never
  // meets a full buffer. Later words wait in the elastic buffer.
  assign committed = write_pointer - read_pointer + {3'd0, push_valid} + {3'd0, incoming};

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= committed >= 4'd7;
    end
  end

  always_ff @(posedge ck_core) begin
    if (!rst_n || flush) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
    end else begin
      write_pointer <= write_pointer + {3'd0, push};
      read_pointer <= read_pointer + {3'd0, pop};
    end
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : entry
    logic        entry_clock;
    logic [31:0] word;

    clock_gate entry_gate (
      .clock(ck_core),
      .enable(push && write_pointer[2:0] == 3'(index)),
      .test_enable(scan_en),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= push_data;
    end

    assign stored[index] = word;
  end

  // lane output register, return stage 0
  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      core_rd_valid <= 1'b0;
      core_rd_error <= 1'b0;
    end else begin
      core_rd_valid <= pop;
      core_rd_error <= pop_request & empty;
    end
  end

  clock_gate output_gate (
    .clock(ck_core),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clock(output_clock)
  );

  always_ff @(posedge output_clock) begin
    core_rd_data <= stored[read_pointer[2:0]];
  end

endmodule
