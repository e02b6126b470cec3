// Input register of the twelve channel samples and gain states. It loads only
// at the capture edge of an accepted frame, once in 24 cycles at most, so it
// sits behind a clock gate.
module frame_input (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         capture,
  input  logic [167:0] in_i,
  input  logic [167:0] in_q,
  input  logic [59:0]  in_gain,
  output logic [167:0] sample_i,
  output logic [167:0] sample_q,
  output logic [59:0]  sample_gain
);

  logic frame_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (capture),
    .test_mode (test_mode),
    .gclk      (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    sample_i <= in_i;
    sample_q <= in_q;
    sample_gain <= in_gain;
  end

endmodule
