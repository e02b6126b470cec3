// Configuration ring: a 297-bit shift stage on ring_clk and an update stage
// on clk. An update request toggles a flag on ring_clk; the flag crosses to
// clk through a synchronizer and its change opens the clock gate of the
// update stage for one edge, which loads the held shift stage whole.
// ring_rst_n is synchronized on each side and clears both stages synchronously.
module config_ring (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_update,
  output logic         ring_out,
  input  logic         clk,
  input  logic         test_mode,
  output logic [296:0] cfg
);

  logic         ring_reset_n;
  logic         update_reset_n;
  logic [296:0] shift_stage;
  logic         request;
  logic         request_sync;
  logic         request_seen;
  logic         strobe;
  logic         update_clk;

  // Ring resets
  reset_synchronizer #(.SYNC_ASSERT(1'b1)) u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  reset_synchronizer #(.SYNC_ASSERT(1'b1)) u_update_reset_sync (
    .clk       (clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (update_reset_n)
  );

  // Shift stage
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      shift_stage <= '0;
    end else if (ring_shift) begin
      shift_stage <= {ring_in, shift_stage[296:1]};
    end
  end

  assign ring_out = shift_stage[0];

  // Update request
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      request <= 1'b0;
    end else if (ring_update && !ring_shift) begin
      request <= !request;
    end
  end

  // Request into clk
  synchronizer #(.WIDTH(1), .STAGES(2)) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!update_reset_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign strobe = request_sync ^ request_seen;

  // Update stage
  // The gate also opens during reset, so the synchronous clear reaches the
  // update stage at the same edge as the strobe path.
  clock_gate u_update_gate (
    .clk       (clk),
    .enable    (strobe || !update_reset_n),
    .test_mode (test_mode),
    .gclk      (update_clk)
  );

  always_ff @(posedge update_clk) begin
    if (!update_reset_n) begin
      cfg <= '0;
    end else begin
      cfg <= shift_stage;
    end
  end

endmodule
