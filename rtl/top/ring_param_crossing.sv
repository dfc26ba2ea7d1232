module ring_param_crossing
  import carnarvon_pkg::*;
(
  input  logic         ck_ring,
  input  logic         ring_rst_n,
  input  params_t      update_params,
  input  logic         update_pulse,
  output logic [143:0] ring_status,

  input  logic         ck_core,
  input  logic         core_rst_n,
  input  logic         scan_en,
  output params_t      ring_params,
  output logic         ring_params_load,
  input  logic [143:0] core_status
);

  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    ACKED
  } transfer_t;

  transfer_t state;
  logic      pending;
  logic      request;
  logic      acknowledge;
  logic      request_seen;
  logic      acknowledge_seen;
  logic      start;
  logic      take;
  params_t   held;

  logic         status_request;
  logic         status_acknowledge;
  logic         status_request_seen;
  logic         status_acknowledge_seen;
  logic         snapshot;
  logic [143:0] status_held;
  logic         held_clock;
  logic         params_clock;
  logic         status_clock;
  logic         status_take;
  logic         ring_status_clock;

  // parameter transfer, ring side
  assign start = (state == IDLE) & pending & ~acknowledge_seen;

  always_ff @(posedge ck_ring) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      pending <= update_pulse | (pending & ~start);
      case (state)
        IDLE: begin
          if (start) begin
            state <= OPEN;
          end
        end
        OPEN: begin
          request <= 1'b1;
          if (request & acknowledge_seen) begin
            request <= 1'b0;
            state <= ACKED;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The held copy has no reset. It changes only while no transfer is open, one cycle before
  // the request rises, so a ring reset in the middle of a transfer never alters what the core takes.
  clock_gate held_gate (
    .clock(ck_ring),
    .enable(start),
    .test_enable(scan_en),
    .gated_clock(held_clock)
  );

  always_ff @(posedge held_clock) begin
    held <= update_params;
  end

  sync_cell #(.WIDTH(1)) request_sync (
    .clock(ck_core),
    .d(request),
    .q(request_seen)
  );

  sync_cell #(.WIDTH(1)) acknowledge_sync (
    .clock(ck_ring),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // parameter transfer, core side
  assign take = core_rst_n & request_seen & ~acknowledge;

  always_ff @(posedge ck_core) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
      ring_params_load <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      ring_params_load <= take;
    end
  end

  clock_gate params_gate (
    .clock(ck_core),
    .enable(take),
    .test_enable(scan_en),
    .gated_clock(params_clock)
  );

  always_ff @(posedge params_clock) begin
    ring_params <= held;
  end

  // status loop, runs continuously
  assign status_take = status_request & status_acknowledge_seen;

  always_ff @(posedge ck_ring) begin
    if (!ring_rst_n) begin
      status_request <= 1'b0;
    end else if (status_take) begin
      status_request <= 1'b0;
    end else if (!status_request & !status_acknowledge_seen) begin
      status_request <= 1'b1;
    end
  end

  clock_gate ring_status_gate (
    .clock(ck_ring),
    .enable(status_take | ~ring_rst_n),
    .test_enable(scan_en),
    .gated_clock(ring_status_clock)
  );

  always_ff @(posedge ring_status_clock) begin
    ring_status <= ring_rst_n ? status_held : '0;
  end

  sync_cell #(.WIDTH(1)) status_request_sync (
    .clock(ck_core),
    .d(status_request),
    .q(status_request_seen)
  );

  sync_cell #(.WIDTH(1)) status_acknowledge_sync (
    .clock(ck_ring),
    .d(status_acknowledge),
    .q(status_acknowledge_seen)
  );

  assign snapshot = core_rst_n & status_request_seen & ~status_acknowledge;

  always_ff @(posedge ck_core) begin
    if (!core_rst_n) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_seen;
    end
  end

  clock_gate status_gate (
    .clock(ck_core),
    .enable(snapshot),
    .test_enable(scan_en),
    .gated_clock(status_clock)
  );

  always_ff @(posedge status_clock) begin
    status_held <= core_status;
  end

endmodule
