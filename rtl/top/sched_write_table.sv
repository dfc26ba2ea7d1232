module sched_write_table #(
  parameter int WRITE_DEPTH = 48
) (
  input  logic        clock,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        wb_reserve,
  input  logic        wb_release,
  output logic        wb_can_reserve,
  input  logic        wb_alloc,
  input  logic [27:0] wb_alloc_line,
  output logic [5:0]  wb_alloc_slot,
  input  logic        wb_loaded,
  input  logic [5:0]  wb_loaded_slot,

  output logic        compare_busy,
  input  logic        read_check,
  input  logic [27:0] read_line_next,
  output logic        read_wait,
  output logic [5:0]  read_wait_slot,

  input  logic        bus_wr,
  input  logic [5:0]  bus_slot,
  input  logic [5:0]  release_delay,

  output logic        stage_valid,
  output logic        stage_urgent,
  output logic [27:0] stage_line,
  output logic [5:0]  stage_slot,
  input  logic        stage_take,
  input  logic        flush,
  output logic        empty,
  output logic        drain
);

  // WR commands are at least two cycles apart and a slot is released at most 36 cycles
  // after its WR, so at most 18 releases are pending
  localparam int RELEASE_TAPS = 40;
  localparam int RELEASE_ENTRIES = 20;
  localparam int COUNT_BITS = 7;
  localparam int KEY_BITS = 16;

  // address table
  logic [WRITE_DEPTH-1:0]        busy;
  logic [WRITE_DEPTH-1:0]        loaded;
  logic [WRITE_DEPTH-1:0]        queued;
  logic [WRITE_DEPTH-1:0]        issued;
  logic [WRITE_DEPTH-1:0]        urgent;
  logic [WRITE_DEPTH-1:0]        successor;
  logic [WRITE_DEPTH-1:0]        waiting;
  logic [WRITE_DEPTH-1:0][5:0]   predecessor;
  logic [WRITE_DEPTH-1:0][27:0]  line;

  // allocation, compared against the table one cycle after wb_alloc
  logic                          alloc_valid;
  logic [5:0]                    alloc_slot;
  logic [27:0]                   compare_line;
  logic [WRITE_DEPTH-1:0]        match;
  logic [WRITE_DEPTH-1:0]        newest;
  logic [5:0]                    newest_slot;
  logic                          newest_waits;
  logic [WRITE_DEPTH-1:0]        issuing;
  logic [5:0]                    free_first_slot;
  logic [5:0]                    free_other_slot;

  // slot release after the burst has left the lane
  logic [RELEASE_TAPS-1:0]       release_shift;
  logic [RELEASE_TAPS-1:0]       release_tap;
  logic [RELEASE_ENTRIES-1:0][5:0] release_slot;
  logic [4:0]                    release_write;
  logic [4:0]                    release_read;
  logic                          release_now;
  logic [5:0]                    released_slot;

  logic [COUNT_BITS-1:0]         unsent_count;
  logic [COUNT_BITS-1:0]         unsent_next;
  logic [COUNT_BITS-1:0]         available;
  logic [COUNT_BITS-1:0]         available_next;

  // staging towards the queue
  logic [WRITE_DEPTH-1:0]        eligible;
  logic [WRITE_DEPTH-1:0]        eligible_urgent;
  logic [WRITE_DEPTH-1:0]        select;
  logic                          select_valid;
  logic                          chosen_valid;
  logic [WRITE_DEPTH-1:0]        chosen;
  logic                          chosen_urgent;
  logic [5:0]                    chosen_slot;
  logic [27:0]                   chosen_line;
  logic [1:0]                    stage_count;
  logic [1:0][27:0]              stage_line_entry;
  logic [1:0][5:0]               stage_slot_entry;
  logic [1:0]                    stage_urgent_entry;

  function automatic logic [5:0] encode(input logic [WRITE_DEPTH-1:0] onehot);
    encode = '0;
    for (int slot = 0; slot < WRITE_DEPTH; slot++) begin
      encode |= onehot[slot] ? 6'(slot) : 6'd0;
    end
  endfunction

  // lowest request, with a prefix OR of logarithmic depth
  function automatic logic [WRITE_DEPTH-1:0] lowest(input logic [WRITE_DEPTH-1:0] request);
    logic [WRITE_DEPTH-1:0] below;
    below = request << 1;
    for (int step = 1; step < WRITE_DEPTH; step = step * 2) begin
      below = below | (below << step);
    end
    lowest = request & ~below;
  endfunction

  // lowest request as an index, by a tree of pairs
  function automatic logic [5:0] first_index(input logic [WRITE_DEPTH-1:0] request);
    logic [63:0]      found;
    logic [383:0] index;
    found = 64'(request);
    index = '0;
    for (int level = 0; level < 6; level++) begin
      for (int node = 0; node < (32 >> level); node++) begin
        index[6 * node +: 6] = found[2 * node] ? index[12 * node +: 6] : index[12 * node + 6 +: 6];
        index[6 * node + level] = ~found[2 * node];
        found[node] = found[2 * node] | found[2 * node + 1];
      end
    end
    first_index = found[0] ? index[5:0] : 6'd0;
  endfunction

  // One comparator bank serves the allocation in the cycle after wb_alloc and a waiting read
  // request otherwise. A request taken in the cycle of the wb_alloc of its own line is
  // therefore checked only after that line is in the table. The comparator input is a
  // register, loaded with the line of the next cycle's check.
  assign compare_busy = alloc_valid;

  // Only the low KEY_BITS of the line are compared. A false match only makes a read or a
  // write-back wait for an unrelated write-back, which is then urgent, and the write-backs
  // that share a key still issue in allocation order, so that exactly one is the newest.
  always_comb begin
    for (int slot = 0; slot < WRITE_DEPTH; slot++) begin
      match[slot] = busy[slot] & ~issued[slot] & (KEY_BITS'(line[slot]) == compare_line[KEY_BITS-1:0]);
    end
  end

  always_comb begin
    for (int slot = 0; slot < WRITE_DEPTH; slot++) begin
      issuing[slot] = bus_wr & (bus_slot == 6'(slot));
    end
  end

  // the newest write-back of the line still waiting, the one that issues last
  always_comb begin
    newest = match & ~successor;
    for (int slot = 0; slot < WRITE_DEPTH; slot++) begin
      if (alloc_valid & (alloc_slot == 6'(slot))) begin
        newest[slot] = 1'b0;
      end
    end
  end

  assign newest_slot = encode(newest);
  assign newest_waits = |(newest & ~issuing);

  assign read_wait = newest_waits;
  assign read_wait_slot = newest_slot;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= wb_alloc;
    end
  end

  always_ff @(posedge clock) begin
    if (wb_alloc) begin
      alloc_slot <= wb_alloc_slot;
    end
    compare_line <= wb_alloc ? wb_alloc_line : read_line_next;
  end

  // free list
  assign free_first_slot = first_index(~busy);
  assign free_other_slot = first_index(~busy & ~(WRITE_DEPTH'(1) << wb_alloc_slot));

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      wb_alloc_slot <= '0;
    end else begin
      wb_alloc_slot <= wb_alloc ? free_other_slot : free_first_slot;
    end
  end

  // Every WR is on the pins for one cycle and releases its slot a fixed time later, so the
  // slots leave in issue order and a shift register of tokens times the head of a queue.
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      release_shift <= '0;
      release_write <= '0;
      release_read <= '0;
    end else begin
      release_shift <= {release_shift[RELEASE_TAPS-2:0] & ~release_tap[RELEASE_TAPS-2:0], bus_wr};
      if (bus_wr) begin
        release_write <= release_write == 5'(RELEASE_ENTRIES - 1) ? 5'd0 : release_write + 5'd1;
      end
      if (release_now) begin
        release_read <= release_read == 5'(RELEASE_ENTRIES - 1) ? 5'd0 : release_read + 5'd1;
      end
    end
  end

  for (genvar entry = 0; entry < RELEASE_ENTRIES; entry++) begin : release_entry
    logic       entry_clock;
    logic [5:0] slot;

    clock_gate entry_gate (
      .clock,
      .enable(bus_wr & (release_write == 5'(entry))),
      .test_enable(scan_en),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      slot <= bus_slot;
    end

    assign release_slot[entry] = slot;
  end

  // Released in the cycle release_delay - 1 after the WR, free from release_delay on. A token
  // ends at the tap, so that a longer delay after a parameter update never counts it twice.
  // The release is registered from the position before the tap.
  assign release_tap = RELEASE_TAPS'(1) << (release_delay - 6'd2);

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      release_now <= 1'b0;
    end else begin
      release_now <= |(release_shift & (release_tap >> 1));
    end
  end

  // one-hot read select, an AND-OR per bit instead of a mux tree
  always_comb begin
    released_slot = '0;
    for (int entry = 0; entry < RELEASE_ENTRIES; entry++) begin
      released_slot |= {6{release_read == 5'(entry)}} & release_slot[entry];
    end
  end

  // table state
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      busy <= '0;
      loaded <= '0;
      queued <= '0;
      issued <= '0;
      urgent <= '0;
      successor <= '0;
      waiting <= '0;
    end else begin
      for (int slot = 0; slot < WRITE_DEPTH; slot++) begin
        if (release_now & (released_slot == 6'(slot))) begin
          busy[slot] <= 1'b0;
          loaded[slot] <= 1'b0;
          queued[slot] <= 1'b0;
          issued[slot] <= 1'b0;
          urgent[slot] <= 1'b0;
          successor[slot] <= 1'b0;
          waiting[slot] <= 1'b0;
        end else begin
          if (wb_alloc & (wb_alloc_slot == 6'(slot))) begin
            busy[slot] <= 1'b1;
          end
          // the lane needs four cycles after its last load, and no WR reaches a lane pin sooner
          // than seven cycles after wb_loaded
          if (wb_loaded & (wb_loaded_slot == 6'(slot))) begin
            loaded[slot] <= 1'b1;
          end
          if (select[slot]) begin
            queued[slot] <= 1'b1;
          end
          if (issuing[slot]) begin
            issued[slot] <= 1'b1;
          end
          if (read_check & match[slot]) begin
            urgent[slot] <= 1'b1;
          end
          if (alloc_valid & newest[slot]) begin
            successor[slot] <= 1'b1;
          end
          if (alloc_valid & (alloc_slot == 6'(slot))) begin
            waiting[slot] <= newest_waits;
          end else if (bus_wr & (predecessor[slot] == bus_slot)) begin
            waiting[slot] <= 1'b0;
          end
        end
      end
    end
  end

  // line and predecessor of each slot, written once per allocation
  for (genvar slot = 0; slot < WRITE_DEPTH; slot++) begin : slot_entry
    logic        entry_clock;
    logic [27:0] entry_line;
    logic [5:0]  entry_predecessor;

    clock_gate entry_gate (
      .clock,
      .enable(alloc_valid & (alloc_slot == 6'(slot))),
      .test_enable(scan_en),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_line <= compare_line;
      entry_predecessor <= newest_slot;
    end

    assign line[slot] = entry_line;
    assign predecessor[slot] = entry_predecessor;
  end

  // slot counts: every wb_alloc uses a slot reserved earlier
  assign available_next = available - COUNT_BITS'(wb_reserve) + COUNT_BITS'(wb_release) + COUNT_BITS'(release_now);

  // Write-backs not yet moved towards the queue. A slot stays in use until its burst has left
  // the lanes, well after its WR, so the batch marks count these instead of slots in use.
  assign unsent_next = unsent_count + COUNT_BITS'(wb_alloc) - COUNT_BITS'(select_valid);

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      unsent_count <= '0;
      available <= COUNT_BITS'(WRITE_DEPTH);
      wb_can_reserve <= 1'b0;
      drain <= 1'b0;
    end else begin
      unsent_count <= unsent_next;
      available <= available_next;
      wb_can_reserve <= (available_next != '0) & ~flush;
      // a batch of 16 writes, from WRITE_DEPTH - 16 write-backs waiting down to WRITE_DEPTH - 32
      if (flush | (unsent_next >= COUNT_BITS'(WRITE_DEPTH - 16))) begin
        drain <= 1'b1;
      end else if (unsent_next <= COUNT_BITS'(WRITE_DEPTH - 32)) begin
        drain <= 1'b0;
      end
    end
  end

  // Next write-back for the queue, urgent ones first, lowest slot first. The choice is
  // registered, and its line is read from the table in the following cycle.
  // no slot in use and no reservation open
  assign empty = available == COUNT_BITS'(WRITE_DEPTH);

  assign eligible = busy & loaded & ~queued & ~waiting & (urgent | {WRITE_DEPTH{drain}});
  assign eligible_urgent = eligible & urgent;
  assign select_valid = ((stage_count + 2'(chosen_valid)) < 2'd2) & (|eligible);
  assign select = select_valid ? lowest(|eligible_urgent ? eligible_urgent : eligible) : '0;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
    end else begin
      chosen_valid <= select_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (select_valid) begin
      chosen <= select;
      chosen_urgent <= |eligible_urgent;
    end
  end

  assign chosen_slot = encode(chosen);

  always_comb begin
    chosen_line = '0;
    for (int slot = 0; slot < WRITE_DEPTH; slot++) begin
      chosen_line |= chosen[slot] ? line[slot] : 28'd0;
    end
  end

  // two-entry staging, head at entry 0
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      stage_count <= '0;
    end else begin
      stage_count <= stage_count + 2'(chosen_valid) - 2'(stage_take);
    end
  end

  always_ff @(posedge clock) begin
    if (stage_take) begin
      stage_line_entry[0] <= stage_line_entry[1];
      stage_slot_entry[0] <= stage_slot_entry[1];
      stage_urgent_entry[0] <= stage_urgent_entry[1];
    end
    if (chosen_valid) begin
      if ((stage_count == 2'd0) | ((stage_count == 2'd1) & stage_take)) begin
        stage_line_entry[0] <= chosen_line;
        stage_slot_entry[0] <= chosen_slot;
        stage_urgent_entry[0] <= chosen_urgent;
      end else begin
        stage_line_entry[1] <= chosen_line;
        stage_slot_entry[1] <= chosen_slot;
        stage_urgent_entry[1] <= chosen_urgent;
      end
    end
  end

  assign stage_valid = stage_count != 2'd0;
  assign stage_line = stage_line_entry[0];
  assign stage_slot = stage_slot_entry[0];
  assign stage_urgent = stage_urgent_entry[0];

endmodule
