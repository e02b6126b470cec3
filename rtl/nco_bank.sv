// Eight NCO tones with 32-bit phase accumulators, and the CORDIC that turns
// the sampled phase of one tone into its reference. The accumulators advance
// every cycle while run is high; the phase of sample_tone, carried forward to
// the next grid point, goes to the CORDIC one cycle after sample_valid with
// the slot and bank tags, and the reference leaves eight cycles after it.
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
  // Slot k is sampled in cycle 14 + k of the period, so we carry its phase
  // 10 - k increments forward to the next grid point. A tone then has the
  // same reference phase in every slot, and the weights it learned in one
  // slot still hold when the map moves it.
  logic [31:0] sample_phi;
  logic [31:0] sample_inc;
  logic [3:0]  cycles_ahead;
  logic [31:0] projected_phase;
  logic        held_valid;
  logic [15:0] held_phase;
  logic [3:0]  held_tag;

  assign sample_phi = phi[sample_tone];
  assign sample_inc = inc[sample_tone];
  assign cycles_ahead = 4'd10 - {1'b0, sample_slot};
  assign projected_phase = sample_phi + sample_inc * 32'(cycles_ahead);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      held_phase <= projected_phase[31:16];
      held_tag <= {sample_slot, sample_bank};
    end
  end

  cordic #(
    .TAG_WIDTH(4)
  ) u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (held_valid),
    .in_phase  (held_phase),
    .in_tag    (held_tag),
    .out_valid (ref_valid),
    .out_tag   ({ref_slot, ref_bank}),
    .out_cos   (ref_cos),
    .out_sin   (ref_sin)
  );

endmodule
