// One LMS lane: it serves C adjacent channels, one tone slot per cycle. Each
// slot reads its weight, multiplies it by the slot's reference and adds the
// product into the tone sum of its channel; after the channel's last slot the
// error is known and every slot of the channel computes its gradient,
// rotation and leaky weight update, which goes back to the word it was read
// from. Slot s is selected in cycle s and issues its read in cycle s + 1.
module lms_lane
  import alwar_scc_pkg::*;
#(
  parameter int LANES = 2,
  localparam int T = 2 * LANES,
  localparam int C = CHANNELS / LANES
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                sel_valid,
  input  logic [2:0]          sel_channel,
  input  logic [2:0]          sel_tone_slot,
  input  logic                sel_parity,
  input  logic [2:0]          sel_tone,

  input  logic [C*14-1:0]     sample_i,
  input  logic [C*14-1:0]     sample_q,
  input  logic [C*5-1:0]      sample_gain,

  input  frame_config_t [1:0] frame_config,
  input  logic [1:0]          frame_update,
  input  logic [1:0]          frame_cancel,
  input  logic [19:0]         product_ref,
  input  logic [19:0]         gradient_ref,

  output logic [C-1:0]        rd_en,
  output logic [7:0]          rd_addr,
  input  logic [C*32-1:0]     rd_data,
  output logic [C-1:0]        wr_en,
  output logic [7:0]          wr_addr,
  output logic [31:0]         wr_data,

  output logic                err_valid,
  output logic [2:0]          err_channel,
  output logic [15:0]         err_i,
  output logic [15:0]         err_q,

  output logic                rot_valid,
  output logic [41:0]         rot,
  output logic [2:0]          rot_slot,
  output logic [2:0]          rot_tone,
  output logic                rot_first,
  output logic                rot_last,
  output logic [5:0]          rot_kp,
  output logic [5:0]          rot_ki
);

  // Stage i of the slot pipeline holds slot s in cycle s + i
  localparam int READ_STAGE = 4;
  localparam int SUM_STAGE = 6;
  localparam int GRADIENT_STAGE = T + 6;
  localparam int ROUND_STAGE = T + 7;
  localparam int WRITE_STAGE = T + 8;

  typedef struct packed {
    logic [2:0] channel;
    logic [2:0] tone_slot;
    logic       parity;
    logic [7:0] address;
  } slot_token_t;

  typedef struct packed {
    logic       cancel;
    logic       update;
    logic       loop;
    logic [3:0] step;
    logic [3:0] leak;
  } lane_config_t;

  function automatic logic [15:0] sat16(input logic signed [31:0] value);
    if (value > 32'sd32767) begin
      return 16'h7fff;
    end else if (value < -32'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic [C-1:0] channel_select(input logic [2:0] channel);
    logic [C-1:0] select;
    for (int j = 0; j < C; j++) begin
      select[j] = channel == 3'(j);
    end
    return select;
  endfunction

  // We keep a local copy of the fields that steer the lane's adders, one cycle
  // behind the frame copies, so that no wire across the die sits in front of
  // those adders. The first use is in cycle 6 of a frame.
  lane_config_t lane_config [2];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      lane_config[p] <= '{
        cancel: frame_cancel[p],
        update: frame_update[p],
        loop:   frame_config[p].loop,
        step:   frame_config[p].step,
        leak:   frame_config[p].leak
      };
    end
  end

  // Slot pipeline
  logic [WRITE_STAGE:1] slot_valid;
  slot_token_t          token [1:WRITE_STAGE];
  logic [4:0]           sel_gain;

  always_comb begin
    sel_gain = '0;
    for (int j = 0; j < C; j++) begin
      if (sel_channel == 3'(j)) begin
        sel_gain = sample_gain[5*j +: 5];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= {slot_valid[WRITE_STAGE-1:1], sel_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (sel_valid) begin
      token[1] <= '{
        channel:   sel_channel,
        tone_slot: sel_tone_slot,
        parity:    sel_parity,
        address:   {sel_gain, sel_tone}
      };
    end
    for (int i = 2; i <= WRITE_STAGE; i++) begin
      token[i] <= token[i-1];
    end
  end

  // Weight read, issued in cycle s + 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= '0;
    end else begin
      rd_en <= sel_valid ? channel_select(sel_channel) : '0;
    end
  end

  assign rd_addr = token[1].address;

  // Channel samples, held by channel parity: the next channel's copy lands
  // before the tone sum of this one takes its sample
  logic [27:0] sample_hold [2];

  always_ff @(posedge clk) begin
    for (int j = 0; j < C; j++) begin
      if (sel_valid && sel_tone_slot == '0 && sel_channel == 3'(j)) begin
        sample_hold[j % 2] <= {sample_i[14*j +: 14], sample_q[14*j +: 14]};
      end
    end
  end

  // Lane input registers, edge s + 5
  logic [31:0] read_weight;
  logic [31:0] weight;
  logic [19:0] reference;

  always_comb begin
    read_weight = '0;
    for (int j = 0; j < C; j++) begin
      if (token[READ_STAGE].channel == 3'(j)) begin
        read_weight = rd_data[32*j +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    weight <= read_weight;
    reference <= product_ref;
  end

  // Product, edge s + 6
  logic signed [15:0] weight_i;
  logic signed [15:0] weight_q;
  logic signed [9:0]  ref_cos;
  logic signed [9:0]  ref_sin;
  logic signed [25:0] product_i;
  logic signed [25:0] product_q;

  assign weight_i = weight[31:16];
  assign weight_q = weight[15:0];
  assign ref_cos = reference[19:10];
  assign ref_sin = reference[9:0];

  always_ff @(posedge clk) begin
    product_i <= weight_i * ref_cos - weight_q * ref_sin;
    product_q <= weight_i * ref_sin + weight_q * ref_cos;
  end

  // Tone sum and error, edge s + 7. The sum starts from (x << 11) + 255 and
  // takes off each product, so that a plain shift of the last sum gives
  // (x << 2) - rnd(S, 9).
  slot_token_t        sum_token;
  logic               sum_first;
  logic               sum_last;
  logic               sum_cancel;
  logic [27:0]        sum_sample;
  logic signed [29:0] sum_start_i;
  logic signed [29:0] sum_start_q;
  logic signed [29:0] sum_base_i;
  logic signed [29:0] sum_base_q;
  logic signed [29:0] sum_next_i;
  logic signed [29:0] sum_next_q;
  logic signed [29:0] tone_sum_i;
  logic signed [29:0] tone_sum_q;
  logic signed [20:0] error_scaled_i;
  logic signed [20:0] error_scaled_q;

  assign sum_token = token[SUM_STAGE];
  assign sum_first = sum_token.tone_slot == '0;
  assign sum_last = sum_token.tone_slot == 3'(T - 1);
  assign sum_cancel = lane_config[sum_token.parity].cancel;
  assign sum_sample = sample_hold[sum_token.channel[0]];

  assign sum_start_i = {{5{sum_sample[27]}}, sum_sample[27:14], 11'd0} + 30'sd255;
  assign sum_start_q = {{5{sum_sample[13]}}, sum_sample[13:0], 11'd0} + 30'sd255;
  assign sum_base_i = sum_first ? sum_start_i : tone_sum_i;
  assign sum_base_q = sum_first ? sum_start_q : tone_sum_q;
  assign sum_next_i = sum_cancel ? sum_base_i - 30'(product_i) : sum_base_i;
  assign sum_next_q = sum_cancel ? sum_base_q - 30'(product_q) : sum_base_q;
  assign error_scaled_i = sum_next_i[29:9];
  assign error_scaled_q = sum_next_q[29:9];

  always_ff @(posedge clk) begin
    if (slot_valid[SUM_STAGE]) begin
      tone_sum_i <= sum_next_i;
      tone_sum_q <= sum_next_q;
      if (sum_last) begin
        err_i <= sat16(32'(error_scaled_i));
        err_q <= sat16(32'(error_scaled_q));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_channel <= '0;
    end else begin
      err_valid <= slot_valid[SUM_STAGE] && sum_last;
      if (slot_valid[SUM_STAGE] && sum_last) begin
        err_channel <= sum_token.channel;
      end
    end
  end

  // Weights carried down to the update
  logic [31:0] weight_delay [1:T+1];

  always_ff @(posedge clk) begin
    weight_delay[1] <= weight;
    for (int i = 2; i <= T + 1; i++) begin
      weight_delay[i] <= weight_delay[i-1];
    end
  end

  // Gradient and leakage, edge s + T + 7
  logic [19:0]        gradient_reference;
  slot_token_t        gradient_token;
  logic signed [15:0] error_i;
  logic signed [15:0] error_q;
  logic signed [9:0]  grad_cos;
  logic signed [9:0]  grad_sin;
  logic signed [15:0] held_weight_i;
  logic signed [15:0] held_weight_q;
  logic [3:0]         leak;
  logic signed [25:0] gradient_i;
  logic signed [25:0] gradient_q;
  logic signed [15:0] gradient_weight_i;
  logic signed [15:0] gradient_weight_q;
  logic signed [16:0] leaked_i;
  logic signed [16:0] leaked_q;

  always_ff @(posedge clk) begin
    gradient_reference <= gradient_ref;
  end

  assign gradient_token = token[GRADIENT_STAGE];
  assign error_i = err_i;
  assign error_q = err_q;
  assign grad_cos = gradient_reference[19:10];
  assign grad_sin = gradient_reference[9:0];
  assign held_weight_i = weight_delay[T+1][31:16];
  assign held_weight_q = weight_delay[T+1][15:0];
  assign leak = lane_config[gradient_token.parity].leak;

  always_ff @(posedge clk) begin
    gradient_i <= error_i * grad_cos + error_q * grad_sin;
    gradient_q <= error_q * grad_cos - error_i * grad_sin;
    gradient_weight_i <= held_weight_i;
    gradient_weight_q <= held_weight_q;
    if (leak == '0) begin
      leaked_i <= 17'(held_weight_i);
      leaked_q <= 17'(held_weight_q);
    end else begin
      leaked_i <= 17'(held_weight_i) - 17'(held_weight_i >>> leak);
      leaked_q <= 17'(held_weight_q) - 17'(held_weight_q >>> leak);
    end
  end

  // Rounded step and rotation halves, edge s + T + 8. We take the rotation
  // as Im(g * conj(w)), which equals Im(e * conj(y)) exactly and saves
  // carrying y down the lane. The 26 x 16 products are split at bit 13 of g,
  // and the halves are added in the next cycle.
  logic [3:0]         step;
  logic [4:0]         round_shift;
  logic signed [25:0] gradient_shifted_i;
  logic signed [25:0] gradient_shifted_q;
  logic signed [18:0] gradient_half_i;
  logic signed [18:0] gradient_half_q;
  logic signed [17:0] rounded_i;
  logic signed [17:0] rounded_q;
  logic signed [28:0] rotation_high;
  logic signed [29:0] rotation_low;
  logic signed [16:0] leaked_held_i;
  logic signed [16:0] leaked_held_q;

  assign step = lane_config[token[ROUND_STAGE].parity].step;
  assign round_shift = 5'd8 + 5'(step);
  assign gradient_shifted_i = gradient_i >>> round_shift;
  assign gradient_shifted_q = gradient_q >>> round_shift;
  assign gradient_half_i = gradient_shifted_i[18:0] + 19'sd1;
  assign gradient_half_q = gradient_shifted_q[18:0] + 19'sd1;

  always_ff @(posedge clk) begin
    rounded_i <= gradient_half_i[18:1];
    rounded_q <= gradient_half_q[18:1];
    rotation_high <= $signed(gradient_q[25:13]) * gradient_weight_i
                     - $signed(gradient_i[25:13]) * gradient_weight_q;
    rotation_low <= $signed({1'b0, gradient_q[12:0]}) * gradient_weight_i
                    - $signed({1'b0, gradient_i[12:0]}) * gradient_weight_q;
    leaked_held_i <= leaked_i;
    leaked_held_q <= leaked_q;
  end

  // Write-back and rotation at the lane output, edge s + T + 9
  slot_token_t        write_token;
  logic               write_update;
  logic signed [18:0] updated_i;
  logic signed [18:0] updated_q;
  logic               rot_parity;

  assign write_token = token[WRITE_STAGE];
  assign write_update = slot_valid[WRITE_STAGE] && lane_config[write_token.parity].update;
  assign updated_i = 19'(leaked_held_i) + 19'(rounded_i);
  assign updated_q = 19'(leaked_held_q) + 19'(rounded_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= '0;
      rot_valid <= 1'b0;
    end else begin
      wr_en <= write_update ? channel_select(write_token.channel) : '0;
      rot_valid <= write_update && lane_config[write_token.parity].loop;
    end
  end

  always_ff @(posedge clk) begin
    if (write_update) begin
      wr_addr <= write_token.address;
      wr_data <= {sat16(32'(updated_i)), sat16(32'(updated_q))};
      rot <= (42'(rotation_high) <<< 13) + 42'(rotation_low);
      rot_slot <= write_token.tone_slot;
      rot_tone <= write_token.address[2:0];
      rot_first <= write_token.channel == '0;
      rot_last <= write_token.channel == 3'(C - 1);
      rot_parity <= write_token.parity;
    end
  end

  assign rot_kp = frame_config[rot_parity].kp;
  assign rot_ki = frame_config[rot_parity].ki;

endmodule
