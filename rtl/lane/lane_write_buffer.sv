module lane_write_buffer #(
  parameter int WRITE_DEPTH = 48
) (
  input  logic                   ck_core,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   dbi_enable,
  input  logic                   core_wb_load,
  input  logic [5:0]             core_wb_slot,
  input  logic                   core_wb_word,
  input  logic [31:0]            core_wb_data,
  input  logic [WRITE_DEPTH-1:0] select_first,
  input  logic [WRITE_DEPTH-1:0] select_second,
  output logic [35:0]            group_half [(WRITE_DEPTH + 7) / 8]
);

  localparam int GROUPS = (WRITE_DEPTH + 7) / 8;

  logic        load_valid;
  logic [5:0]  load_slot;
  logic        load_word;
  logic [31:0] load_data;
  logic        encoded_valid;
  logic [5:0]  encoded_slot;
  logic        encoded_word;
  logic [35:0] encoded_half;
  logic [35:0] stored [WRITE_DEPTH][2];

  // load port registers
  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= core_wb_load;
    end
  end

  always_ff @(posedge ck_core) begin
    load_slot <= core_wb_slot;
    load_word <= core_wb_word;
    load_data <= core_wb_data;
  end

  lane_write_encode u_encode (
    .ck_core(ck_core),
    .rst_n(rst_n),
    .enable(dbi_enable),
    .load_valid(load_valid),
    .load_slot(load_slot),
    .load_word(load_word),
    .load_data(load_data),
    .encoded_valid(encoded_valid),
    .encoded_slot(encoded_slot),
    .encoded_word(encoded_word),
    .encoded_half(encoded_half)
  );

  // one clock gate per entry half
  for (genvar index = 0; index < WRITE_DEPTH; index++) begin : entry
    for (genvar word = 0; word < 2; word++) begin : half
      logic        half_clock;
      logic [35:0] bits;

      clock_gate half_gate (
        .clock(ck_core),
        .enable(encoded_valid && encoded_slot == 6'(index) && encoded_word == 1'(word)),
        .test_enable(scan_en),
        .gated_clock(half_clock)
      );

      always_ff @(posedge half_clock) begin
        bits <= encoded_half;
      end

      assign stored[index][word] = bits;
    end
  end

  // The first read stage selects one half within each group of eight entries. The selects
  // are one-hot and zero when idle, so an unselected group reads as zero.
  for (genvar group = 0; group < GROUPS; group++) begin : read_group
    localparam int FIRST = 8 * group;
    localparam int LAST = (8 * group + 7 < WRITE_DEPTH) ? 8 * group + 7 : WRITE_DEPTH - 1;

    logic [35:0] selected;

    always_comb begin
      selected = 36'd0;
      for (int index = FIRST; index <= LAST; index++) begin
        selected = selected | (stored[index][0] & {36{select_first[index]}});
        selected = selected | (stored[index][1] & {36{select_second[index]}});
      end
    end

    always_ff @(posedge ck_core) begin
      group_half[group] <= selected;
    end
  end

endmodule
