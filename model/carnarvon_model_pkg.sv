package carnarvon_model_pkg;

  typedef logic [511:0] line_data_t;
  typedef logic [27:0] line_addr_t;

  localparam logic [1:0] OPCODE_READ = 2'd0;
  localparam logic [1:0] OPCODE_WRITE = 2'd1;
  localparam logic [1:0] OPCODE_PREFETCH = 2'd2;
  localparam logic [1:0] OPCODE_RESERVED = 2'd3;

  // DIMM location of a line
  function automatic line_addr_t line_of(logic [1:0] bank_group, logic [1:0] bank, logic [16:0] row,
                                         logic [9:0] column);
    return {row, bank, column[9:3], bank_group};
  endfunction

  // DRAM contents before any write: a different pattern in every line
  function automatic line_data_t initial_line(line_addr_t line);
    line_data_t data;
    logic [63:0] state;
    state = {8'hc3, line, 28'h5a3c96e} ^ 64'h9e37_79b9_7f4a_7c15;
    for (int i = 0; i < 8; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      data[64*i+:64] = state;
    end
    return data;
  endfunction

  // a directed case's line: byte i is seed + i
  function automatic line_data_t seed_line(logic [7:0] seed);
    line_data_t data;
    for (int i = 0; i < 64; i++) begin
      data[8*i+:8] = seed + 8'(i);
    end
    return data;
  endfunction

  // data bus inversion of one byte
  function automatic logic [8:0] dbi_encode(logic [7:0] value);
    int zeros = 0;
    zeros = 8 - $countones(value);
    if (zeros > 4) begin
      return {1'b0, ~value};
    end
    return {1'b1, value};
  endfunction

  // write CRC message of one lane's burst, mapped as the DDR4 standard (JESD79-4) maps an x8
  // device: D[8j+b] is DQ j of beat b and D[64+b] is DBI_n of beat b
  function automatic logic [71:0] crc_message(logic [63:0] beats, logic [7:0] dbi_n);
    logic [71:0] message;
    for (int beat = 0; beat < 8; beat++) begin
      for (int dq = 0; dq < 8; dq++) begin
        message[8*dq+beat] = beats[8*beat+dq];
      end
      message[64+beat] = dbi_n[beat];
    end
    return message;
  endfunction

  // CRC-8 with x^8 + x^2 + x + 1 from zero, D[71] shifted in first and D[0] last
  function automatic logic [7:0] crc_of_message(logic [71:0] message);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 71; i >= 0; i--) begin
      feedback = crc[7] ^ message[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h07;
      end
    end
    return crc;
  endfunction

  function automatic logic [7:0] crc8(logic [63:0] beats, logic [7:0] dbi_n);
    return crc_of_message(crc_message(beats, dbi_n));
  endfunction

  // every value a line has held, and which of them the DIMM and the emulator may see
  class line_record;
    line_data_t history[$];
    line_data_t candidates[$];
    int dimm_version = 0;

    function new(line_data_t start);
      history.push_back(start);
      candidates.push_back(start);
      dimm_version = 0;
    endfunction
  endclass

  class request;
    int serial = 0;
    logic [1:0] opcode;
    logic [7:0] txn;
    line_addr_t line;
    int count = 0;
    line_data_t data;
    line_data_t expected[$];
    line_data_t prior[$];
    bit expect_error = 0;
    bit error_allowed = 0;
    bit ordered = 0;
    realtime sent;
  endclass

  class txn_list;
    int items[$];
  endclass

  class channel_model;

    line_record lines[line_addr_t];
    line_data_t dram[line_addr_t];
    request outstanding[int];
    request cancelled[int];
    txn_list order[line_addr_t];
    int next_serial = 0;
    bit errors_allowed = 0;
    bit seeded_contents = 0;

    // counts
    int sent_reads = 0;
    int sent_writes = 0;
    int sent_prefetches = 0;
    int sent_prefetch_lines = 0;
    int sent_bad = 0;
    int answered_reads = 0;
    int answered_writes = 0;
    int answered_prefetches = 0;
    int answered_errors = 0;
    int answered_cancelled = 0;
    int allowed_errors_seen = 0;
    int data_compares = 0;
    int overtakes = 0;
    int dimm_writes = 0;
    int dimm_lost_writes = 0;

    function new();
      next_serial = 0;
      errors_allowed = 0;
    endfunction

    function line_record record_of(line_addr_t line);
      if (!lines.exists(line)) begin
        lines[line] = new(dram_read_value(line));
      end
      return lines[line];
    endfunction

    function line_data_t dram_read_value(line_addr_t line);
      if (dram.exists(line)) begin
        return dram[line];
      end
      if (seeded_contents) begin
        return seed_line(8'h00);
      end
      return initial_line(line);
    endfunction

    function bit txn_busy(logic [7:0] txn);
      return outstanding.exists(int'(txn));
    endfunction

    function int pending();
      return outstanding.num();
    endfunction

    // a request whose last beat the link has taken
    function void request_sent(request item);
      line_record record;
      item.serial = next_serial;
      next_serial++;
      item.sent = $realtime;
      item.ordered = !item.expect_error && (item.opcode == OPCODE_READ || item.opcode == OPCODE_WRITE);
      if (item.expect_error) begin
        sent_bad++;
      end else if (item.opcode == OPCODE_READ) begin
        sent_reads++;
        record = record_of(item.line);
        item.expected = record.candidates;
        item.error_allowed = errors_allowed;
      end else if (item.opcode == OPCODE_WRITE) begin
        sent_writes++;
        record = record_of(item.line);
        item.prior = record.candidates;
        record.candidates.delete();
        record.candidates.push_back(item.data);
        record.history.push_back(item.data);
      end else if (item.opcode == OPCODE_PREFETCH) begin
        sent_prefetches++;
        sent_prefetch_lines += item.count;
        item.error_allowed = errors_allowed;
      end
      outstanding[int'(item.txn)] = item;
      if (item.ordered) begin
        if (!order.exists(item.line)) begin
          order[item.line] = new();
        end
        order[item.line].items.push_back(int'(item.txn));
      end
    endfunction

    function bit candidate(line_data_t list[$], line_data_t value);
      foreach (list[i]) begin
        if (list[i] === value) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // One whole response from the link; returns an empty string when it is right. A response that
    // names an outstanding request always retires it, right or wrong, so that one fault is reported once.
    function string response(logic [127:0] header, line_data_t data, bit has_data);
      request item;
      logic [1:0] opcode;
      logic [7:0] txn;
      logic error;
      line_addr_t line;
      bit from_cancelled;
      line_record record;
      string problem;
      int position;
      txn_list waiting;
      opcode = header[1:0];
      txn = header[15:8];
      error = header[16];
      line = header[59:32];
      from_cancelled = 0;
      problem = "";
      if (outstanding.exists(int'(txn))) begin
        item = outstanding[int'(txn)];
      end else if (cancelled.exists(int'(txn))) begin
        item = cancelled[int'(txn)];
        from_cancelled = 1;
      end else begin
        return $sformatf("response to transaction %0d, which is not outstanding (header %h)", txn, header);
      end

      // header, kind and error
      if (header[7:2] != 0 || header[31:17] != 0 || header[127:60] != 0) begin
        problem = $sformatf("response %h has nonzero unused bits", header);
      end else if (opcode != item.opcode) begin
        problem = $sformatf("transaction %0d: opcode %0d in the response, %0d in the request", txn, opcode,
                            item.opcode);
      end else if (line != item.line) begin
        problem = $sformatf("transaction %0d: line %h in the response, %h in the request", txn, line, item.line);
      end else if (item.expect_error && !error) begin
        problem = $sformatf("transaction %0d: malformed request answered without error", txn);
      end else if (error && !item.expect_error && !item.error_allowed) begin
        problem = $sformatf("transaction %0d: unexpected error response (opcode %0d line %h)", txn, opcode, line);
      end else if (has_data != (opcode == OPCODE_READ && !error)) begin
        problem = $sformatf("transaction %0d: response %s data beats", txn, has_data ? "has" : "lacks");
      end

      // read data
      if (problem == "" && has_data) begin
        data_compares++;
        if (!candidate(item.expected, data)) begin
          problem = $sformatf("transaction %0d: read of line %h returned %h%s, expected %h", txn, line, data,
                              owner_of(data, line), item.expected[0]);
        end else begin
          record = record_of(line);
          if (record.candidates.size() > 1 && record.candidates == item.expected) begin
            record.candidates.delete();
            record.candidates.push_back(data);
          end
        end
      end
      if (from_cancelled) begin
        cancelled.delete(int'(txn));
        answered_cancelled++;
        return problem;
      end

      // order among the requests to one line
      if (item.ordered) begin
        waiting = order[item.line];
        position = -1;
        for (int i = 0; i < waiting.items.size(); i++) begin
          if (waiting.items[i] == int'(txn) && position < 0) begin
            position = i;
          end
        end
        if (position > 0 && problem == "") begin
          problem = $sformatf("transaction %0d: response to line %h out of arrival order (transaction %0d first)",
                              txn, item.line, waiting.items[0]);
        end
        if (position >= 0) begin
          waiting.items.delete(position);
        end
      end
      foreach (outstanding[other]) begin
        if (outstanding[other].serial < item.serial) begin
          overtakes++;
          break;
        end
      end
      outstanding.delete(int'(txn));
      if (error) begin
        answered_errors++;
        if (!item.expect_error) begin
          allowed_errors_seen++;
        end
      end else if (opcode == OPCODE_READ) begin
        answered_reads++;
      end else if (opcode == OPCODE_WRITE) begin
        answered_writes++;
      end else begin
        answered_prefetches++;
      end
      return problem;
    endfunction

    // a link reset drops every request that the link has taken
    function void cancel_all(bit keep_writes);
      request item;
      line_record record;
      cancelled = outstanding;
      outstanding.delete();
      order.delete();
      if (!keep_writes) begin
        return;
      end
      foreach (cancelled[txn]) begin
        item = cancelled[txn];
        if (item.opcode == OPCODE_WRITE && !item.expect_error) begin
          record = record_of(item.line);
          foreach (item.prior[i]) begin
            if (!candidate(record.candidates, item.prior[i])) begin
              record.candidates.push_back(item.prior[i]);
            end
          end
        end
      end
    endfunction

    function void link_up();
      cancelled.delete();
    endfunction

    // after a core reset the cache holds nothing, so every line reads as the DIMM holds it
    function void core_reset_done();
      line_data_t value;
      foreach (lines[line]) begin
        value = dram_read_value(line);
        lines[line].history.delete();
        lines[line].history.push_back(value);
        lines[line].candidates.delete();
        lines[line].candidates.push_back(value);
        lines[line].dimm_version = 0;
      end
    endfunction

    // DIMM side
    function line_data_t dram_read(line_addr_t line);
      return dram_read_value(line);
    endfunction

    function string dram_write(line_addr_t line, line_data_t data);
      line_record record;
      int found;
      dimm_writes++;
      record = record_of(line);
      found = -1;
      for (int i = record.dimm_version; i < record.history.size(); i++) begin
        if (record.history[i] === data) begin
          found = i;
          break;
        end
      end
      dram[line] = data;
      if (found < 0) begin
        for (int i = 0; i < record.dimm_version; i++) begin
          if (record.history[i] === data) begin
            return $sformatf("write-back of line %h carries an older value than the DIMM already holds", line);
          end
        end
        return $sformatf("write-back of line %h carries data %h that the line never held%s", line, data,
                         owner_of(data, line));
      end
      record.dimm_version = found;
      return "";
    endfunction

    // which line, if any, ever held a value, or which lane words differ from the line's last value
    function string owner_of(line_data_t data, line_addr_t line = '1);
      line_record record;
      line_data_t last;
      logic [15:0] differ;
      int offset;
      foreach (lines[other]) begin
        record = lines[other];
        for (int i = 0; i < record.history.size(); i++) begin
          if (record.history[i] === data) begin
            return $sformatf(" (value %0d of line %h)", i, other);
          end
        end
      end
      if (!lines.exists(line)) begin
        return "";
      end
      record = lines[line];
      last = record.history[record.history.size()-1];
      differ = '0;
      for (int word = 0; word < 2; word++) begin
        for (int lane = 0; lane < 8; lane++) begin
          for (int beat = 0; beat < 4; beat++) begin
            offset = 8 * (8 * (4 * word + beat) + lane);
            if (data[offset+:8] !== last[offset+:8]) begin
              differ[8*word+lane] = 1'b1;
            end
          end
        end
      end
      foreach (lines[other]) begin
        record = lines[other];
        for (int i = 0; i < record.history.size(); i++) begin
          if (record.history[i][255:0] === data[255:0] && differ[7:0] != 0) begin
            return $sformatf(" (word 0 is word 0 of value %0d of line %h, word 1 lanes %b differ)", i, other,
                             differ[15:8]);
          end
          if (record.history[i][511:256] === data[511:256] && differ[15:8] != 0) begin
            return $sformatf(" (word 1 is word 1 of value %0d of line %h, word 0 lanes %b differ)", i, other,
                             differ[7:0]);
          end
        end
      end
      return $sformatf(" (lane words that differ from its last value: word 1 lanes %b, word 0 lanes %b)",
                       differ[15:8], differ[7:0]);
    endfunction

    // a WR whose data never came because a core reset cleared the write path
    function void dram_lost(line_addr_t line, line_data_t garbage);
      line_record record;
      dimm_lost_writes++;
      record = record_of(line);
      dram[line] = garbage;
      record.history.push_back(garbage);
      record.dimm_version = record.history.size() - 1;
    endfunction

  endclass

endpackage
