module link_request (
  input  logic         ck_emu,
  input  logic         emu_rst_n,
  input  logic         emu_active,
  input  logic         ck_core,
  input  logic         core_rst_n,
  input  logic         core_active,
  input  logic         scan_en,

  input  logic         emu_req_valid,
  output logic         emu_req_ready,
  input  logic [127:0] emu_req_data,
  input  logic         emu_req_last,

  output logic         req_beat_valid,
  input  logic         req_beat_ready,
  output logic [127:0] req_beat_data,
  output logic         req_beat_last
);

  localparam int DEPTH = 8;

  logic [128:0] entry [DEPTH];

  logic         ready_q;
  logic         write;
  logic [3:0]   write_pointer;
  logic [3:0]   write_next;
  logic [3:0]   write_gray;
  logic [3:0]   read_gray_seen;
  logic [3:0]   read_seen;
  logic         full_next;

  logic         valid_q;
  logic         load;
  logic [3:0]   read_pointer;
  logic [3:0]   read_next;
  logic [3:0]   read_gray;
  logic [3:0]   write_gray_seen;
  logic         empty;
  logic [DEPTH-1:0] read_select;
  logic [128:0] head;
  logic         output_clock;
  logic [128:0] output_q;

  // write side, ck_emu
  assign emu_req_ready = ready_q & emu_rst_n;
  assign write = emu_req_valid & emu_req_ready;
  assign write_next = write_pointer + {3'd0, write};

  sync_cell #(.WIDTH(4)) read_pointer_sync (
    .clock(ck_emu),
    .d(read_gray),
    .q(read_gray_seen)
  );

  assign read_seen[3] = read_gray_seen[3];
  assign read_seen[2] = read_seen[3] ^ read_gray_seen[2];
  assign read_seen[1] = read_seen[2] ^ read_gray_seen[1];
  assign read_seen[0] = read_seen[1] ^ read_gray_seen[0];

  assign full_next = (write_next[3] != read_seen[3]) & (write_next[2:0] == read_seen[2:0]);

  always_ff @(posedge ck_emu) begin
    if (!emu_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      ready_q <= 1'b0;
    end else begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
      ready_q <= emu_active & ~full_next;
    end
  end

  // storage, one gated clock per entry
  for (genvar i = 0; i < DEPTH; i++) begin : storage
    logic entry_clock;
    logic [128:0] word;

    clock_gate gate (
      .clock(ck_emu),
      .enable(write & (write_pointer[2:0] == 3'(i))),
      .test_enable(scan_en),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= {emu_req_last, emu_req_data};
    end

    assign entry[i] = word;
  end

  // read side, ck_core
  sync_cell #(.WIDTH(4)) write_pointer_sync (
    .clock(ck_core),
    .d(write_gray),
    .q(write_gray_seen)
  );

  // a word is read only once its pointer has been synchronized
  assign empty = (write_gray_seen == read_gray);
  assign load = core_active & ~valid_q & ~empty;
  assign read_next = read_pointer + {3'd0, load};

  always_ff @(posedge ck_core) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      valid_q <= 1'b0;
    end else begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
      valid_q <= load | (valid_q & ~req_beat_ready);
    end
  end

  clock_gate output_gate (
    .clock(ck_core),
    .enable(load),
    .test_enable(scan_en),
    .gated_clock(output_clock)
  );

  // one-hot read select, an AND-OR per bit instead of a mux tree
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_select[i] = read_pointer[2:0] == 3'(i);
      head |= {129{read_select[i]}} & entry[i];
    end
  end

  always_ff @(posedge output_clock) begin
    output_q <= head;
  end

  assign req_beat_valid = valid_q & core_rst_n;
  assign req_beat_last = output_q[128];
  assign req_beat_data = output_q[127:0];

endmodule
