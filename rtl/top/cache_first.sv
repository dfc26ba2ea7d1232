module cache_first #(
  parameter int WIDTH = 32,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      request,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  localparam int LEAVES = 1 << INDEX_BITS;

  // lowest set bit, found by a tree of pairs
  logic [LEAVES-1:0]     level_found [INDEX_BITS+1];
  logic [INDEX_BITS-1:0] level_index [INDEX_BITS+1][LEAVES];

  always_comb begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      level_found[0][leaf] = leaf < WIDTH ? request[leaf] : 1'b0;
      level_index[0][leaf] = '0;
    end
    for (int level = 1; level <= INDEX_BITS; level++) begin
      for (int node = 0; node < LEAVES; node++) begin
        level_found[level][node] = 1'b0;
        level_index[level][node] = '0;
        if (node < (LEAVES >> level)) begin
          level_found[level][node] = level_found[level - 1][2 * node] || level_found[level - 1][2 * node + 1];
          level_index[level][node] = level_index[level - 1][2 * node];
          if (!level_found[level - 1][2 * node]) begin
            level_index[level][node] = level_index[level - 1][2 * node + 1];
          end
          level_index[level][node][level - 1] = !level_found[level - 1][2 * node];
        end
      end
    end
    found = level_found[INDEX_BITS][0];
    index = level_index[INDEX_BITS][0];
  end

endmodule
