`timescale 1ns/1ps

// Top-level bench of alwar_scc: vector replay and directed ring, TAP, BIST and reset tests
module alwar_scc_tb;

  localparam int LANES = 2;
  localparam int TONE_SLOTS = 2 * LANES;
  localparam int CHANNELS = 12;
  localparam int IMAGE_BITS = 297;
  localparam int FRAME_CYCLES = 24;
  localparam int LATENCY = 31;
  localparam int CLEAR_CYCLES = 260;
  localparam int RST_CYCLES = 8;
  localparam int MARCH_CYCLES = 10 * 256;
  localparam int BIST_LIMIT_CYCLES = 2900;
  localparam int MBIST_BITS = 15;
  localparam logic [14:0] MBIST_PASS = 15'b000_0000_0000_0010;
  localparam int MAX_REPORTED = 40;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A5C_0001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  typedef logic [IMAGE_BITS-1:0] image_t;

  typedef struct packed {
    logic [59:0]  gain;
    logic [167:0] i;
    logic [167:0] q;
  } frame_t;

  typedef struct packed {
    logic [191:0] i;
    logic [191:0] q;
  } result_t;

  typedef struct packed {
    logic shift;
    logic update;
    logic data;
  } ring_action_t;

  typedef struct packed {
    longint first;
    longint last;
  } window_t;

  typedef struct packed {
    longint first;
    longint last;
    image_t image;
  } config_record_t;

  typedef struct packed {
    longint first;
    longint last;
    longint cycles;
  } ring_reset_record_t;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic [167:0] in_i;
  logic [167:0] in_q;
  logic [59:0]  in_gain;
  logic         out_valid;
  logic [191:0] out_i;
  logic [191:0] out_q;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in;
  logic         ring_shift;
  logic         ring_update;
  logic         ring_out;
  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         tdo_en;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  alwar_scc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_i        (in_i),
    .in_q        (in_q),
    .in_gain     (in_gain),
    .out_valid   (out_valid),
    .out_i       (out_i),
    .out_q       (out_q),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_out),
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run settings and time base
  string  test_name;
  string  vector_path;
  real    period_ns;
  real    ring_period_ns;
  real    tck_period_ns;
  real    clk_origin_ns;
  real    ring_origin_ns;
  real    tck_origin_ns;
  int     ring_reset_cycles;
  bit     clocks_running;
  longint watchdog_edge;

  longint edge_now;
  longint sampled_edge;
  longint ring_edge_now;
  real    tck_rise_ns;
  real    tck_fall_ns;
  event   cycle_checked;

  int     failures;
  longint unsigned random_state;

  // Stimulus plans and observations
  frame_t       frames[longint];
  result_t      outputs[longint];
  ring_action_t ring_plan[longint];
  logic         ring_out_seen[longint];
  window_t      reset_windows[$];
  window_t      ring_reset_windows[$];
  window_t      quiet_windows[$];
  longint       monitor_from;
  result_t      held_value;
  bit           reset_seen;

  // Vector file contents
  bit                 replaying;
  result_t            expected[longint];
  config_record_t     config_records[$];
  ring_reset_record_t ring_reset_records[$];
  int                 file_lanes;
  longint             file_period_ps;
  longint             check_first;
  longint             check_last;
  longint             end_edge;
  bit                 end_given;
  logic [31:0]        spur_increment[TONE_SLOTS];
  bit                 spur_given[TONE_SLOTS];
  longint             window_first;
  longint             window_last;
  bit                 window_given;
  longint             file_figures[string];
  string              words[$];

  // TAP observation
  tap_state_t tap_model;
  bit         tap_ready;
  real        tap_capture_ns;
  real        tap_update_ns;

  // Results of passes compared against a reference pass
  result_t reference_results[$];
  bit      reference_present[$];

  // Failure reporting
  function automatic void fail(string message);
    failures++;
    if (failures <= MAX_REPORTED)
      $display("FAIL %s: %s", test_name, message);
    else if (failures == MAX_REPORTED + 1)
      $display("FAIL %s: further failures are counted but not shown", test_name);
  endfunction

  task automatic finish_bench();
    $display("test %s ended after clk edge %0d", test_name, edge_now);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed in test %s", failures, test_name);
      $display("BENCH FAIL");
      $error("test %s: %0d checks failed", test_name, failures);
    end
    $finish;
  endtask

  // Pseudo-random numbers, independent of the simulator's generator
  function automatic longint unsigned scramble(longint unsigned value);
    longint unsigned z;
    z = value;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic longint unsigned next_random();
    random_state += 64'h9E37_79B9_7F4A_7C15;
    return scramble(random_state);
  endfunction

  function automatic image_t random_image();
    logic [319:0] wide;
    for (int n = 0; n < 5; n++)
      wide[64*n +: 64] = next_random();
    return wide[IMAGE_BITS-1:0];
  endfunction

  // Frames and pass-through results
  function automatic frame_t make_frame(int unsigned stream, int unsigned index);
    frame_t frame;
    longint unsigned seed;
    longint unsigned value;
    seed = scramble({stream, index} + 64'h5151);
    for (int c = 0; c < CHANNELS; c++) begin
      value = scramble(seed + 64'(c));
      frame.i[14*c +: 14] = value[13:0];
      frame.q[14*c +: 14] = value[27:14];
      frame.gain[5*c +: 5] = 5'((stream + 7 * c) % 32);
    end
    return frame;
  endfunction

  function automatic result_t passthrough(frame_t frame);
    result_t result;
    for (int c = 0; c < CHANNELS; c++) begin
      result.i[16*c +: 16] = {frame.i[14*c +: 14], 2'b00};
      result.q[16*c +: 16] = {frame.q[14*c +: 14], 2'b00};
    end
    return result;
  endfunction

  function automatic string describe_difference(result_t want, result_t got);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (shown < 2 && (got.i[16*c +: 16] !== want.i[16*c +: 16] || got.q[16*c +: 16] !== want.q[16*c +: 16])) begin
        text = {text, $sformatf(" channel %0d expected i %h q %h got i %h q %h;", c,
                                want.i[16*c +: 16], want.q[16*c +: 16], got.i[16*c +: 16], got.q[16*c +: 16])};
        shown++;
      end
    end
    return text;
  endfunction

  // Configuration images
  function automatic image_t make_image(bit cancel, bit adapt, bit loop, logic [3:0] step, logic [3:0] leak,
                                        logic [5:0] kp, logic [5:0] ki, logic [17:0] map, logic [255:0] base);
    return {base, map, ki, kp, leak, step, loop, adapt, cancel};
  endfunction

  // Active image: cancels and adapts with the loop on, slots 0 to 3 on tones 0 to 3
  function automatic image_t image_active();
    return make_image(1'b1, 1'b1, 1'b1, 4'd3, 4'd5, 6'd17, 6'd18,
                      {3'd0, 3'd0, 3'd3, 3'd2, 3'd1, 3'd0},
                      {32'h2718_2818, 32'h1414_2135, 32'h1732_0508, 32'h2236_0679,
                       32'h0B3A_C000, 32'h1F05_4000, 32'h095C_8000, 32'h0520_4000});
  endfunction

  // Other image: differs from the active one in every bit that reaches the outputs within a pass. The
  // mode bits and the four fields are inverted, the map moves every used slot to tones 4 to 7, and the
  // base of tones 0 to 3 is inverted above bit 13. The low base bits and tones 4 to 7 are left equal
  // because a short pass cannot observe them under the active map.
  function automatic image_t image_other();
    image_t active;
    image_t other;
    active = image_active();
    other = active;
    other[2:0] = ~active[2:0];
    other[22:3] = ~active[22:3];
    for (int k = 0; k < TONE_SLOTS; k++)
      other[23 + 3*k + 2] = ~active[23 + 3*k + 2];
    for (int t = 0; t < 4; t++)
      other[41 + 32*t +: 32] = active[41 + 32*t +: 32] ^ 32'hFFFF_C000;
    return other;
  endfunction

  // Time base: ring_clk runs at the multiple of half a clk period and tck at the multiple of an eighth
  // nearest to 40 and 50 ns (5.5 and 6.875 periods at 137.5 MHz). Their edges then sit at fixed odd
  // multiples of an eighth or a thirty-second of the clk period and never meet a clk edge.
  function automatic real clk_edge_ns(longint e);
    return clk_origin_ns + real'(e) * period_ns;
  endfunction

  function automatic real ring_edge_ns(longint k);
    return ring_origin_ns + real'(k) * ring_period_ns;
  endfunction

  function automatic longint clk_edge_after(real t);
    longint e;
    e = longint'($floor((t - clk_origin_ns) / period_ns));
    if (e < 0)
      e = 0;
    while (e > 0 && clk_edge_ns(e - 1) > t)
      e--;
    while (clk_edge_ns(e) <= t)
      e++;
    return e;
  endfunction

  function automatic longint ring_edge_after(real t);
    longint k;
    k = longint'($floor((t - ring_origin_ns) / ring_period_ns));
    if (k < 0)
      k = 0;
    while (k > 0 && ring_edge_ns(k - 1) > t)
      k--;
    while (ring_edge_ns(k) <= t)
      k++;
    return k;
  endfunction

  function automatic longint update_first_edge(longint k);
    return clk_edge_after(ring_edge_ns(k));
  endfunction

  function automatic longint even_from(longint k);
    return k + (k % 2);
  endfunction

  task automatic wait_until_ns(real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  task automatic set_timing();
    ring_period_ns = real'($rtoi(80.0 / period_ns + 0.5)) / 2.0 * period_ns;
    tck_period_ns = real'($rtoi(400.0 / period_ns + 0.5)) / 8.0 * period_ns;
    ring_reset_cycles = $rtoi($ceil(4.0 * ring_period_ns / period_ns - 0.001));
    clk_origin_ns = 2.0 * period_ns;
    ring_origin_ns = clk_origin_ns + 3.125 * period_ns;
    tck_origin_ns = clk_origin_ns + 2.03125 * period_ns;
  endtask

  function automatic bit in_windows(const ref window_t list[$], input longint e);
    foreach (list[n])
      if (e >= list[n].first && e < list[n].last)
        return 1'b1;
    return 1'b0;
  endfunction

  // clk, with the frame pins driven and the outputs checked on the falling edge
  initial begin : clock_main
    clk = 1'b0;
    wait (clocks_running);
    for (longint e = 0; ; e++) begin
      wait_until_ns(clk_edge_ns(e) - period_ns / 2.0);
      clk = 1'b0;
      if (e > 0)
        check_cycle(e - 1);
      drive_cycle(e);
      wait_until_ns(clk_edge_ns(e));
      edge_now = e;
      clk = 1'b1;
    end
  end

  task automatic drive_cycle(longint e);
    logic [191:0] noise_i;
    logic [191:0] noise_q;
    logic [63:0]  noise_gain;
    logic [63:0]  noise_scan;
    rst_n = !in_windows(reset_windows, e);
    ring_rst_n = !in_windows(ring_reset_windows, e);
    if (frames.exists(e)) begin
      in_valid = 1'b1;
      in_gain = frames[e].gain;
      in_i = frames[e].i;
      in_q = frames[e].q;
    end else begin
      noise_i = {next_random(), next_random(), next_random()};
      noise_q = {next_random(), next_random(), next_random()};
      noise_gain = next_random();
      in_valid = 1'b0;
      in_gain = noise_gain[59:0];
      in_i = noise_i[167:0];
      in_q = noise_q[167:0];
    end
    noise_scan = next_random();
    scan_in = noise_scan[8:0];
  endtask

  task automatic check_cycle(longint e);
    result_t now_value;
    bit in_reset;
    now_value = {out_i, out_q};
    in_reset = in_windows(reset_windows, e);
    if (in_reset)
      reset_seen = 1'b1;
    if (e >= monitor_from) begin
      if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
        fail($sformatf("edge %0d: out_valid is %b", e, out_valid));
      end else if (out_valid) begin
        outputs[e] = now_value;
        if (!frames.exists(e - LATENCY))
          fail($sformatf("edge %0d: out_valid high but no frame was offered at edge %0d", e, e - LATENCY));
      end else if (now_value !== held_value && !(reset_seen && now_value === '0)) begin
        fail($sformatf("edge %0d: out_i/out_q changed while out_valid was low:%s", e,
                       describe_difference(held_value, now_value)));
      end
      if (in_reset && (out_valid !== 1'b0 || now_value !== '0))
        fail($sformatf("edge %0d: rst_n is low but out_valid is %b and the outputs are not zero", e, out_valid));
      foreach (quiet_windows[n])
        if (e >= quiet_windows[n].first && e < quiet_windows[n].last && (out_valid !== 1'b0 || now_value !== '0))
          fail($sformatf("edge %0d: out_valid %b or nonzero outputs after rst_n, before the first new frame", e, out_valid));
      if (replaying)
        check_replay_cycle(e, now_value);
    end
    if (!in_reset && out_valid === 1'b1)
      reset_seen = 1'b0;
    held_value = now_value;
    sampled_edge = e;
    -> cycle_checked;
  endtask

  task automatic check_replay_cycle(longint e, result_t now_value);
    if (e < check_first || e > check_last)
      return;
    if (expected.exists(e)) begin
      if (out_valid !== 1'b1)
        fail($sformatf("edge %0d: out_valid expected 1 got %b", e, out_valid));
      else if (now_value !== expected[e])
        fail($sformatf("edge %0d: output differs from the vector file:%s", e, describe_difference(expected[e], now_value)));
    end else if (out_valid !== 1'b0) begin
      fail($sformatf("edge %0d: out_valid expected 0 got %b", e, out_valid));
    end
  endtask

  task automatic wait_edge(longint e);
    while (sampled_edge < e)
      @(cycle_checked);
  endtask

  // ring_clk, with the ring pins driven and ring_out recorded on the falling edge
  initial begin : ring_main
    logic [63:0] noise;
    ring_clk = 1'b0;
    wait (clocks_running);
    for (longint k = 0; ; k++) begin
      wait_until_ns(ring_edge_ns(k) - ring_period_ns / 2.0);
      ring_clk = 1'b0;
      ring_out_seen[k] = ring_out;
      if (ring_plan.exists(k)) begin
        ring_shift = ring_plan[k].shift;
        ring_update = ring_plan[k].update;
        ring_in = ring_plan[k].data;
      end else begin
        noise = next_random();
        ring_shift = 1'b0;
        ring_update = 1'b0;
        ring_in = noise[0];
      end
      wait_until_ns(ring_edge_ns(k));
      ring_edge_now = k;
      ring_clk = 1'b1;
    end
  end

  task automatic wait_ring_edge(longint k);
    while (ring_edge_now < k)
      @(posedge ring_clk);
  endtask

  function automatic void plan_image(longint k, image_t image);
    if (k <= ring_edge_now + 1)
      fail($sformatf("bench planned a ring shift at ring edge %0d, already past", k));
    for (int n = 0; n < IMAGE_BITS; n++)
      ring_plan[k + n] = '{shift: 1'b1, update: 1'b0, data: image[n]};
  endfunction

  function automatic void plan_update(longint k);
    if (k <= ring_edge_now + 1)
      fail($sformatf("bench planned a ring update at ring edge %0d, already past", k));
    ring_plan[k] = '{shift: 1'b0, update: 1'b1, data: 1'b0};
  endfunction

  function automatic void check_ring_out(longint k, image_t image, string what);
    int wrong;
    int first_wrong;
    wrong = 0;
    first_wrong = -1;
    for (int n = 0; n < IMAGE_BITS; n++)
      if (ring_out_seen[k + n] !== image[n]) begin
        if (first_wrong < 0)
          first_wrong = n;
        wrong++;
      end
    if (wrong > 0)
      fail($sformatf("%s: ring_out differs in %0d of 297 bits, first at bit %0d (ring edge %0d) expected %b got %b",
                     what, wrong, first_wrong, k + first_wrong, image[first_wrong], ring_out_seen[k + first_wrong]));
  endfunction

  // tck and the TAP model
  initial begin : tck_main
    tck = 1'b0;
    wait (clocks_running);
    for (longint m = 0; ; m++) begin
      wait_until_ns(tck_origin_ns + real'(m) * tck_period_ns);
      tck_rise_ns = $realtime;
      tck = 1'b1;
      wait_until_ns(tck_origin_ns + (real'(m) + 0.5) * tck_period_ns);
      tck_fall_ns = $realtime;
      tck = 1'b0;
    end
  end

  initial begin : tap_start
    tap_ready = 1'b0;
    wait (clocks_running);
    @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    tap_ready = 1'b1;
  end

  function automatic tap_state_t tap_next(tap_state_t state, logic mode);
    case (state)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n)
    if (!trst_n)
      tap_model <= TEST_LOGIC_RESET;
    else
      tap_model <= tap_next(tap_model, tms);

  // tdo_en follows the shift states from falling edge to falling edge
  always @(negedge tck) begin
    #(tck_period_ns / 4.0);
    if (tap_ready && tdo_en !== (tap_model == SHIFT_DR || tap_model == SHIFT_IR))
      fail($sformatf("at %0.3f ns: tdo_en is %b in TAP state %s", $realtime, tdo_en, tap_model.name()));
  end

  // tdo and tdo_en move only on falling tck edges, or while trst_n holds the TAP
  always @(tdo or tdo_en)
    if (tap_ready && trst_n === 1'b1 && $realtime != tck_fall_ns)
      fail($sformatf("at %0.3f ns: tdo or tdo_en changed away from a falling tck edge", $realtime));

  // TAP access, one tck period per call
  task automatic tap_cycle(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic tap_idle();
    logic sampled;
    tap_cycle(1'b0, 1'b0, sampled);
  endtask

  task automatic tap_ir_scan(input logic [3:0] code, input string what);
    logic sampled;
    logic [3:0] captured;
    tap_cycle(1'b1, 1'b0, sampled);
    tap_cycle(1'b1, 1'b0, sampled);
    tap_cycle(1'b0, 1'b0, sampled);
    tap_cycle(1'b0, 1'b0, sampled);
    for (int n = 0; n < 4; n++) begin
      tap_cycle(n == 3, code[n], sampled);
      captured[n] = sampled;
    end
    tap_cycle(1'b1, 1'b0, sampled);
    tap_cycle(1'b0, 1'b0, sampled);
    if (captured !== IR_CAPTURE)
      fail($sformatf("%s: instruction register captured %b, expected %b", what, captured, IR_CAPTURE));
  endtask

  // From Run-Test/Idle or Update-DR through Capture-DR, a shift of length bits (with an optional pause after
  // pause_at bits) and Update-DR back to Run-Test/Idle, or held in Update-DR for a scan that follows at once
  task automatic tap_dr_scan(input int length, input logic [63:0] data_in, output logic [63:0] data_out,
                             input int pause_at = 0, input bit stay = 1'b0);
    logic sampled;
    data_out = '0;
    tap_cycle(1'b1, 1'b0, sampled);
    tap_cycle(1'b0, 1'b0, sampled);
    tap_cycle(1'b0, 1'b0, sampled);
    tap_capture_ns = tck_rise_ns;
    for (int n = 0; n < length; n++) begin
      tap_cycle(n == length - 1 || n == pause_at - 1, data_in[n], sampled);
      data_out[n] = sampled;
      if (n == pause_at - 1 && n != length - 1) begin
        tap_cycle(1'b0, 1'b0, sampled);
        tap_cycle(1'b0, 1'b0, sampled);
        tap_cycle(1'b1, 1'b0, sampled);
        tap_cycle(1'b0, 1'b0, sampled);
      end
    end
    tap_cycle(1'b1, 1'b0, sampled);
    tap_update_ns = tck_rise_ns;
    if (!stay)
      tap_cycle(1'b0, 1'b0, sampled);
  endtask

  task automatic tap_check_idcode(input string what);
    logic [63:0] data_out;
    tap_dr_scan(32, {next_random()}, data_out);
    if (data_out[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE read %h, expected %h", what, data_out[31:0], IDCODE_VALUE));
  endtask

  task automatic tap_trst_pulse();
    @(negedge tck);
    trst_n = 1'b0;
    tms = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
  endtask

  task automatic tap_check_bypass(input string what);
    logic [63:0] data_in;
    logic [63:0] data_out;
    data_in = next_random();
    tap_dr_scan(40, data_in, data_out);
    if (data_out[0] !== 1'b0 || data_out[39:1] !== data_in[38:0])
      fail($sformatf("%s: bypass shifted in %h and out %h, expected a one-bit delay after a captured 0",
                     what, data_in[39:0], data_out[39:0]));
  endtask

  // Capture-DR straight to Update-DR without a shift, optionally through Pause-DR
  task automatic tap_dr_bare(input bit pause);
    logic sampled;
    tap_cycle(1'b1, 1'b0, sampled);
    tap_cycle(1'b0, 1'b0, sampled);
    tap_cycle(1'b1, 1'b0, sampled);
    if (pause) begin
      tap_cycle(1'b0, 1'b0, sampled);
      tap_cycle(1'b1, 1'b0, sampled);
    end
    tap_cycle(1'b1, 1'b0, sampled);
    tap_update_ns = tck_rise_ns;
    tap_cycle(1'b0, 1'b0, sampled);
  endtask

  // BIST through the TAP, with MBIST already in the instruction register. Every scan shifts random bits
  // into 14:1, which the register ignores, and run loads the request at Update-DR.
  function automatic void check_mbist_capture(logic [14:0] value, string what);
    if ($isunknown(value))
      fail($sformatf("%s: MBIST register captured %b", what, value));
    else if (value[0] !== 1'b0)
      fail($sformatf("%s: MBIST register captured %b, bit 0 must capture 0", what, value));
    else if (value[1] === 1'b0 && value !== '0)
      fail($sformatf("%s: MBIST register captured %b while done is 0, expected 15 zeros", what, value));
    else if (value[1] === 1'b1 && value[2] !== |value[14:3])
      fail($sformatf("%s: MBIST register captured %b, fail_any is not the OR of fail", what, value));
  endfunction

  task automatic mbist_scan(input logic run, input string what, output logic [14:0] value, input bit stay = 1'b0);
    logic [63:0] data_in;
    logic [63:0] data_out;
    data_in = next_random();
    data_in[0] = run;
    tap_dr_scan(MBIST_BITS, data_in, data_out, 0, stay);
    value = data_out[14:0];
    check_mbist_capture(value, what);
  endtask

  task automatic bist_start(output real start_ns);
    logic [14:0] value;
    mbist_scan(1'b1, "start", value);
    start_ns = tap_update_ns;
  endtask

  // A scan that sets run, cut by trst_n after the rising edge into Update-DR and held over its falling edge
  task automatic tap_mbist_start_cut();
    logic sampled;
    logic [63:0] data_in;
    data_in = next_random();
    data_in[0] = 1'b1;
    tap_cycle(1'b1, 1'b0, sampled);
    tap_cycle(1'b0, 1'b0, sampled);
    tap_cycle(1'b0, 1'b0, sampled);
    for (int n = 0; n < MBIST_BITS; n++)
      tap_cycle(n == MBIST_BITS - 1, data_in[n], sampled);
    tap_cycle(1'b1, 1'b0, sampled);
    #(tck_period_ns / 4.0);
    trst_n = 1'b0;
    tms = 1'b1;
    @(negedge tck);
    @(negedge tck);
    trst_n = 1'b1;
  endtask

  // Polls until done, shifting run = keep, which holds the request high or lowers it
  task automatic bist_wait(input real start_ns, input logic keep, output logic [14:0] result, output real done_ns);
    done_ns = 0.0;
    forever begin
      mbist_scan(keep, "BIST run", result);
      if (result[1] === 1'b1) begin
        done_ns = tap_capture_ns;
        if (tap_capture_ns < start_ns + MARCH_CYCLES * period_ns)
          fail($sformatf("BIST reported done %0d clk cycles after its start, sooner than March C- can run",
                         int'((tap_capture_ns - start_ns) / period_ns)));
        break;
      end
      if (tap_capture_ns > start_ns + BIST_LIMIT_CYCLES * period_ns) begin
        fail($sformatf("BIST still running %0d clk cycles after its start (register %b)",
                       int'((tap_capture_ns - start_ns) / period_ns), result));
        break;
      end
    end
  endtask

  // Polls for longer than a run and expects the same value at every capture. A run started by mistake
  // reads 15 zeros for 18.7 us, so it cannot fall between two polls.
  task automatic bist_steady(input logic [14:0] wanted, input logic keep, input string what);
    logic [14:0] value;
    real from_ns;
    int  wrong;
    from_ns = $realtime;
    wrong = 0;
    while ($realtime < from_ns + BIST_LIMIT_CYCLES * period_ns) begin
      mbist_scan(keep, what, value);
      if (value !== wanted) begin
        if (wrong == 0)
          fail($sformatf("%s: MBIST register reads %b %0d clk cycles later, expected %b", what, value,
                         int'((tap_capture_ns - from_ns) / period_ns), wanted));
        wrong++;
      end
    end
  endtask

  // Frame plans and checks on them
  function automatic void plan_stream(longint first, int count, int unsigned stream);
    if (first <= edge_now + 1)
      fail($sformatf("bench planned a frame at edge %0d, already past", first));
    for (int m = 0; m < count; m++)
      frames[first + FRAME_CYCLES * m] = make_frame(stream, m);
  endfunction

  function automatic void drop_planned_frames(longint from_edge, longint to_edge);
    for (longint b = from_edge; b <= to_edge; b++)
      if (frames.exists(b))
        frames.delete(b);
  endfunction

  function automatic void expect_output(longint b, string what);
    if (!outputs.exists(b + LATENCY))
      fail($sformatf("%s: frame at edge %0d gave no output at edge %0d", what, b, b + LATENCY));
  endfunction

  function automatic void expect_no_output(longint b, string what);
    if (outputs.exists(b + LATENCY))
      fail($sformatf("%s: frame at edge %0d should be dropped but was output at edge %0d", what, b, b + LATENCY));
  endfunction

  function automatic void expect_passthrough(longint b, string what);
    if (!outputs.exists(b + LATENCY))
      fail($sformatf("%s: frame at edge %0d gave no output", what, b));
    else if (outputs[b + LATENCY] !== passthrough(frames[b]))
      fail($sformatf("%s: frame at edge %0d is not pass-through (in << 2):%s", what, b,
                     describe_difference(passthrough(frames[b]), outputs[b + LATENCY])));
  endfunction

  function automatic bit deviates(longint b);
    return outputs.exists(b + LATENCY) && outputs[b + LATENCY] !== passthrough(frames[b]);
  endfunction

  function automatic bit any_deviates(longint from_edge, longint to_edge);
    for (longint b = from_edge; b <= to_edge; b++)
      if (frames.exists(b) && deviates(b))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void store_reference(longint first, int count);
    reference_results.delete();
    reference_present.delete();
    for (int m = 0; m < count; m++) begin
      longint e;
      e = first + FRAME_CYCLES * m + LATENCY;
      reference_present.push_back(outputs.exists(e));
      reference_results.push_back(outputs.exists(e) ? outputs[e] : '0);
    end
  endfunction

  function automatic void compare_reference(longint first, int count, string what);
    for (int m = 0; m < count; m++) begin
      longint e;
      e = first + FRAME_CYCLES * m + LATENCY;
      if (outputs.exists(e) != reference_present[m])
        fail($sformatf("%s: frame %0d of the pass (edge %0d) output %0d, reference %0d", what, m, e - LATENCY,
                       outputs.exists(e), reference_present[m]));
      else if (outputs.exists(e) && outputs[e] !== reference_results[m])
        fail($sformatf("%s: frame %0d of the pass (edge %0d) differs from the reference pass:%s", what, m,
                       e - LATENCY, describe_difference(reference_results[m], outputs[e])));
    end
  endfunction

  // Watchdog
  function automatic void arm_watchdog(longint edges);
    watchdog_edge = edges;
  endfunction

  initial begin : watchdog
    wait (clocks_running);
    forever begin
      #(500.0 * period_ns);
      if (edge_now > watchdog_edge) begin
        fail($sformatf("watchdog: test still running at edge %0d", edge_now));
        finish_bench();
      end
    end
  end

  task automatic start_directed();
    reset_windows.push_back('{first: 0, last: RST_CYCLES});
    ring_reset_windows.push_back('{first: 0, last: ring_reset_cycles});
    monitor_from = 1;
    clocks_running = 1'b1;
    wait (tap_ready);
  endtask

  // Vector files
  function automatic void split_words(string line);
    string word;
    words.delete();
    word = "";
    for (int n = 0; n < line.len(); n++) begin
      byte character;
      character = line.getc(n);
      if (character == 8'd32 || character == 8'd9 || character == 8'd10 || character == 8'd13) begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(character)};
      end
    end
    if (word.len() > 0)
      words.push_back(word);
  endfunction

  function automatic bit parse_hex(string text, int digits, output logic [299:0] value);
    value = '0;
    if (text.len() != digits)
      return 1'b0;
    for (int n = 0; n < text.len(); n++) begin
      byte character;
      logic [3:0] digit;
      character = text.getc(n);
      if (character >= "0" && character <= "9")
        digit = 4'(character - "0");
      else if (character >= "a" && character <= "f")
        digit = 4'(character - "a" + 10);
      else if (character >= "A" && character <= "F")
        digit = 4'(character - "A" + 10);
      else
        return 1'b0;
      value = {value[295:0], digit};
    end
    return 1'b1;
  endfunction

  function automatic bit parse_decimal(string text, output longint value);
    value = 0;
    if (text.len() == 0 || text.len() > 18)
      return 1'b0;
    for (int n = 0; n < text.len(); n++) begin
      byte character;
      character = text.getc(n);
      if (character < "0" || character > "9")
        return 1'b0;
      value = value * 10 + longint'(character - "0");
    end
    return 1'b1;
  endfunction

  task automatic load_vectors(string path);
    int file;
    int line_number;
    string line;
    bit good;
    longint number[3];
    logic [299:0] hex[3];
    bit lanes_given;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open vector file %s", path));
      finish_bench();
    end
    line_number = 0;
    lanes_given = 1'b0;
    end_given = 1'b0;
    window_given = 1'b0;
    check_first = -1;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      line_number++;
      split_words(line);
      if (words.size() == 0 || words[0].getc(0) == "#")
        continue;
      good = 1'b0;
      case (words[0])
        "L": if (words.size() == 2 && parse_decimal(words[1], number[0])) begin
          file_lanes = int'(number[0]);
          lanes_given = 1'b1;
          good = 1'b1;
        end
        "P": if (words.size() == 2 && parse_decimal(words[1], number[0])) begin
          file_period_ps = number[0];
          good = 1'b1;
        end
        "RST": if (words.size() == 3 && parse_decimal(words[1], number[0]) && parse_decimal(words[2], number[1])
                   && number[1] > number[0]) begin
          reset_windows.push_back('{first: number[0], last: number[1]});
          good = 1'b1;
        end
        "CFG": if (words.size() == 4 && parse_decimal(words[1], number[0]) && parse_decimal(words[2], number[1])
                   && parse_hex(words[3], 75, hex[0]) && hex[0][299:297] == '0 && number[1] >= number[0]) begin
          config_records.push_back('{first: number[0], last: number[1], image: hex[0][IMAGE_BITS-1:0]});
          good = 1'b1;
        end
        "RRST": if (words.size() == 4 && parse_decimal(words[1], number[0]) && parse_decimal(words[2], number[1])
                    && parse_decimal(words[3], number[2]) && number[1] >= number[0] && number[2] > 0) begin
          ring_reset_records.push_back('{first: number[0], last: number[1], cycles: number[2]});
          good = 1'b1;
        end
        "F": if (words.size() == 5 && parse_decimal(words[1], number[0]) && parse_hex(words[2], 15, hex[0])
                 && parse_hex(words[3], 42, hex[1]) && parse_hex(words[4], 42, hex[2]) && !frames.exists(number[0])) begin
          frames[number[0]] = '{gain: hex[0][59:0], i: hex[1][167:0], q: hex[2][167:0]};
          if (check_first < 0 || number[0] < check_first)
            check_first = number[0];
          good = 1'b1;
        end
        "O": if (words.size() == 4 && parse_decimal(words[1], number[0]) && parse_hex(words[2], 48, hex[0])
                 && parse_hex(words[3], 48, hex[1]) && !expected.exists(number[0])) begin
          expected[number[0]] = '{i: hex[0][191:0], q: hex[1][191:0]};
          good = 1'b1;
        end
        "SPUR": if (words.size() == 3 && parse_decimal(words[1], number[0]) && number[0] < TONE_SLOTS
                    && parse_hex(words[2], 8, hex[0])) begin
          spur_increment[number[0]] = hex[0][31:0];
          spur_given[number[0]] = 1'b1;
          good = 1'b1;
        end
        "WIN": if (words.size() == 3 && parse_decimal(words[1], number[0]) && parse_decimal(words[2], number[1])) begin
          window_first = number[0];
          window_last = number[1];
          window_given = 1'b1;
          good = 1'b1;
        end
        "FIG": if (words.size() == 3 && parse_decimal(words[2], number[0])) begin
          file_figures[words[1]] = number[0];
          good = 1'b1;
        end
        "END": if (words.size() == 2 && parse_decimal(words[1], number[0])) begin
          end_edge = number[0];
          end_given = 1'b1;
          good = 1'b1;
        end
        default: good = 1'b0;
      endcase
      if (!good)
        fail($sformatf("%s line %0d not understood: %s", path, line_number, line));
    end
    $fclose(file);

    if (!lanes_given)
      fail($sformatf("%s has no L record", path));
    else if (file_lanes != LANES)
      fail($sformatf("%s was made for LANES = %0d, the bench has LANES = %0d", path, file_lanes, LANES));
    if (!end_given)
      fail($sformatf("%s has no END record", path));
    if (check_first < 0)
      fail($sformatf("%s has no F record", path));
    if (reset_windows.size() == 0)
      fail($sformatf("%s has no RST record", path));
    if (file_period_ps > 0 && (file_period_ps > 1010.0 * period_ns || file_period_ps < 990.0 * period_ns))
      $display("NOTE vector file assumes a %0d ps clk period, the run uses %0.4f ns", file_period_ps, period_ns);
    if (failures > 0)
      finish_bench();
  endtask

  // Ring schedule for the CFG and RRST records: each load is centred in its window, given that the update
  // stage loads within four clk edges of the ring_clk edge that samples ring_update
  task automatic plan_replay_ring();
    longint free_edge;
    real    busy_until_ns;
    real    busy_from_ns;
    foreach (ring_reset_records[n]) begin
      longint first;
      longint length;
      first = (ring_reset_records[n].first + ring_reset_records[n].last - 3) / 2;
      if (first < ring_reset_records[n].first)
        first = ring_reset_records[n].first;
      if (first + 3 > ring_reset_records[n].last)
        fail($sformatf("RRST window %0d to %0d is too narrow for a clear after the reset synchronizer",
                       ring_reset_records[n].first, ring_reset_records[n].last));
      length = $rtoi($ceil(real'(ring_reset_records[n].cycles) * ring_period_ns / period_ns - 0.001));
      if (length < ring_reset_cycles)
        length = ring_reset_cycles;
      ring_reset_windows.push_back('{first: first, last: first + length});
    end

    free_edge = ring_edge_after(clk_edge_ns(ring_reset_cycles)) + 3;
    foreach (config_records[n]) begin
      longint best;
      longint target;
      longint k;
      best = -1;
      target = config_records[n].first + config_records[n].last - 3;
      k = ring_edge_after(clk_edge_ns(config_records[n].first - 1));
      while (update_first_edge(k) + 3 <= config_records[n].last) begin
        if (update_first_edge(k) >= config_records[n].first
            && (best < 0 || (2 * update_first_edge(k) - target) ** 2 < (2 * update_first_edge(best) - target) ** 2))
          best = k;
        k++;
      end
      if (best < 0) begin
        fail($sformatf("CFG window %0d to %0d has no ring_clk edge that lands the load inside it",
                       config_records[n].first, config_records[n].last));
        continue;
      end
      if (best - IMAGE_BITS < free_edge) begin
        fail($sformatf("CFG window %0d to %0d leaves no time to shift the image after the previous ring activity",
                       config_records[n].first, config_records[n].last));
        continue;
      end
      busy_from_ns = ring_edge_ns(best - IMAGE_BITS - 1);
      busy_until_ns = ring_edge_ns(best + 2);
      foreach (ring_reset_windows[r])
        if (clk_edge_ns(ring_reset_windows[r].first) < busy_until_ns
            && clk_edge_ns(ring_reset_windows[r].last) + 3.0 * ring_period_ns > busy_from_ns)
          fail($sformatf("CFG window %0d to %0d needs the ring while ring_rst_n is low",
                         config_records[n].first, config_records[n].last));
      plan_image(best - IMAGE_BITS, config_records[n].image);
      plan_update(best);
      free_edge = best + 3;
    end
  endtask

  task automatic run_replay();
    load_vectors(vector_path);
    ring_reset_windows.push_back('{first: 0, last: ring_reset_cycles});
    plan_replay_ring();
    monitor_from = reset_windows[0].first;
    check_last = end_edge;
    replaying = 1'b1;
    arm_watchdog(end_edge + 2000);
    clocks_running = 1'b1;
    wait_edge(end_edge);
    if (test_name == "workload")
      report_figures();
  endtask

  // Figures of the workload run, measured at the ports
  task automatic report_figures();
    longint out_edges[$];
    longint accepted_edges[$];
    longint interval;
    longint latency;
    int     tones;
    real    worst_db[TONE_SLOTS];

    foreach (outputs[e])
      out_edges.push_back(e);
    foreach (frames[b])
      if (expected.exists(b + LATENCY))
        accepted_edges.push_back(b);

    interval = 0;
    for (int n = 1; n < out_edges.size(); n++)
      if (interval == 0 || out_edges[n] - out_edges[n-1] < interval)
        interval = out_edges[n] - out_edges[n-1];
    latency = 0;
    for (int n = 0; n < out_edges.size() && n < accepted_edges.size(); n++)
      if (out_edges[n] - accepted_edges[n] > latency)
        latency = out_edges[n] - accepted_edges[n];
    $display("FIGURE frame_interval_cycles %0d", interval);
    $display("FIGURE latency_cycles %0d", latency);

    if (!window_given)
      fail("workload vector file has no WIN record for the suppression measurement");
    tones = 0;
    for (int k = 0; k < TONE_SLOTS; k++) begin
      real input_re[CHANNELS];
      real input_im[CHANNELS];
      real output_re[CHANNELS];
      real output_im[CHANNELS];
      int  used;
      bit  all_channels;
      if (!spur_given[k])
        continue;
      used = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        input_re[c] = 0.0;
        input_im[c] = 0.0;
        output_re[c] = 0.0;
        output_im[c] = 0.0;
      end
      foreach (outputs[e]) begin
        longint unsigned turns;
        real angle;
        real cosine;
        real sine;
        longint b;
        b = e - LATENCY;
        if (e < window_first || e > window_last || !frames.exists(b))
          continue;
        turns = (64'(spur_increment[k]) * 64'(b)) & 64'hFFFF_FFFF;
        angle = 2.0 * 3.14159265358979323846 * real'(turns) / 4294967296.0;
        cosine = $cos(angle);
        sine = $sin(angle);
        for (int c = 0; c < CHANNELS; c++) begin
          real x_i;
          real x_q;
          real y_i;
          real y_q;
          x_i = 4.0 * real'($signed(frames[b].i[14*c +: 14]));
          x_q = 4.0 * real'($signed(frames[b].q[14*c +: 14]));
          y_i = real'($signed(outputs[e].i[16*c +: 16]));
          y_q = real'($signed(outputs[e].q[16*c +: 16]));
          input_re[c] += x_i * cosine + x_q * sine;
          input_im[c] += x_q * cosine - x_i * sine;
          output_re[c] += y_i * cosine + y_q * sine;
          output_im[c] += y_q * cosine - y_i * sine;
        end
        used++;
      end
      all_channels = used > 0;
      worst_db[k] = 1000.0;
      for (int c = 0; c < CHANNELS; c++) begin
        real input_size;
        real output_size;
        real suppression;
        input_size = $sqrt(input_re[c] ** 2 + input_im[c] ** 2);
        output_size = $sqrt(output_re[c] ** 2 + output_im[c] ** 2);
        if (input_size == 0.0)
          suppression = 0.0;
        else if (output_size == 0.0)
          suppression = 1000.0;
        else
          suppression = 20.0 * $log10(input_size / output_size);
        if (suppression < worst_db[k])
          worst_db[k] = suppression;
        if (suppression < 20.0)
          all_channels = 1'b0;
      end
      $display("tone slot %0d: increment %h, %0d frames, least suppression over the channels %0.1f dB",
               k, spur_increment[k], used, worst_db[k]);
      if (all_channels)
        tones++;
    end
    $display("FIGURE tones_per_channel %0d", tones);

    if (!file_figures.exists("tones_per_channel"))
      fail("workload vector file has no FIG tones_per_channel");
    compare_figure("tones_per_channel", tones);
    compare_figure("frame_interval_cycles", interval);
    compare_figure("latency_cycles", latency);
  endtask

  function automatic void compare_figure(string name, longint measured);
    if (file_figures.exists(name) && file_figures[name] != measured)
      fail($sformatf("%s measured %0d, the vector file gives %0d", name, measured, file_figures[name]));
  endfunction

  // Ring: loopback, shift and update together, update alone
  task automatic test_ring();
    image_t first_pattern;
    image_t second_pattern;
    image_t third_pattern;
    image_t active;
    longint k_loop;
    longint k_config;
    longint k_update;
    longint k_readback;
    longint landing;
    longint first;
    longint last;
    int     count;

    start_directed();
    first_pattern = random_image();
    second_pattern = random_image();
    third_pattern = random_image();
    active = image_active();

    k_loop = 10;
    k_config = k_loop + 2 * IMAGE_BITS;
    k_update = k_config + IMAGE_BITS + 60;
    k_readback = k_update + 60;
    plan_image(k_loop, first_pattern);
    plan_image(k_loop + IMAGE_BITS, second_pattern);
    plan_image(k_config, active);
    ring_plan[k_config + IMAGE_BITS - 1].update = 1'b1;
    plan_update(k_update);
    plan_image(k_readback, third_pattern);
    landing = update_first_edge(k_update);

    first = RST_CYCLES + CLEAR_CYCLES;
    last = update_first_edge(k_readback + IMAGE_BITS) + 10;
    count = int'((last - first) / FRAME_CYCLES);
    plan_stream(first, count, 1);
    arm_watchdog(last + 3000);
    wait_edge(last + LATENCY);

    check_ring_out(k_loop, '0, "shift stage after ring_rst_n");
    check_ring_out(k_loop + IMAGE_BITS, first_pattern, "loopback of the first pattern");
    check_ring_out(k_config, second_pattern, "loopback of the second pattern");
    check_ring_out(k_readback, active, "readback after shift with ring_update and a separate update");

    for (int m = 0; m < count; m++) begin
      longint b;
      b = first + FRAME_CYCLES * m;
      expect_output(b, "frames on the grid");
      if (b < landing + 4 + FRAME_CYCLES)
        expect_passthrough(b, "defaults, ring_update with ring_shift ignored");
    end
    if (!any_deviates(landing, landing + 8 * FRAME_CYCLES))
      fail($sformatf("update at ring edge %0d (clk edge %0d) did not change the outputs within eight frames",
                     k_update, landing));
  endtask

  // TAP: IDCODE, IR capture, BYPASS, unknown codes, MBIST register, resets
  task automatic test_tap();
    logic [63:0] data_in;
    logic [63:0] data_out;
    logic [3:0]  unknown_codes[4];
    logic [14:0] value;

    start_directed();
    arm_watchdog(120000);

    tap_idle();
    data_in = next_random();
    tap_dr_scan(64, data_in, data_out);
    if (data_out[31:0] !== IDCODE_VALUE || data_out[63:32] !== data_in[31:0])
      fail($sformatf("IDCODE after trst_n: shifted out %h with %h in, expected %h then the input",
                     data_out, data_in, IDCODE_VALUE));

    tap_ir_scan(IR_BYPASS, "BYPASS");
    tap_check_bypass("BYPASS");

    unknown_codes = '{4'b0000, 4'b0110, 4'b1011, 4'b0111};
    foreach (unknown_codes[n]) begin
      tap_ir_scan(unknown_codes[n], $sformatf("code %b", unknown_codes[n]));
      tap_check_bypass($sformatf("code %b", unknown_codes[n]));
    end

    tap_ir_scan(IR_IDCODE, "IDCODE");
    tap_check_idcode("IDCODE instruction");
    data_in = next_random();
    tap_dr_scan(32, data_in, data_out, 13);
    if (data_out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE read with a pause after 13 bits: %h", data_out[31:0]));

    // MBIST: 15 zeros after rst_n, and run stays low since the bit that ends in bit 0 is clear
    tap_ir_scan(IR_MBIST, "MBIST");
    data_in = next_random();
    data_in[MBIST_BITS] = 1'b0;
    tap_dr_scan(2 * MBIST_BITS, data_in, data_out);
    if (data_out[14:0] !== '0 || data_out[29:15] !== data_in[14:0])
      fail($sformatf("MBIST register after rst_n: shifted out %h with %h in, expected 15 zeros then the input",
                     data_out[29:0], data_in[29:0]));
    tap_dr_bare(1'b0);
    tap_dr_bare(1'b1);

    tap_ir_scan(IR_BYPASS, "BYPASS before five TMS-high edges");
    for (int n = 0; n < 5; n++) begin
      logic sampled;
      tap_cycle(1'b1, 1'b0, sampled);
    end
    tap_idle();
    tap_check_idcode("after five TMS-high edges");

    tap_ir_scan(IR_BYPASS, "BYPASS before trst_n");
    tap_trst_pulse();
    tap_idle();
    tap_check_idcode("after a one-period trst_n");

    // Release from trst_n with TMS high, then TMS low at the first rising edge
    tap_ir_scan(IR_BYPASS, "BYPASS before the trst_n release");
    @(negedge tck);
    trst_n = 1'b0;
    tms = 1'b1;
    @(posedge tck);
    #(tck_period_ns / 4.0);
    trst_n = 1'b1;
    tap_idle();
    tap_check_idcode("first tck edge after the trst_n release");
    tap_ir_scan(IR_BYPASS, "BYPASS after the trst_n release");
    tap_check_bypass("BYPASS after the trst_n release");

    // No run started on the way: a run that had would read done by now
    tap_ir_scan(IR_MBIST, "MBIST before trst_n");
    tap_trst_pulse();
    tap_idle();
    wait_edge(edge_now + BIST_LIMIT_CYCLES);
    tap_ir_scan(IR_MBIST, "MBIST at the end");
    mbist_scan(1'b0, "MBIST at the end", value);
    if (value !== '0)
      fail($sformatf("MBIST register reads %b at the end, but no scan set run and no run may have started", value));
  endtask

  // BIST: idle runs with the run request's outcomes, a run under traffic with a second start, results
  // through the TAP
  task automatic test_bist();
    image_t active;
    logic [14:0] result;
    logic [14:0] value;
    real first_start_ns;
    real start_ns;
    real done_ns;
    longint landing;
    longint first;
    longint start_edge;
    longint drop_edge;
    longint march_end_edge;
    longint done_edge;
    longint last;
    int after_run;
    int count;
    longint after_edges[$];

    start_directed();
    active = image_active();
    plan_image(10, active);
    plan_update(10 + IMAGE_BITS);
    landing = update_first_edge(10 + IMAGE_BITS);
    arm_watchdog(60000);

    wait_edge(RST_CYCLES + CLEAR_CYCLES + 20);
    tap_idle();
    tap_ir_scan(IR_MBIST, "MBIST");

    // Idle run polled with run held at 1, then more 1s without a 0 between
    bist_start(first_start_ns);
    bist_wait(first_start_ns, 1'b1, result, done_ns);
    if (result !== MBIST_PASS)
      fail($sformatf("BIST on an idle datapath read %b, expected done and no failure", result));
    bist_steady(MBIST_PASS, 1'b1, "run set again while the request is high");

    // A bare capture loads the captured 0, so the next 1 is a rise and starts a run
    tap_dr_bare(1'b0);
    bist_start(start_ns);
    bist_wait(start_ns, 1'b0, result, done_ns);
    if (result !== MBIST_PASS)
      fail($sformatf("BIST started after a bare capture read %b, expected done and no failure", result));

    // Bare captures with done high and the request low
    tap_dr_bare(1'b0);
    tap_dr_bare(1'b1);
    bist_steady(MBIST_PASS, 1'b0, "Update-DR with no bits shifted");

    // trst_n during a run: the run goes on, and the next 1 starts a run because the request fell
    bist_start(start_ns);
    wait_edge(clk_edge_after(start_ns) + 1000);
    tap_trst_pulse();
    tap_idle();
    wait_edge(clk_edge_after(start_ns) + BIST_LIMIT_CYCLES);
    tap_ir_scan(IR_MBIST, "MBIST after trst_n");
    mbist_scan(1'b1, "run through trst_n", value);
    if (value !== MBIST_PASS)
      fail($sformatf("BIST run with trst_n during it read %b, expected done and no failure", value));
    start_ns = tap_update_ns;
    bist_wait(start_ns, 1'b0, result, done_ns);
    if (result !== MBIST_PASS)
      fail($sformatf("BIST started after trst_n read %b, expected done and no failure", result));

    // trst_n between the rising and the falling edge of Update-DR
    tap_mbist_start_cut();
    tap_idle();
    tap_ir_scan(IR_MBIST, "MBIST after trst_n in Update-DR");
    bist_steady(MBIST_PASS, 1'b0, "trst_n before the falling edge of Update-DR");

    // Run under traffic
    first = edge_now + 40;
    if (first < landing + 2 * FRAME_CYCLES)
      first = landing + 2 * FRAME_CYCLES;
    count = 180;
    plan_stream(first, count, 5);
    wait_edge(first + 20 * FRAME_CYCLES + LATENCY);
    if (!any_deviates(first, first + 20 * FRAME_CYCLES))
      fail("frames before the BIST run never left pass-through, so the weights were never written");

    bist_start(start_ns);
    start_edge = clk_edge_after(start_ns);
    drop_edge = clk_edge_after(start_ns + tck_period_ns + 8.0 * period_ns);
    march_end_edge = clk_edge_after(start_ns + MARCH_CYCLES * period_ns);

    // A 0 then a 1 during the run: a second start, which is ignored
    wait_edge(start_edge + 1000);
    for (int n = 0; n < 2; n++) begin
      mbist_scan(n == 1, "second start during the run", value);
      if (value !== '0)
        fail($sformatf("BIST register during the run read %b, expected 15 zeros", value));
    end
    bist_wait(start_ns, 1'b0, result, done_ns);
    if (result !== MBIST_PASS)
      fail($sformatf("BIST under traffic read %b, expected done and no failure", result));
    done_edge = clk_edge_after(done_ns);

    last = first + FRAME_CYCLES * (count - 1);
    if (last < done_edge + 12 * FRAME_CYCLES)
      fail("bench frame plan ends too soon after the BIST run");
    wait_edge(last + LATENCY);

    for (int m = 0; m < count; m++) begin
      longint b;
      b = first + FRAME_CYCLES * m;
      if (b < start_edge)
        expect_output(b, "frame before the BIST start");
      else if (b >= drop_edge && b < march_end_edge)
        expect_no_output(b, "frame during the BIST run");
      else if (b > done_edge)
        expect_output(b, "frame after the BIST run");
      if (b >= drop_edge && outputs.exists(b + LATENCY))
        after_edges.push_back(b);
    end
    if (after_edges.size() < 8) begin
      fail("too few frames were output after the BIST run");
    end else begin
      expect_passthrough(after_edges[0], "first frame after the BIST run");
      expect_passthrough(after_edges[1], "second frame after the BIST run");
      after_run = 0;
      for (int n = 2; n < 8; n++)
        if (deviates(after_edges[n]))
          after_run++;
      if (after_run == 0)
        fail("outputs stayed pass-through for eight frames after the BIST run, so the weights are not written again");
    end

    mbist_scan(1'b0, "result after the run", value);
    if (value !== MBIST_PASS)
      fail($sformatf("BIST result did not stay: register reads %b", value));
  endtask

  task automatic test_bist_fault();
    logic [14:0] result;
    logic [14:0] value;
    logic [14:0] wanted;
    real start_ns;
    real done_ns;
    real fall_ns;
    int channel;
    int pad;

    if (!$value$plusargs("sram_fault=%d", channel) || channel < 0 || channel >= CHANNELS) begin
      fail("bist_fault needs +sram_fault=N with N from 0 to 11");
      finish_bench();
    end
    wanted = {12'(1 << channel), 1'b1, 1'b1, 1'b0};
    start_directed();
    arm_watchdog(20000);
    wait_edge(RST_CYCLES + CLEAR_CYCLES + 20);
    tap_idle();
    tap_ir_scan(IR_MBIST, "MBIST");
    bist_start(start_ns);
    bist_wait(start_ns, 1'b0, result, done_ns);
    if (result !== wanted)
      fail($sformatf("BIST with a stuck bit in channel %0d read %b, expected %b", channel, result, wanted));
    mbist_scan(1'b0, "result after the run", value);
    if (value !== wanted)
      fail($sformatf("BIST result did not stay: register reads %b, expected %b", value, wanted));

    // A new start, captured straight from its Update-DR. We wait with idle cycles until the falling edge in
    // Update-DR lies early enough in a clk period that done falls after the tck edge that samples it. The
    // capture two tck periods later then still sees done high and must show the old fail bits. An MBIST
    // scan reaches Update-DR MBIST_BITS + 4 rising edges after it begins.
    pad = 0;
    fall_ns = tck_rise_ns + (real'(pad + MBIST_BITS + 4) + 0.5) * tck_period_ns;
    while (pad < 8 && clk_edge_ns(clk_edge_after(fall_ns) + 3) <= fall_ns + tck_period_ns / 2.0) begin
      pad++;
      fall_ns = tck_rise_ns + (real'(pad + MBIST_BITS + 4) + 0.5) * tck_period_ns;
    end
    if (pad == 8)
      fail("bench found no tck cycle for the start whose done falls after the next rising tck edge");
    for (int n = 0; n < pad; n++)
      tap_idle();
    mbist_scan(1'b1, "start for the capture straight after it", value, 1'b1);
    if (value !== wanted)
      fail($sformatf("BIST result before the new start reads %b, expected %b", value, wanted));
    start_ns = tap_update_ns;
    if (start_ns + tck_period_ns / 2.0 - fall_ns > 0.001 || fall_ns - start_ns - tck_period_ns / 2.0 > 0.001)
      fail($sformatf("bench expected the falling edge in Update-DR at %0.3f ns, it came at %0.3f ns", fall_ns,
                     start_ns + tck_period_ns / 2.0));
    mbist_scan(1'b0, "capture straight after a new start", value);
    if (value !== wanted)
      fail($sformatf("capture two tck periods after a new start read %b, expected the old result %b", value,
                     wanted));
    bist_wait(start_ns, 1'b0, result, done_ns);
    if (result !== wanted)
      fail($sformatf("second BIST with a stuck bit in channel %0d read %b, expected %b", channel, result, wanted));
  endtask

  // Resets at their minimum length, alone and together, then the update crossing swept by each reset
  task automatic test_reset_cross();
    image_t active;
    image_t other;
    longint landing;
    longint assert_edge;
    longint e0;
    longint grid;
    longint k;
    longint first;
    longint last;
    int     count;
    longint other_update;

    active = image_active();
    other = image_other();
    start_directed();
    arm_watchdog(400000);

    // rst_n alone, in mid-traffic
    plan_image(10, active);
    plan_update(10 + IMAGE_BITS);
    landing = update_first_edge(10 + IMAGE_BITS);
    first = RST_CYCLES + CLEAR_CYCLES;
    count = int'((landing + 12 * FRAME_CYCLES - first) / FRAME_CYCLES) + 1;
    plan_stream(first, count, 2);
    assert_edge = first + FRAME_CYCLES * (count - 1) + 10;
    e0 = assert_edge + RST_CYCLES;
    reset_windows.push_back('{first: assert_edge, last: e0});
    quiet_windows.push_back('{first: assert_edge, last: e0 + CLEAR_CYCLES + LATENCY});
    frames[e0 + CLEAR_CYCLES - 1] = make_frame(3, 9999);
    plan_stream(e0 + CLEAR_CYCLES, 400, 3);
    wait_edge(e0 + CLEAR_CYCLES + FRAME_CYCLES + LATENCY);
    for (int m = 0; m < count; m++) begin
      longint b;
      b = first + FRAME_CYCLES * m;
      if (b + LATENCY < assert_edge)
        expect_output(b, "frame before rst_n");
      else
        expect_no_output(b, "frame in flight at rst_n");
    end
    if (!any_deviates(landing + 2 * FRAME_CYCLES, assert_edge))
      fail("frames before rst_n never left pass-through");
    expect_no_output(e0 + CLEAR_CYCLES - 1, "frame at e0 + 259 after rst_n");
    expect_passthrough(e0 + CLEAR_CYCLES, "first frame after rst_n");
    expect_passthrough(e0 + CLEAR_CYCLES + FRAME_CYCLES, "second frame after rst_n");

    k = ring_edge_now + 4;
    plan_image(k, random_image());
    tap_idle();
    tap_check_idcode("after rst_n");
    wait_ring_edge(k + IMAGE_BITS);
    check_ring_out(k, active, "shift stage kept through rst_n");

    // ring_rst_n alone, in mid-traffic
    grid = e0 + CLEAR_CYCLES + FRAME_CYCLES * ((edge_now + 60 - e0 - CLEAR_CYCLES) / FRAME_CYCLES + 1);
    assert_edge = grid + 6;
    ring_reset_windows.push_back('{first: assert_edge, last: assert_edge + ring_reset_cycles});
    k = ring_edge_after(clk_edge_ns(assert_edge + ring_reset_cycles)) + 3;
    plan_image(k, random_image());
    tap_check_idcode("after ring_rst_n");
    wait_ring_edge(k + IMAGE_BITS);
    wait_edge(grid + 8 * FRAME_CYCLES + LATENCY);
    check_ring_out(k, '0, "shift stage after ring_rst_n");
    if (!any_deviates(grid - 6 * FRAME_CYCLES, grid))
      fail("frames before ring_rst_n never left pass-through");
    for (int m = 2; m <= 8; m++)
      expect_passthrough(grid + FRAME_CYCLES * m, "frame after ring_rst_n");

    // trst_n alone
    tap_ir_scan(IR_BYPASS, "BYPASS before trst_n");
    tap_trst_pulse();
    tap_idle();
    tap_check_idcode("after trst_n");

    // All three together
    k = ring_edge_now + 4;
    plan_image(k, active);
    plan_update(k + IMAGE_BITS);
    landing = update_first_edge(k + IMAGE_BITS);
    tap_ir_scan(IR_BYPASS, "BYPASS before the three resets");
    grid = e0 + CLEAR_CYCLES + FRAME_CYCLES * ((landing + 12 * FRAME_CYCLES - e0 - CLEAR_CYCLES) / FRAME_CYCLES);
    assert_edge = grid + 10;
    drop_planned_frames(assert_edge, e0 + CLEAR_CYCLES + 400 * FRAME_CYCLES);
    reset_windows.push_back('{first: assert_edge, last: assert_edge + RST_CYCLES});
    ring_reset_windows.push_back('{first: assert_edge, last: assert_edge + ring_reset_cycles});
    if (clk_edge_ns(assert_edge) - period_ns / 2.0 <= $realtime)
      fail("bench planned the three resets too late");
    wait_edge(assert_edge - 2);
    tap_trst_pulse();
    e0 = assert_edge + RST_CYCLES;
    quiet_windows.push_back('{first: assert_edge, last: e0 + CLEAR_CYCLES + LATENCY});
    frames[e0 + CLEAR_CYCLES - 1] = make_frame(4, 9999);
    plan_stream(e0 + CLEAR_CYCLES, 10, 4);
    k = ring_edge_after(clk_edge_ns(assert_edge + ring_reset_cycles)) + 3;
    plan_image(k, random_image());
    tap_idle();
    tap_check_idcode("after the three resets");
    wait_ring_edge(k + IMAGE_BITS);
    wait_edge(e0 + CLEAR_CYCLES + 9 * FRAME_CYCLES + LATENCY);
    if (!any_deviates(grid - 6 * FRAME_CYCLES, grid))
      fail("frames before the three resets never left pass-through");
    check_ring_out(k, '0, "shift stage after the three resets");
    expect_no_output(e0 + CLEAR_CYCLES - 1, "frame at e0 + 259 after the three resets");
    for (int m = 0; m < 10; m++)
      expect_passthrough(e0 + CLEAR_CYCLES + FRAME_CYCLES * m, "frame after the three resets");

    // rst_n in each clk cycle of an update's crossing: the update lands whole. The next pass shifts its
    // first image while this one runs its frames, and loads it only after them.
    k = ring_edge_now + 4;
    plan_image(k, other);
    plan_update(k + IMAGE_BITS);
    other_update = k + IMAGE_BITS;
    for (int pass = 0; pass <= 5; pass++) begin
      longint update_edge;
      int     cycle;
      cycle = (pass == 0) ? 12 : pass - 1;
      update_edge = even_from(other_update + 3 + IMAGE_BITS);
      plan_image(update_edge - IMAGE_BITS, active);
      plan_update(update_edge);
      assert_edge = update_first_edge(update_edge) + cycle;
      e0 = assert_edge + RST_CYCLES;
      reset_windows.push_back('{first: assert_edge, last: e0});
      first = e0 + CLEAR_CYCLES;
      plan_stream(first, 12, 10);
      if (pass < 5) begin
        plan_image(update_edge + 3, other);
        other_update = update_edge + 3 + IMAGE_BITS;
        plan_update(other_update);
        if (update_first_edge(other_update) <= first + 11 * FRAME_CYCLES + LATENCY)
          fail("bench planned the next pass's first image inside this pass");
      end
      wait_edge(first + 11 * FRAME_CYCLES + LATENCY);
      if (pass == 0) begin
        store_reference(first, 12);
        if (!any_deviates(first, first + 11 * FRAME_CYCLES))
          fail("frames after rst_n under the new image never left pass-through");
      end else begin
        compare_reference(first, 12, $sformatf("rst_n asserted in clk cycle %0d of the update crossing", cycle));
      end
    end

    // ring_rst_n in each clk cycle of an update's crossing: the defaults apply whole
    for (int pass = 0; pass <= 5; pass++) begin
      longint start_k;
      longint update_edge;
      longint reload_k;
      longint reload_edge;
      longint cross_edge;
      longint cross_grid;
      longint reload_grid;
      int     cycle;
      cycle = (pass == 0) ? 2 : pass - 1;
      start_k = even_from(ring_edge_now + 4);
      assert_edge = update_first_edge(start_k) + 2;
      e0 = assert_edge + RST_CYCLES;
      reset_windows.push_back('{first: assert_edge, last: e0});
      first = e0 + CLEAR_CYCLES;
      plan_image(start_k + 2, other);
      update_edge = even_from(start_k + 2 + IMAGE_BITS);
      while (((update_first_edge(update_edge) - first) % FRAME_CYCLES) < 4
             || ((update_first_edge(update_edge) - first) % FRAME_CYCLES) > 8)
        update_edge += 2;
      if (pass != 0)
        plan_update(update_edge);
      cross_edge = update_first_edge(update_edge);
      cross_grid = first + FRAME_CYCLES * ((cross_edge - first) / FRAME_CYCLES);
      ring_reset_windows.push_back('{first: cross_edge + cycle, last: cross_edge + cycle + ring_reset_cycles});
      reload_k = ring_edge_after(clk_edge_ns(cross_edge + 4 + ring_reset_cycles)) + 4;
      reload_edge = even_from(reload_k + IMAGE_BITS);
      while (((update_first_edge(reload_edge) - first) % FRAME_CYCLES) < 4
             || ((update_first_edge(reload_edge) - first) % FRAME_CYCLES) > 8)
        reload_edge += 2;
      plan_image(reload_edge - IMAGE_BITS, active);
      plan_update(reload_edge);
      reload_grid = first + FRAME_CYCLES * ((update_first_edge(reload_edge) - first) / FRAME_CYCLES);
      last = reload_grid + 10 * FRAME_CYCLES;
      count = int'((last - first) / FRAME_CYCLES) + 1;
      plan_stream(first, count, 11);
      wait_edge(last + LATENCY);
      for (longint b = cross_grid + 2 * FRAME_CYCLES; b <= reload_grid + FRAME_CYCLES; b += FRAME_CYCLES)
        expect_passthrough(b, $sformatf("ring_rst_n in clk cycle %0d of the update crossing", cycle));
      if (pass == 0) begin
        store_reference(first, count);
        if (!any_deviates(first, cross_grid))
          fail("frames before ring_rst_n never left pass-through");
        if (!any_deviates(reload_grid + 2 * FRAME_CYCLES, last))
          fail("frames after the reload never left pass-through");
      end else begin
        compare_reference(first, count, $sformatf("ring_rst_n asserted in clk cycle %0d of the update crossing", cycle));
      end
    end
  endtask

  initial begin : main
    string text;
    longint unsigned seed;

    clocks_running = 1'b0;
    failures = 0;
    edge_now = -1;
    sampled_edge = -1;
    ring_edge_now = -1;
    tck_rise_ns = 0.0;
    tck_fall_ns = 0.0;
    watchdog_edge = 1000000;
    monitor_from = 1000000000;
    held_value = '0;
    reset_seen = 1'b1;
    replaying = 1'b0;
    file_lanes = 0;
    file_period_ps = 0;
    end_edge = 0;
    window_first = 0;
    window_last = -1;
    for (int k = 0; k < TONE_SLOTS; k++) begin
      spur_increment[k] = '0;
      spur_given[k] = 1'b0;
    end
    tap_model = TEST_LOGIC_RESET;
    tap_capture_ns = 0.0;
    tap_update_ns = 0.0;

    rst_n = 1'b0;
    in_valid = 1'b0;
    in_i = '0;
    in_q = '0;
    in_gain = '0;
    ring_rst_n = 1'b0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    else
      period_ns = 7.2727;
    if (!$value$plusargs("vec=%s", vector_path))
      vector_path = {"tests/cases/", test_name, ".vec"};
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = scramble(seed);
    if (period_ns < 1.0 || period_ns > 100.0) begin
      fail($sformatf("clk period %0.4f ns out of range", period_ns));
      finish_bench();
    end
    set_timing();
    $display("test %s, clk period %0.4f ns, ring_clk %0.4f ns, tck %0.4f ns", test_name, period_ns, ring_period_ns,
             tck_period_ns);

    case (test_name)
      "workload", "grid", "tonemap", "loop", "resets": run_replay();
      "ring": test_ring();
      "tap": test_tap();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "reset_cross": test_reset_cross();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
