module link_reset #(
  parameter int CORE_WAIT = 32,
  parameter int EMU_WAIT = 4
) (
  input  logic ck_core,
  input  logic ck_emu,
  input  logic rst_core_n,
  input  logic rst_emu_n,
  input  logic scan_mode,
  output logic core_rst_n,
  output logic core_active,
  output logic emu_rst_n,
  output logic emu_active
);

  // either reset input resets both sides
  logic link_async_n;

  assign link_async_n = rst_core_n & rst_emu_n;

  reset_sync core_sync (
    .clock(ck_core),
    .async_rst_n(link_async_n),
    .scan_mode(scan_mode),
    .rst_n(core_rst_n)
  );

  reset_sync emu_sync (
    .clock(ck_emu),
    .async_rst_n(link_async_n),
    .scan_mode(scan_mode),
    .rst_n(emu_rst_n)
  );

  // Each side waits some cycles of its own after release before it reports itself released.
  // The other side applies the same reset up to three of its own cycles after the input falls,
  // and the wait keeps its stale released flag from being taken as current. The two waits hold
  // for any ck_emu period between 0.5 and 10 ck_core periods.
  logic [$clog2(CORE_WAIT+1)-1:0] core_count;
  logic core_released;
  logic emu_released_seen;

  always_ff @(posedge ck_core) begin
    if (!core_rst_n) begin
      core_count <= '0;
      core_released <= 1'b0;
    end else if (core_count != CORE_WAIT[$bits(core_count)-1:0]) begin
      core_count <= core_count + 1'b1;
    end else begin
      core_released <= 1'b1;
    end
  end

  logic [$clog2(EMU_WAIT+1)-1:0] emu_count;
  logic emu_released;
  logic core_released_seen;

  always_ff @(posedge ck_emu) begin
    if (!emu_rst_n) begin
      emu_count <= '0;
      emu_released <= 1'b0;
    end else if (emu_count != EMU_WAIT[$bits(emu_count)-1:0]) begin
      emu_count <= emu_count + 1'b1;
    end else begin
      emu_released <= 1'b1;
    end
  end

  // each side sees the other's release
  sync_cell #(.WIDTH(1)) emu_released_sync (
    .clock(ck_core),
    .d(emu_released),
    .q(emu_released_seen)
  );

  sync_cell #(.WIDTH(1)) core_released_sync (
    .clock(ck_emu),
    .d(core_released),
    .q(core_released_seen)
  );

  // active once both sides are released
  always_ff @(posedge ck_core) begin
    if (!core_rst_n) begin
      core_active <= 1'b0;
    end else begin
      core_active <= core_released & emu_released_seen;
    end
  end

  always_ff @(posedge ck_emu) begin
    if (!emu_rst_n) begin
      emu_active <= 1'b0;
    end else begin
      emu_active <= emu_released & core_released_seen;
    end
  end

endmodule
