module cache_slots (
  input  logic         clock,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [5:0]   rd_latency,

  input  logic         admit_read,
  input  logic         admit_write,
  input  logic         admit_single,

  input  logic [15:0]  release_data,
  input  logic [1:0]   release_write,
  input  logic [2:0]   release_response,

  input  logic         issue_valid,
  input  logic [1:0]   issue_way,
  input  logic [4:0]   issue_fill,

  input  logic         search_valid,
  input  logic [1:0]   search_way,
  output logic         search_found,
  output logic [5:0]   search_offset,

  input  logic         book_valid,
  input  logic [1:0]   book_way,
  input  logic [5:0]   book_offset,

  output logic         read_room,
  output logic         write_room,
  output logic         read_response_room,
  output logic         single_response_room,
  output logic [3:0]   fill_room,

  output logic         arrival_valid,
  output logic [4:0]   arrival_fill
);

  // bit k of each row stands for the cycle k cycles from now
  logic [63:0] data_busy [4];
  logic [63:0] write_busy;
  logic [7:0]  response_busy;
  logic [63:0] fill_valid;
  wire  [4:0]  fill_order [32];
  logic [4:0]  issue_pointer;
  logic [4:0]  arrival_pointer;

  logic [63:0] book_pair;
  logic [63:0] data_booked [4];
  logic [63:0] write_booked;
  logic [7:0]  response_booked;
  logic [63:0] fill_word0;
  logic [63:0] fill_word1;
  logic [63:0] fill_arrival;
  logic [63:0] latency_mark;
  logic [63:0] read_window;
  logic [63:0] candidates;
  logic [63:0] search_busy;
  logic        candidate_found;
  logic [5:0]  candidate_offset;

  // positions of an RD issued now
  // The latency changes only while nothing is in flight, so its decode is registered.
  always_ff @(posedge clock) begin
    latency_mark <= 64'd1 << rd_latency;
  end

  assign fill_arrival = latency_mark << 3;
  assign fill_word0 = latency_mark << 4;
  assign fill_word1 = latency_mark << 5;

  // one decode of the booked pair for all four ways
  always_comb begin
    for (int cycle = 0; cycle < 64; cycle++) begin
      book_pair[cycle] = book_offset == 6'(cycle) || book_offset + 6'd1 == 6'(cycle);
    end
  end

  // bookings and releases of this cycle
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      data_booked[way] = data_busy[way];
      if (admit_read) begin
        data_booked[way][4:3] = 2'b11;
      end
      if (admit_write) begin
        data_booked[way][6:3] = 4'b1111;
      end
      data_booked[way][3:0] = data_booked[way][3:0] & ~release_data[4*way +: 4];
      if (issue_valid && issue_way == way[1:0]) begin
        data_booked[way] = data_booked[way] | fill_word0 | fill_word1;
      end
      if (book_valid && book_way == way[1:0]) begin
        data_booked[way] = data_booked[way] | book_pair;
      end
    end

    write_booked = write_busy;
    if (admit_write) begin
      write_booked[6:5] = 2'b11;
    end
    write_booked[3:2] = write_booked[3:2] & ~release_write;
    if (issue_valid) begin
      write_booked = write_booked | fill_word0 | fill_word1;
    end

    response_booked = response_busy;
    if (admit_read) begin
      response_booked[6:4] = 3'b111;
    end
    if (admit_write || admit_single) begin
      response_booked[6] = 1'b1;
    end
    response_booked[3:1] = response_booked[3:1] & ~release_response;
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      for (int way = 0; way < 4; way++) begin
        data_busy[way] <= 64'd0;
      end
      write_busy <= 64'd0;
      response_busy <= 8'd0;
      fill_valid <= 64'd0;
    end else begin
      for (int way = 0; way < 4; way++) begin
        data_busy[way] <= {1'b0, data_booked[way][63:1]};
      end
      write_busy <= {1'b0, write_booked[63:1]};
      response_busy <= {1'b0, response_booked[7:1]};
      fill_valid <= {1'b0, fill_valid[63:1] | (issue_valid ? fill_arrival[63:1] : 63'd0)};
    end
  end

  // fills return in issue order, so their miss-table indices wait in a queue
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      issue_pointer <= 5'd0;
      arrival_pointer <= 5'd0;
    end else begin
      if (issue_valid) begin
        issue_pointer <= issue_pointer + 5'd1;
      end
      if (fill_valid[0]) begin
        arrival_pointer <= arrival_pointer + 5'd1;
      end
    end
  end

  for (genvar position = 0; position < 32; position++) begin : order
    logic       order_clock;
    logic [4:0] fill;

    clock_gate gate (
      .clock(clock),
      .enable(issue_valid && issue_pointer == 5'(position)),
      .test_enable(scan_en),
      .gated_clock(order_clock)
    );

    always_ff @(posedge order_clock) begin
      fill <= issue_fill;
    end

    assign fill_order[position] = fill;
  end

  // admission checks
  always_comb begin
    read_room = 1'b1;
    write_room = !write_busy[5] && !write_busy[6];
    for (int way = 0; way < 4; way++) begin
      read_room = read_room && data_busy[way][4:3] == 2'b00;
      write_room = write_room && data_busy[way][6:3] == 4'b0000;
    end
    read_response_room = response_busy[6:4] == 3'b000;
    single_response_room = !response_busy[6];
  end

  // Room for an RD picked in the next cycle, which is on phy_ca_* and booked one cycle after
  // that, seen from this cycle.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      fill_room[way] = ((data_busy[way] | write_busy) & ((fill_word0 | fill_word1) << 2)) == 64'd0;
    end
  end

  // Next free pair of a way, booked one cycle later. It keeps clear of an RD on phy_ca_* now,
  // which is not booked yet, and starts eight cycles on, so that neither an admission of this
  // cycle nor one of the next reaches it.
  always_comb begin
    read_window = fill_word0 | fill_word1;
    search_busy = data_busy[search_way] | read_window;
    candidates = ~search_busy & ~(search_busy >> 1);
    candidates[7:0] = 8'd0;
    candidates[63] = 1'b0;
  end

  cache_first #(.WIDTH(64)) pick_pair (
    .request(candidates),
    .found(candidate_found),
    .index(candidate_offset)
  );

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      search_found <= 1'b0;
    end else begin
      search_found <= search_valid && candidate_found;
    end
    search_offset <= candidate_offset - 6'd1;
  end

  assign arrival_valid = fill_valid[0];
  // one-hot read select, an AND-OR per bit instead of a mux tree
  always_comb begin
    arrival_fill = '0;
    for (int position = 0; position < 32; position++) begin
      arrival_fill |= {5{arrival_pointer == 5'(position)}} & fill_order[position];
    end
  end

endmodule
