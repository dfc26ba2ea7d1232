module link_response (
  input  logic         ck_core,
  input  logic         core_rst_n,
  input  logic         core_active,
  input  logic         ck_emu,
  input  logic         emu_rst_n,
  input  logic         emu_active,
  input  logic         scan_en,

  input  logic         rsp_write,
  input  logic [255:0] rsp_data,
  input  logic         rsp_single,
  input  logic         rsp_last,
  output logic [3:0]   rsp_free,

  output logic         emu_rsp_valid,
  input  logic         emu_rsp_ready,
  output logic [127:0] emu_rsp_data,
  output logic         emu_rsp_last
);

  localparam int DEPTH = 8;

  logic [257:0] entry [DEPTH];

  logic         write;
  logic [3:0]   write_pointer;
  logic [3:0]   write_next;
  logic [3:0]   write_gray;
  logic [3:0]   read_gray_seen;
  logic [3:0]   read_seen;
  logic [3:0]   read_seen_q;
  logic [3:0]   free_q;

  logic         valid_q;
  logic         last_q;
  logic         single_q;
  logic         low_open;
  logic         high_loaded;
  logic         entry_done;
  logic         position_high;
  logic         available;
  logic         load;
  logic [3:0]   consumed;
  logic [3:0]   position;
  logic [3:0]   read_gray;
  logic [3:0]   write_gray_seen;
  logic [3:0]   write_seen;
  logic [DEPTH-1:0] head_select;
  logic [127:0] head_half;
  logic [1:0]   head_flags;
  logic         output_clock;
  logic [127:0] output_q;

  // write side, ck_core
  assign write = rsp_write & core_active & core_rst_n;
  assign write_next = write_pointer + {3'd0, write};

  sync_cell #(.WIDTH(4)) read_pointer_sync (
    .clock(ck_core),
    .d(read_gray),
    .q(read_gray_seen)
  );

  assign read_seen[3] = read_gray_seen[3];
  assign read_seen[2] = read_seen[3] ^ read_gray_seen[2];
  assign read_seen[1] = read_seen[2] ^ read_gray_seen[1];
  assign read_seen[0] = read_seen[1] ^ read_gray_seen[0];

  // The free count lags the read pointer by one more register, so it is conservative.
  always_ff @(posedge ck_core) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      read_seen_q <= '0;
      free_q <= '0;
    end else begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
      read_seen_q <= read_seen;
      free_q <= core_active ? 4'd8 - (write_next - read_seen_q) : 4'd0;
    end
  end

  assign rsp_free = core_rst_n ? free_q : 4'd0;

  // the cache writes only into entries that rsp_free has shown
  always @(posedge ck_core) begin
    overflow : assert (!(write & (write_pointer[3] != read_seen[3]) & (write_pointer[2:0] == read_seen[2:0])));
  end

  // storage, one gated clock per entry
  for (genvar i = 0; i < DEPTH; i++) begin : storage
    logic entry_clock;
    logic [257:0] word;

    clock_gate gate (
      .clock(ck_core),
      .enable(write & (write_pointer[2:0] == 3'(i))),
      .test_enable(scan_en),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= {rsp_last, rsp_single, rsp_data};
    end

    assign entry[i] = word;
  end

  // read side, ck_emu
  sync_cell #(.WIDTH(4)) write_pointer_sync (
    .clock(ck_emu),
    .d(write_gray),
    .q(write_gray_seen)
  );

  assign write_seen[3] = write_gray_seen[3];
  assign write_seen[2] = write_seen[3] ^ write_gray_seen[2];
  assign write_seen[1] = write_seen[2] ^ write_gray_seen[1];
  assign write_seen[0] = write_seen[1] ^ write_gray_seen[0];

  // The flags of an entry reach the read pointer only through single_q, which is loaded with
  // the beat, so every word and flag of the entry is taken under the synchronized pointer.
  assign entry_done = high_loaded | (low_open & single_q);
  assign position = consumed + {3'd0, entry_done};
  assign position_high = low_open & ~single_q;

  // An entry is read only once its pointer has been synchronized. The half is chosen with
  // the entry, so that each output bit is one AND-OR over sixteen halves.
  always_comb begin
    head_half = '0;
    head_flags = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_select[i] = position[2:0] == 3'(i);
      head_half |= {128{head_select[i] & ~position_high}} & entry[i][127:0];
      head_half |= {128{head_select[i] & position_high}} & entry[i][255:128];
      head_flags |= {2{head_select[i]}} & entry[i][257:256];
    end
  end

  assign available = emu_active & (position_high | (write_seen != position));
  assign load = available & (~valid_q | emu_rsp_ready);

  always_ff @(posedge ck_emu) begin
    if (!emu_rst_n) begin
      consumed <= '0;
      read_gray <= '0;
      low_open <= 1'b0;
      high_loaded <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      consumed <= position;
      read_gray <= position ^ (position >> 1);
      low_open <= load ? ~position_high : position_high;
      high_loaded <= load & position_high;
      valid_q <= load | (valid_q & ~emu_rsp_ready);
    end
  end

  // low half first, the high half only when the entry is not single
  clock_gate output_gate (
    .clock(ck_emu),
    .enable(load),
    .test_enable(scan_en),
    .gated_clock(output_clock)
  );

  always_ff @(posedge output_clock) begin
    output_q <= head_half;
    last_q <= head_flags[1] & (position_high | head_flags[0]);
    single_q <= head_flags[0];
  end

  assign emu_rsp_valid = valid_q & emu_rst_n;
  assign emu_rsp_data = output_q;
  assign emu_rsp_last = last_q;

endmodule
