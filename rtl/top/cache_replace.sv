module cache_replace (
  input  logic        clock,
  input  logic        scan_en,

  input  logic [6:0]  read_set,

  input  logic [3:0]  pinned,
  input  logic [3:0]  present,
  output logic        victim_found,
  output logic [1:0]  victim_way,

  input  logic        update_valid,
  input  logic [6:0]  update_set,
  input  logic [1:0]  update_way
);

  // bit 0 picks the pair (0: ways 0 and 1), bit 1 the way in the low pair, bit 2 in the high pair
  wire  [2:0] tree [128];
  logic [2:0] read_bits;
  logic [2:0] bits;
  logic [1:0] oldest;
  logic [3:0] open;
  logic [3:0] empty;

  // one-hot read select, an AND-OR per bit instead of a mux tree
  always_comb begin
    read_bits = '0;
    for (int set = 0; set < 128; set++) begin
      read_bits |= {3{read_set == set[6:0]}} & tree[set];
    end
  end

  always_ff @(posedge clock) begin
    bits <= read_bits;
  end

  // Tree bits of each set sit behind one clock gate. Any tree value is a legal state, so
  // there is no reset.
  for (genvar set = 0; set < 128; set++) begin : set_bits
    logic       set_clock;
    logic [2:0] node;

    clock_gate gate (
      .clock(clock),
      .enable(update_valid && update_set == 7'(set)),
      .test_enable(scan_en),
      .gated_clock(set_clock)
    );

    always_ff @(posedge set_clock) begin
      node[0] <= !update_way[1];
      node[1] <= update_way[1] ? node[1] : !update_way[0];
      node[2] <= update_way[1] ? !update_way[0] : node[2];
    end

    assign tree[set] = node;
  end

  assign oldest = bits[0] ? {1'b1, bits[2]} : {1'b0, bits[1]};
  assign open = ~pinned;
  assign empty = open & ~present;

  // an empty open way first, then the tree's choice, then any open way
  always_comb begin
    victim_found = |open;
    victim_way = oldest;
    if (!open[oldest]) begin
      for (int way = 3; way >= 0; way--) begin
        if (open[way]) begin
          victim_way = way[1:0];
        end
      end
    end
    if (|empty) begin
      for (int way = 3; way >= 0; way--) begin
        if (empty[way]) begin
          victim_way = way[1:0];
        end
      end
    end
  end

endmodule
