module cache_data (
  input  logic           clock,
  input  logic           rst_n,
  input  logic           scan_mode,
  input  logic           scan_en,

  input  logic [3:0]     access_valid,
  input  logic [3:0]     access_write,
  input  logic [31:0]    access_row,

  input  logic           write_load,
  input  logic [255:0]   write_word,

  output logic [255:0]   read_word
);

  logic [7:0]   address [4];
  logic [3:0]   enable;
  logic [3:0]   write_enable;
  logic [255:0] write_data;
  logic [255:0] read_data [4];
  logic [3:0]   read_pending;
  logic         write_clock;
  logic         read_clock;
  logic [255:0] read_select;

  // macro pin registers (stage 2 for fills)
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      enable <= 4'd0;
      write_enable <= 4'd0;
    end else begin
      enable <= access_valid;
      write_enable <= access_valid & access_write;
    end
  end

  for (genvar way = 0; way < 4; way++) begin : row
    always_ff @(posedge clock) begin
      if (access_valid[way]) begin
        address[way] <= access_row[8*way +: 8];
      end
    end
  end

  // one data write per cycle over all ways, so the write register is shared
  clock_gate write_gate (
    .clock(clock),
    .enable(write_load),
    .test_enable(scan_en),
    .gated_clock(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= write_word;
  end

  for (genvar way = 0; way < 4; way++) begin : way_macro
    for (genvar half = 0; half < 2; half++) begin : half_macro
      sram_256x128 macro (
        .clock(clock),
        .scan_mode(scan_mode),
        .chip_enable(enable[way]),
        .write_enable(write_enable[way]),
        .address(address[way]),
        .write_data(write_data[128*half +: 128]),
        .read_data(read_data[way][128*half +: 128])
      );
    end
  end

  // rd_out is registered in the cycle after the read. Every read books all four ways at
  // admission, so at most one way is read in a cycle and one register serves both the
  // response path and the write-back path.
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      read_pending <= 4'd0;
    end else begin
      read_pending <= enable & ~write_enable;
    end
  end

  always_comb begin
    read_select = '0;
    for (int way = 0; way < 4; way++) begin
      read_select = read_select | ({256{read_pending[way]}} & read_data[way]);
    end
  end

  clock_gate read_gate (
    .clock(clock),
    .enable(|read_pending),
    .test_enable(scan_en),
    .gated_clock(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_word <= read_select;
  end

endmodule
