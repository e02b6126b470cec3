// Frequency loop: sums the lane rotations of each tone slot over the channel
// slots and runs a PI step on the slot's NCO tone when the last channel slot
// has arrived. The step takes three edges, loop sum, shifted terms, then the
// integral and trim registers, and a step reads the integral that the step
// before it wrote, even on the same tone in the next cycle.
module frequency_loop #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rot_valid,
  input  logic [LANES*42-1:0] rot,
  input  logic [2:0]          rot_slot,
  input  logic [2:0]          rot_tone,
  input  logic                rot_first,
  input  logic                rot_last,
  input  logic [5:0]          kp,
  input  logic [5:0]          ki,
  output logic [255:0]        trim
);

  localparam int T = 2 * LANES;
  localparam int TONES = 8;
  localparam logic signed [32:0] MAX32 = 33'sh0_7FFF_FFFF;
  localparam logic signed [32:0] MIN32 = -33'sh0_8000_0000;

  function automatic logic signed [31:0] sat32(input logic signed [45:0] value);
    if (value[45:31] == {15{value[45]}}) begin
      return value[31:0];
    end
    return value[45] ? 32'sh8000_0000 : 32'sh7FFF_FFFF;
  endfunction

  // Lane sum of one cycle
  logic signed [45:0] lane_sum;

  always_comb begin
    lane_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_sum = lane_sum + 46'($signed(rot[42*l +: 42]));
    end
  end

  // Partial sums over the channel slots
  logic signed [45:0] partial [T];
  logic signed [45:0] partial_selected;
  logic signed [45:0] slot_sum;

  always_comb begin
    partial_selected = '0;
    for (int k = 0; k < T; k++) begin
      if (rot_slot == 3'(k)) begin
        partial_selected = partial[k];
      end
    end
  end

  assign slot_sum = (rot_first ? 46'sd0 : partial_selected) + lane_sum;

  always_ff @(posedge clk) begin
    for (int k = 0; k < T; k++) begin
      if (rot_valid && !rot_last && rot_slot == 3'(k)) begin
        partial[k] <= slot_sum;
      end
    end
  end

  // Loop sum, edge 34 + k
  logic               sum_valid;
  logic signed [45:0] loop_sum;
  logic [2:0]         sum_tone;
  logic [5:0]         sum_kp;
  logic [5:0]         sum_ki;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= rot_valid && rot_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rot_valid && rot_last) begin
      loop_sum <= slot_sum;
      sum_tone <= rot_tone;
      sum_kp <= kp;
      sum_ki <= ki;
    end
  end

  // Shifted terms, edge 35 + k
  logic               step_valid;
  logic [2:0]         step_tone;
  logic signed [31:0] proportional;
  logic signed [31:0] integral_step;
  logic signed [31:0] integral_operand;
  logic signed [31:0] integral [TONES];
  logic signed [31:0] integral_selected;
  logic signed [31:0] integral_next;
  logic               integral_forward;

  always_comb begin
    integral_selected = '0;
    for (int t = 0; t < TONES; t++) begin
      if (sum_tone == 3'(t)) begin
        integral_selected = integral[t];
      end
    end
  end

  // A step on the same tone as the step that finishes at this edge must see
  // its new integral, which is not yet in the integral register, so we take
  // it from the adder instead.
  assign integral_forward = step_valid && step_tone == sum_tone;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      step_tone <= sum_tone;
      proportional <= sat32(loop_sum >>> sum_kp);
      integral_step <= sat32(loop_sum >>> sum_ki);
      integral_operand <= integral_forward ? integral_next : integral_selected;
    end
  end

  // Integral and trim, edge 36 + k
  logic signed [32:0] integral_sum;
  logic signed [33:0] trim_sum;
  logic signed [31:0] trim_high;
  logic signed [31:0] trim_low;
  logic signed [31:0] trim_next;

  assign integral_sum = 33'(integral_operand) + 33'(integral_step);
  assign integral_next = sat32(46'(integral_sum));

  // We add all three terms at once and take the cases of a saturated integral
  // from separate adders, which keeps two carry chains out of one path.
  assign trim_sum = 34'(integral_sum) + 34'(proportional);
  assign trim_high = sat32(46'(33'(proportional) + MAX32));
  assign trim_low = sat32(46'(33'(proportional) + MIN32));

  always_comb begin
    if (integral_sum[32] == integral_sum[31]) begin
      trim_next = sat32(46'(trim_sum));
    end else if (integral_sum[32]) begin
      trim_next = trim_low;
    end else begin
      trim_next = trim_high;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TONES; t++) begin
        integral[t] <= '0;
        trim[32*t +: 32] <= '0;
      end
    end else if (step_valid) begin
      for (int t = 0; t < TONES; t++) begin
        if (step_tone == 3'(t)) begin
          integral[t] <= integral_next;
          trim[32*t +: 32] <= trim_next;
        end
      end
    end
  end

endmodule
