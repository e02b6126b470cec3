// Two banks of references and frame configurations. At each period start the
// write bank takes the frame configuration, and the NCO bank fills in the
// references of the write bank slot by slot. A captured frame keeps a copy of
// its read bank's configuration, two copies by frame parity, and the lanes
// get each slot's tone and reference from here: once for the product and once
// more for the gradient.
module reference_buffer
  import alwar_scc_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,

  input  frame_config_t       config_in,
  input  logic                period_start,
  input  logic                load_bank,
  output frame_config_t [1:0] bank_config,

  input  logic                capture,
  input  logic                capture_bank,
  input  logic                capture_parity,
  output frame_config_t [1:0] frame_config,

  input  logic                ref_valid,
  input  logic [2:0]          ref_slot,
  input  logic                ref_bank,
  input  logic [9:0]          ref_cos,
  input  logic [9:0]          ref_sin,

  input  logic [2:0]          sel_tone_slot,
  input  logic                sel_parity,
  output logic [2:0]          sel_tone,
  output logic [19:0]         product_ref,
  output logic [19:0]         gradient_ref
);

  localparam int T = 2 * LANES;
  localparam int PRODUCT_DELAY = 3;
  localparam int GRADIENT_DELAY = T + 4;

  typedef struct packed {
    logic [2:0] tone_slot;
    logic       bank;
  } ref_select_t;

  logic [19:0] bank_ref [2][T];
  logic [1:0]  frame_bank;

  // Bank configuration and frame copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_config <= '0;
      frame_config <= '0;
      frame_bank <= '0;
    end else begin
      if (period_start) begin
        bank_config[load_bank] <= config_in;
      end
      if (capture) begin
        frame_config[capture_parity] <= bank_config[capture_bank];
        frame_bank[capture_parity] <= capture_bank;
      end
    end
  end

  // References from the NCO bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        for (int k = 0; k < T; k++) begin
          bank_ref[b][k] <= '0;
        end
      end
    end else if (ref_valid) begin
      for (int k = 0; k < T; k++) begin
        if (ref_slot == 3'(k)) begin
          bank_ref[ref_bank][k] <= {ref_cos, ref_sin};
        end
      end
    end
  end

  // Tone of the selected slot
  assign sel_tone = slot_tone(frame_config[sel_parity].tone_map, sel_tone_slot);

  // Slot select delay line, stage i valid in cycle s + i
  ref_select_t select_delay [1:GRADIENT_DELAY];

  always_ff @(posedge clk) begin
    select_delay[1] <= '{tone_slot: sel_tone_slot, bank: frame_bank[sel_parity]};
    for (int i = 2; i <= GRADIENT_DELAY; i++) begin
      select_delay[i] <= select_delay[i-1];
    end
  end

  // Reference registers, loaded at edge s + 4 and s + T + 5
  function automatic logic [19:0] bank_slot_ref(input ref_select_t select);
    logic [19:0] value;
    value = '0;
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < T; k++) begin
        if (select.bank == 1'(b) && select.tone_slot == 3'(k)) begin
          value = bank_ref[b][k];
        end
      end
    end
    return value;
  endfunction

  always_ff @(posedge clk) begin
    product_ref <= bank_slot_ref(select_delay[PRODUCT_DELAY]);
    gradient_ref <= bank_slot_ref(select_delay[GRADIENT_DELAY]);
  end

endmodule
