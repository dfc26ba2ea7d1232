module sched_read_stage (
  input  logic        clock,
  input  logic        rst_n,

  input  logic        rd_req_valid,
  output logic        rd_req_ready,
  input  logic [27:0] rd_req_line,
  input  logic [4:0]  rd_req_fill,
  input  logic [1:0]  rd_req_way,

  input  logic        compare_busy,
  output logic        check,
  output logic [27:0] check_line_next,
  input  logic        write_wait,
  input  logic [5:0]  write_slot,
  input  logic        bus_wr,
  input  logic [5:0]  bus_slot,

  output logic        head_ready,
  output logic [27:0] head_line,
  output logic [6:0]  head_tag,
  input  logic        head_take
);

  localparam int ENTRIES = 2;

  logic [1:0]               count;
  logic [1:0]               count_next;
  logic                     push;
  logic [ENTRIES-1:0][27:0] line;
  logic [ENTRIES-1:0][27:0] line_next;
  logic [ENTRIES-1:0][6:0]  tag;
  logic [ENTRIES-1:0][6:0]  tag_next;
  logic [ENTRIES-1:0]       checked;
  logic [ENTRIES-1:0]       checked_next;
  logic [ENTRIES-1:0]       waiting;
  logic [ENTRIES-1:0]       waiting_next;
  logic [ENTRIES-1:0][5:0]  wait_slot;
  logic [ENTRIES-1:0][5:0]  wait_slot_next;
  logic                     check_index;

  assign push = rd_req_valid & rd_req_ready;
  assign count_next = count + 2'(push) - 2'(head_take);

  // The line comparator takes the oldest request not yet checked, in a cycle when no
  // allocation needs it. A request therefore waits at least one cycle here.
  assign check_index = checked[0];
  assign check = (count > 2'(check_index)) & ~checked[check_index] & ~compare_busy;

  // Write-backs of one line issue in the order of their allocation, so a request waits only
  // for the newest one that had not issued when it was checked.
  always_comb begin
    logic [ENTRIES-1:0] checked_now;
    logic [ENTRIES-1:0] updated_waiting;
    logic [ENTRIES-1:0][5:0] updated_slot;
    logic push_index;

    for (int index = 0; index < ENTRIES; index++) begin
      checked_now[index] = check & (check_index == 1'(index));
      if (checked_now[index]) begin
        updated_waiting[index] = write_wait;
        updated_slot[index] = write_slot;
      end else begin
        updated_waiting[index] = waiting[index] & ~(bus_wr & (bus_slot == wait_slot[index]));
        updated_slot[index] = wait_slot[index];
      end
    end

    line_next = line;
    tag_next = tag;
    checked_next = checked | checked_now;
    waiting_next = updated_waiting;
    wait_slot_next = updated_slot;
    if (head_take) begin
      line_next[0] = line[1];
      tag_next[0] = tag[1];
      checked_next[0] = checked[1] | checked_now[1];
      waiting_next[0] = updated_waiting[1];
      wait_slot_next[0] = updated_slot[1];
    end

    push_index = count[0] & ~head_take;
    if (push) begin
      line_next[push_index] = rd_req_line;
      tag_next[push_index] = {rd_req_way, rd_req_fill};
      checked_next[push_index] = 1'b0;
      waiting_next[push_index] = 1'b0;
    end

  end

  // The comparator input is registered, so it is loaded with the oldest request that will
  // still be unchecked in the next cycle, found without the queue insertion.
  always_comb begin
    logic unchecked_first;
    logic unchecked_second;
    unchecked_first = (count != 2'd0) & ~checked[0];
    unchecked_second = (count == 2'd2) & ~checked[1];
    if (unchecked_first & ~check) begin
      check_line_next = line[0];
    end else if (unchecked_second & ~(check & ~unchecked_first)) begin
      check_line_next = line[1];
    end else begin
      check_line_next = rd_req_line;
    end
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      count <= '0;
      rd_req_ready <= 1'b0;
      checked <= '0;
      waiting <= '0;
    end else begin
      count <= count_next;
      rd_req_ready <= count_next < 2'(ENTRIES);
      checked <= checked_next;
      waiting <= waiting_next;
    end
  end

  always_ff @(posedge clock) begin
    line <= line_next;
    tag <= tag_next;
    wait_slot <= wait_slot_next;
  end

  assign head_ready = (count != 2'd0) & checked[0] & ~waiting[0];
  assign head_line = line[0];
  assign head_tag = tag[0];

endmodule
