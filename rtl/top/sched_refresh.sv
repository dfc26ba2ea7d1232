module sched_refresh
  import carnarvon_pkg::*;
(
  input  logic       clock,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       phy_init_done,
  input  params_t    ring_params,
  input  logic       ring_params_load,
  output params_t    params_active,

  input  logic       row_hit_queued,
  input  logic       all_precharge_ok,
  input  logic       bus_rd,
  input  logic       bus_wr,
  input  logic [6:0] read_quiet,
  input  logic [6:0] write_quiet,
  input  logic       writes_empty,
  output logic       flush_writes,

  output logic       hold,
  output logic       issue_prea,
  output logic       issue_ref,
  output logic       issue_mrs,
  output logic       init_done,
  output logic       drained
);

  // reads still in flight at the longest latency, the lane spread and the return stages
  localparam logic [15:0] READ_DRAIN = 16'd64;
  localparam logic [3:0]  RESET_REFRESH = 4'd9;
  localparam logic [3:0]  FORCE_DEBT = 4'd8;

  typedef enum logic [2:0] {
    START,
    IDLE,
    DRAIN,
    CLOSE,
    PRECHARGE,
    REFRESH,
    MODE,
    WAIT
  } state_t;

  function automatic logic [15:0] spacing(input logic [15:0] cycles);
    spacing = cycles < 16'd2 ? 16'd0 : cycles - 16'd2;
  endfunction

  state_t      state;
  state_t      state_next;
  state_t      after_wait;
  logic        mode_after_close;
  logic [15:0] wait_count;
  logic [1:0]  settle;
  logic [3:0]  debt;
  logic [15:0] interval;
  logic        tick;
  logic        update_pending;
  logic [6:0]  quiet;
  logic        refresh_wanted;
  logic        leave_wait;
  params_t     ring_clamped;
  params_t     params_default;
  logic        params_clock;

  assign params_default = PARAMS_DEFAULT;

  // refresh interval and debt
  assign tick = init_done & (interval >= params_active.t_refi - 16'd1);
  assign refresh_wanted = (debt != 4'd0) & (~row_hit_queued | (debt >= FORCE_DEBT));

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      interval <= '0;
    end else if (tick | ~init_done) begin
      interval <= '0;
    end else begin
      interval <= interval + 16'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      debt <= RESET_REFRESH;
    end else begin
      debt <= debt + 4'(tick & (debt != 4'hf)) - 4'(issue_ref);
    end
  end

  // commands in flight, up to the last delay slot
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      quiet <= '0;
      drained <= 1'b0;
    end else begin
      if (bus_rd & (read_quiet > quiet)) begin
        quiet <= read_quiet;
      end else if (bus_wr & (write_quiet > quiet)) begin
        quiet <= write_quiet;
      end else if (quiet != 7'd0) begin
        quiet <= quiet - 7'd1;
      end
      drained <= (quiet == 7'd0) & ~bus_rd & ~bus_wr;
    end
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
    end else if (ring_params_load) begin
      update_pending <= 1'b1;
    end else if ((state == DRAIN) & (settle == 2'd3) & drained) begin
      update_pending <= 1'b0;
    end
  end

  // The lanes encode DBI as a slot is loaded, so a new setting may apply only once every
  // loaded slot has been sent. Until then reservations stop and the write buffer drains.
  assign flush_writes = update_pending;

  // sequencer of reset, refresh and mode register writes
  assign leave_wait = wait_count == 16'd0;
  assign issue_prea = state == PRECHARGE;
  assign issue_ref = state == REFRESH;
  assign issue_mrs = state == MODE;

  always_comb begin
    state_next = state;
    case (state)
      START: begin
        if (leave_wait & phy_init_done) begin
          state_next = CLOSE;
        end
      end
      IDLE: begin
        if (refresh_wanted) begin
          state_next = CLOSE;
        end else if (update_pending & writes_empty) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if ((settle == 2'd3) & drained) begin
          state_next = state_t'(ring_params.mrs_request ? CLOSE : IDLE);
        end
      end
      CLOSE: begin
        if ((settle == 2'd3) & all_precharge_ok) begin
          state_next = PRECHARGE;
        end
      end
      PRECHARGE: begin
        state_next = WAIT;
      end
      REFRESH: begin
        state_next = WAIT;
      end
      MODE: begin
        state_next = WAIT;
      end
      WAIT: begin
        if (leave_wait) begin
          state_next = after_wait;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // A command picked in this cycle reaches the pins in the next, so a wait of d - 2 cycles in
  // WAIT puts the following command d cycles after this one.
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      state <= START;
      after_wait <= IDLE;
      mode_after_close <= 1'b0;
      wait_count <= params_default.t_rfc + READ_DRAIN;
      settle <= '0;
      hold <= 1'b1;
      init_done <= 1'b0;
    end else begin
      state <= state_next;
      hold <= state_next != IDLE;

      if ((state == IDLE) | (state_next != state)) begin
        settle <= '0;
      end else if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end

      case (state)
        DRAIN: begin
          mode_after_close <= 1'b1;
        end
        IDLE: begin
          mode_after_close <= 1'b0;
        end
        PRECHARGE: begin
          wait_count <= spacing(16'(params_active.t_rp));
          after_wait <= state_t'(mode_after_close ? MODE : REFRESH);
        end
        REFRESH: begin
          wait_count <= spacing(params_active.t_rfc);
          after_wait <= state_t'(debt > 4'd1 ? REFRESH : IDLE);
        end
        MODE: begin
          wait_count <= spacing(16'(params_active.t_mod));
          after_wait <= IDLE;
        end
        // the start-up wait counts only once phy_init_done is seen
        default: begin
          if ((wait_count != 16'd0) & ((state != START) | phy_init_done)) begin
            wait_count <= wait_count - 16'd1;
          end
        end
      endcase

      if ((state == WAIT) & leave_wait & (after_wait == IDLE)) begin
        init_done <= 1'b1;
      end
    end
  end

  // The lanes clamp their latencies, so the core takes the same values: read 2 to 47,
  // write 3 to 31.
  always_comb begin
    ring_clamped = ring_params;
    if (ring_params.rd_latency < 6'd2) begin
      ring_clamped.rd_latency = 6'd2;
    end else if (ring_params.rd_latency > 6'd47) begin
      ring_clamped.rd_latency = 6'd47;
    end
    if (ring_params.wr_latency < 5'd3) begin
      ring_clamped.wr_latency = 5'd3;
    end
  end

  // parameters in use, taken only while drained and held
  clock_gate params_gate (
    .clock,
    .enable(~rst_n | ((state == DRAIN) & (settle == 2'd3) & drained)),
    .test_enable(scan_en),
    .gated_clock(params_clock)
  );

  always_ff @(posedge params_clock) begin
    params_active <= rst_n ? ring_clamped : PARAMS_DEFAULT;
  end

endmodule
