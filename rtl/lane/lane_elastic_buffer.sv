module lane_elastic_buffer (
  input  logic        rck,
  input  logic        rck_rst_n,
  input  logic [31:0] capture_data,
  input  logic [3:0]  capture_dbi_n,
  input  logic        capture_valid,
  input  logic        ck_core,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        stall,
  input  logic        scan_en,
  output logic        pop_valid,
  output logic [35:0] pop_word
);

  localparam int ENTRIES = 16;
  localparam int SETTLE_CYCLES = 21;

  logic [35:0] stored [ENTRIES];
  logic [4:0]  write_pointer;
  logic [4:0]  write_pointer_next;
  logic [3:0]  write_gray;
  logic [4:0]  read_gray_sync;
  logic        full;
  logic        push;
  logic [4:0]  read_pointer;
  logic [4:0]  read_pointer_next;
  logic [3:0]  read_gray;
  logic [4:0]  write_gray_sync;
  logic [4:0]  write_binary;
  logic [4:0]  settle;
  logic        drain;
  logic        empty;
  logic        pop;
  logic        pop_clock;

  // Strobe-to-core FIFO after "Design and implementation of DDR3 SDRAM controller based on
  // FPGA" (section 3.2), where each data channel moves its words into the controller clock
  // through a FIFO. A word that finds the buffer full is dropped, never written over.
  assign full = {write_pointer[4], write_gray} == {~read_gray_sync[4:3], read_gray_sync[2:0]};
  assign push = capture_valid & ~full & rck_rst_n;
  assign write_pointer_next = write_pointer + {4'd0, push};

  always_ff @(posedge rck) begin
    if (!rck_rst_n) begin
      write_pointer <= 5'd0;
      write_gray <= 4'd0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next[3:0] ^ write_pointer_next[4:1];
    end
  end

  // one clock gate per entry
  for (genvar index = 0; index < ENTRIES; index++) begin : entry
    logic        entry_clock;
    logic [35:0] word;

    clock_gate entry_gate (
      .clock(rck),
      .enable(push && write_pointer[3:0] == 4'(index)),
      .test_enable(scan_en),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= {capture_dbi_n, capture_data};
    end

    assign stored[index] = word;
  end

  // pointer crossings
  sync_cell #(.WIDTH(5)) write_gray_crossing (
    .clock(ck_core),
    .d({write_pointer[4], write_gray}),
    .q(write_gray_sync)
  );

  sync_cell #(.WIDTH(5)) read_gray_crossing (
    .clock(rck),
    .d({read_pointer[4], read_gray}),
    .q(read_gray_sync)
  );

  // read side on ck_core
  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      write_binary <= 5'd0;
    end else begin
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        write_binary[bit_index] <= ^(write_gray_sync >> bit_index);
      end
    end
  end

  // The read pointer only follows the write pointer for SETTLE_CYCLES after a core reset. A
  // word reaches write_binary about five cycles after it arrives, so every word of the first 16
  // cycles is passed over, one cycle more than the first 15 in case a synchronizer samples late.
  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      settle <= 5'(SETTLE_CYCLES);
    end else if (settle != 5'd0) begin
      settle <= settle - 5'd1;
    end
  end

  assign drain = flush | (settle != 5'd0);
  assign empty = read_pointer == write_binary;
  assign pop = ~empty & ~drain & ~stall;
  assign read_pointer_next = drain ? write_binary : read_pointer + {4'd0, pop};

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      read_pointer <= 5'd0;
      read_gray <= 4'd0;
      pop_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next[3:0] ^ read_pointer_next[4:1];
      pop_valid <= pop;
    end
  end

  // an entry is read only once the synchronized write pointer has passed it
  clock_gate pop_gate (
    .clock(ck_core),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clock(pop_clock)
  );

  always_ff @(posedge pop_clock) begin
    pop_word <= stored[read_pointer[3:0]];
  end

endmodule
