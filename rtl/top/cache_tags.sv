module cache_tags (
  input  logic             clock,
  input  logic             rst_n,
  input  logic             scan_mode,

  input  logic             lookup_valid,
  input  logic [6:0]       lookup_set,

  input  logic             write_valid,
  input  logic [6:0]       write_set,
  input  logic [1:0]       write_way,
  input  logic [27:0]      write_entry,

  input  logic             compare_parity,

  output logic             sweep_done,
  output logic [4*28-1:0]  read_entries
);

  logic [5:0]  sweep_row;
  logic [5:0]  address [2];
  logic [27:0] write_data [2];
  logic [3:0]  enable [2];
  logic [3:0]  write_enable [2];
  logic [27:0] read_data [2][4];

  // invalidate every row after a core reset
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      sweep_row <= 6'd0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_row <= sweep_row + 6'd1;
      if (sweep_row == 6'd63) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // macro pin registers, one set per parity
  // The admission rule keeps a lookup and a tag write off the same parity in one cycle.
  for (genvar parity = 0; parity < 2; parity++) begin : bank
    always_ff @(posedge clock) begin
      if (!rst_n) begin
        enable[parity] <= 4'd0;
        write_enable[parity] <= 4'd0;
      end else if (!sweep_done) begin
        enable[parity] <= 4'hf;
        write_enable[parity] <= 4'hf;
      end else begin
        enable[parity] <= 4'd0;
        write_enable[parity] <= 4'd0;
        if (write_valid && write_set[0] == parity[0]) begin
          enable[parity][write_way] <= 1'b1;
          write_enable[parity][write_way] <= 1'b1;
        end
        if (lookup_valid && lookup_set[0] == parity[0]) begin
          enable[parity] <= 4'hf;
        end
      end
    end

    always_ff @(posedge clock) begin
      if (!sweep_done) begin
        address[parity] <= sweep_row;
        write_data[parity] <= 28'd0;
      end else if (write_valid && write_set[0] == parity[0]) begin
        address[parity] <= write_set[6:1];
        write_data[parity] <= write_entry;
      end else begin
        address[parity] <= lookup_set[6:1];
        write_data[parity] <= write_entry;
      end
    end

    for (genvar way = 0; way < 4; way++) begin : way_macro
      sram_64x28 macro (
        .clock(clock),
        .scan_mode(scan_mode),
        .chip_enable(enable[parity][way]),
        .write_enable(write_enable[parity][way]),
        .address(address[parity]),
        .write_data(write_data[parity]),
        .read_data(read_data[parity][way])
      );
    end
  end

  // rd_out of the parity looked up in the previous cycle
  for (genvar way = 0; way < 4; way++) begin : select
    assign read_entries[28*way +: 28] = compare_parity ? read_data[1][way] : read_data[0][way];
  end

endmodule
