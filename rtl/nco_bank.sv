// Eight NCO tones with 32-bit phase accumulators, and the CORDIC that turns
// the sampled phase of one tone into its reference. The accumulators advance
// every cycle while run is high; the phase of sample_tone is handed to the
// CORDIC in the sample_valid cycle together with the slot and bank tags.
module nco_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,
  input  logic [255:0] base_inc,
  input  logic [255:0] trim,
  input  logic         sample_valid,
  input  logic [2:0]   sample_tone,
  input  logic [2:0]   sample_slot,
  input  logic         sample_bank,
  output logic         ref_valid,
  output logic [2:0]   ref_slot,
  output logic         ref_bank,
  output logic [9:0]   ref_cos,
  output logic [9:0]   ref_sin
);

  localparam int TONES = 8;

  logic [31:0] phi [TONES];
  logic [31:0] inc [TONES];

  // Phase accumulators
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TONES; t++) begin
        phi[t] <= '0;
        inc[t] <= '0;
      end
    end else if (run) begin
      for (int t = 0; t < TONES; t++) begin
        phi[t] <= phi[t] + inc[t];
        inc[t] <= base_inc[32*t +: 32] + trim[32*t +: 32];
      end
    end
  end

  // Phase sample
  logic [15:0] sampled_phase;

  assign sampled_phase = phi[sample_tone][31:16];

  cordic #(
    .TAG_WIDTH(4)
  ) u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (sample_valid),
    .in_phase  (sampled_phase),
    .in_tag    ({sample_slot, sample_bank}),
    .out_valid (ref_valid),
    .out_tag   ({ref_slot, ref_bank}),
    .out_cos   (ref_cos),
    .out_sin   (ref_sin)
  );

endmodule
