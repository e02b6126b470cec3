// Pipelined CORDIC that turns the top 16 bits of an NCO phase into a cosine
// and sine of amplitude 511. We fold the phase into a quadrant and an angle of
// -45 to +45 degrees, rotate the start vector (9930, 0) in twelve iterations,
// two per stage, round the result and rotate it back into its quadrant. A
// sample taken in cycle c leaves the output register in cycle c + 7.
module cordic #(
  parameter int TAG_WIDTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [15:0]          in_phase,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [9:0]           out_cos,
  output logic [9:0]           out_sin
);

  localparam int STAGES = 7;
  localparam logic signed [15:0] X_START = 16'sd9930;

  typedef struct packed {
    logic [15:0] x;
    logic [15:0] y;
    logic [15:0] z;
  } vector_t;

  function automatic logic signed [15:0] atan_step(input int i);
    case (i)
      0:       return 16'sd8192;
      1:       return 16'sd4836;
      2:       return 16'sd2555;
      3:       return 16'sd1297;
      4:       return 16'sd651;
      5:       return 16'sd326;
      6:       return 16'sd163;
      7:       return 16'sd81;
      8:       return 16'sd41;
      9:       return 16'sd20;
      10:      return 16'sd10;
      default: return 16'sd5;
    endcase
  endfunction

  function automatic logic signed [15:0] next_angle(input logic signed [15:0] z, input int i);
    if (z[15]) begin
      return z + atan_step(i);
    end
    return z - atan_step(i);
  endfunction

  function automatic vector_t turn(input vector_t v, input int i, input logic negative);
    logic signed [15:0] x;
    logic signed [15:0] y;
    vector_t result;
    x = v.x;
    y = v.y;
    if (negative) begin
      result.x = x + (y >>> i);
      result.y = y - (x >>> i);
    end else begin
      result.x = x - (y >>> i);
      result.y = y + (x >>> i);
    end
    result.z = v.z;
    return result;
  endfunction

  function automatic vector_t rotate(input vector_t v, input int i);
    vector_t result;
    result = turn(v, i, v.z[15]);
    result.z = next_angle(v.z, i);
    return result;
  endfunction

  // Iteration 1 always turns against iteration 0, because the folded angle
  // lies in -45 to +45 degrees. Directions holds iteration 0 and 2 to 5.
  function automatic vector_t start_vector(input logic [4:0] directions);
    vector_t v;
    v = '{x: X_START, y: 16'sd0, z: 16'sd0};
    v = turn(v, 0, directions[0]);
    v = turn(v, 1, !directions[0]);
    for (int i = 2; i < 6; i++) begin
      v = turn(v, i, directions[i-1]);
    end
    return v;
  endfunction

  // Phase folding and iterations 0 and 1
  logic [15:0]        folded;
  logic signed [15:0] angle_start;
  logic signed [15:0] angle_after_0;
  logic [13:0]        angle_after_1;

  assign folded = in_phase + 16'd8192;
  assign angle_start = $signed({2'b00, folded[13:0]}) - 16'sd8192;
  assign angle_after_0 = next_angle(angle_start, 0);
  assign angle_after_1 = 14'(next_angle(angle_after_0, 1));

  // Pipeline registers
  //
  // For every phase x stays between 8192 and 16383 from iteration 0 on, |y|
  // below 16384 and |z| below 2**(14-i) after iteration i, so we keep only
  // the bits that can change: the low 13 of x, 15 of y and a shrinking z.
  // Stages 1 to 3 keep the directions instead of x and y, since x and y
  // after iteration 5 follow from them.
  logic [1:0]           quadrant [1:STAGES-1];
  logic [TAG_WIDTH-1:0] tag [1:STAGES-1];
  logic                 valid [1:STAGES-1];
  logic [0:0]           stage1_directions;
  logic [2:0]           stage2_directions;
  logic [4:0]           stage3_directions;
  logic [13:0]          stage1_angle;
  logic [11:0]          stage2_angle;
  logic [9:0]           stage3_angle;
  logic [7:0]           stage4_angle;
  logic [5:0]           stage5_angle;
  logic [12:0]          stage4_x;
  logic [12:0]          stage5_x;
  logic [12:0]          stage6_x;
  logic [14:0]          stage4_y;
  logic [14:0]          stage5_y;
  logic [14:0]          stage6_y;

  // Iterations 2 to 5, angle only
  logic signed [15:0] angle_after_2;
  logic [11:0]        angle_after_3;
  logic signed [15:0] angle_after_4;
  logic [9:0]         angle_after_5;

  assign angle_after_2 = next_angle(16'($signed(stage1_angle)), 2);
  assign angle_after_3 = 12'(next_angle(angle_after_2, 3));
  assign angle_after_4 = next_angle(16'($signed(stage2_angle)), 4);
  assign angle_after_5 = 10'(next_angle(angle_after_4, 5));

  // Iterations 6 to 11
  vector_t stage4_input;
  vector_t stage5_input;
  vector_t stage6_input;
  vector_t after_7;
  vector_t after_9;
  logic [12:0] x_after_11;
  logic [14:0] y_after_11;

  always_comb begin
    stage4_input = start_vector(stage3_directions);
    stage4_input.z = 16'($signed(stage3_angle));
    after_7 = rotate(rotate(stage4_input, 6), 7);
  end

  assign stage5_input = '{x: {3'b001, stage4_x}, y: 16'($signed(stage4_y)), z: 16'($signed(stage4_angle))};
  assign after_9 = rotate(rotate(stage5_input, 8), 9);

  assign stage6_input = '{x: {3'b001, stage5_x}, y: 16'($signed(stage5_y)), z: 16'($signed(stage5_angle))};

  always_comb begin
    vector_t v;
    v = rotate(stage6_input, 10);
    v = turn(v, 11, v.z[15]);
    x_after_11 = v.x[12:0];
    y_after_11 = v.y[14:0];
  end

  // Data pipeline
  always_ff @(posedge clk) begin
    if (in_valid) begin
      quadrant[1] <= folded[15:14];
      tag[1] <= in_tag;
      stage1_directions <= angle_start[15];
      stage1_angle <= angle_after_1;
    end

    for (int s = 2; s < STAGES; s++) begin
      quadrant[s] <= quadrant[s-1];
      tag[s] <= tag[s-1];
    end

    stage2_directions <= {angle_after_2[15], stage1_angle[13], stage1_directions};
    stage2_angle <= angle_after_3;
    stage3_directions <= {angle_after_4[15], stage2_angle[11], stage2_directions};
    stage3_angle <= angle_after_5;
    stage4_x <= after_7.x[12:0];
    stage4_y <= after_7.y[14:0];
    stage4_angle <= after_7.z[7:0];
    stage5_x <= after_9.x[12:0];
    stage5_y <= after_9.y[14:0];
    stage5_angle <= after_9.z[5:0];
    stage6_x <= x_after_11;
    stage6_y <= y_after_11;
  end

  // Valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s < STAGES; s++) begin
        valid[s] <= 1'b0;
      end
    end else begin
      valid[1] <= in_valid;
      for (int s = 2; s < STAGES; s++) begin
        valid[s] <= valid[s-1];
      end
    end
  end

  // Rounding and quadrant rotation
  logic signed [9:0] cos_folded;
  logic signed [9:0] sin_folded;

  // The clamp to +-511 is left out: x stays at or below 16357 and |y| below
  // 11800 for every phase, so both rounded values already lie in -511 to 511.
  assign cos_folded = 10'(({3'b001, stage6_x} + 16'd16) >> 5);
  assign sin_folded = 10'(($signed(stage6_y) + 15'sd16) >>> 5);

  always_ff @(posedge clk) begin
    case (quadrant[STAGES-1])
      2'd0: begin
        out_cos <= cos_folded;
        out_sin <= sin_folded;
      end
      2'd1: begin
        out_cos <= -sin_folded;
        out_sin <= cos_folded;
      end
      2'd2: begin
        out_cos <= -cos_folded;
        out_sin <= -sin_folded;
      end
      default: begin
        out_cos <= sin_folded;
        out_sin <= -cos_folded;
      end
    endcase
    out_tag <= tag[STAGES-1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid[STAGES-1];
    end
  end

endmodule
