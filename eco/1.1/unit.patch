diff -ruN a/tests/unit/trim_readback_tb.sv b/tests/unit/trim_readback_tb.sv
--- a/tests/unit/trim_readback_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/unit/trim_readback_tb.sv	2026-12-25 10:18:51.025733512 +0000
@@ -0,0 +1,545 @@
+`timescale 1ns/1ps
+
+// Unit bench of the trim readback: the TAP and trim_readback with a trim model whose bits clear over the
+// reset spread, crossing wires with random per-bit delays up to one clk period, and a host that checks every
+// capture. At clk periods above the functional one it also meets Update-DRs while a request is in flight.
+module trim_readback_tb;
+
+  real CLK_NS;
+  real TCK_NS;
+  real TCK_HIGH;
+  real SPREAD_NS;
+  real CROSS_NS;
+  real TRST_NS;
+  int  TRIALS;
+  int  MODE;
+  int  seed;
+  bit  no_ready;
+  real trst_after;
+  real rst_window;
+
+  logic clk;
+  logic tck;
+  logic trst_n;
+  logic tms;
+  logic tdi;
+  logic tdo;
+  logic tdo_en;
+  logic rst_n_port;
+  logic bist_start;
+  logic [11:0] bist_fail;
+  logic bist_done;
+
+  // TAP side of the crossings
+  logic        trim_request;
+  logic [2:0]  trim_tone_select;
+  logic        trim_acknowledge_tap;
+  logic [31:0] trim_snapshot_tap;
+  logic [2:0]  trim_snapshot_tone_tap;
+  logic        trim_good_tap;
+
+  // clk side of the crossings
+  logic        trim_request_clk;
+  logic [2:0]  trim_tone_select_clk;
+  logic        trim_acknowledge;
+  logic [31:0] trim_snapshot;
+  logic [2:0]  trim_snapshot_tone;
+  logic        trim_good;
+
+  // Trim model
+  logic [255:0] trim;
+  logic [255:0] leaf_rst_n;
+  logic         clean_rst_n;
+  logic         sync_stage0;
+  logic         sync_stage1;
+  logic         datapath_rst_n;
+  real          leaf_delay [256];
+  real          clean_delay;
+  longint       edge_count;
+
+  // Logical values of each tone, with the time from which the tone held them whole
+  logic [31:0] held_value [8][$];
+  real         held_from [8][$];
+  real         held_to [8][$];
+
+  int failures;
+  int captures;
+  int valid_captures;
+  int zero_captures;
+  int accepted;
+
+  tap_controller u_tap (
+    .tck                (tck),
+    .trst_n             (trst_n),
+    .tms                (tms),
+    .tdi                (tdi),
+    .tdo                (tdo),
+    .tdo_en             (tdo_en),
+    .bist_start         (bist_start),
+    .bist_done          (bist_done),
+    .bist_fail          (bist_fail),
+    .trim_request       (trim_request),
+    .trim_tone_select   (trim_tone_select),
+    .trim_acknowledge   (trim_acknowledge_tap),
+    .trim_snapshot      (trim_snapshot_tap),
+    .trim_snapshot_tone (trim_snapshot_tone_tap),
+    .trim_good          (trim_good_tap)
+  );
+
+  trim_readback u_readback (
+    .clk           (clk),
+    .rst_n         (clean_rst_n),
+    .trim          (trim),
+    .request       (trim_request_clk),
+    .tone_select   (trim_tone_select_clk),
+    .acknowledge   (trim_acknowledge),
+    .snapshot      (trim_snapshot),
+    .snapshot_tone (trim_snapshot_tone),
+    .good          (trim_good)
+  );
+
+  function automatic real cross_delay();
+    return CROSS_NS * real'($urandom_range(0, 1000)) / 1000.0;
+  endfunction
+
+  // Crossing wires
+  always @(trim_request) trim_request_clk <= #(cross_delay()) trim_request;
+  for (genvar b = 0; b < 3; b++) begin : g_tone
+    always @(trim_tone_select[b]) trim_tone_select_clk[b] <= #(cross_delay()) trim_tone_select[b];
+    always @(trim_snapshot_tone[b]) trim_snapshot_tone_tap[b] <= #(cross_delay()) trim_snapshot_tone[b];
+  end
+  for (genvar b = 0; b < 32; b++) begin : g_word
+    always @(trim_snapshot[b]) trim_snapshot_tap[b] <= #(cross_delay()) trim_snapshot[b];
+  end
+  always @(trim_acknowledge) trim_acknowledge_tap <= #(cross_delay()) trim_acknowledge;
+  always @(trim_good) trim_good_tap <= #(cross_delay()) trim_good;
+
+  // Clocks
+  initial begin
+    clk = 1'b0;
+    #(CLK_NS * real'($urandom_range(0, 999)) / 1000.0);
+    forever begin
+      #(CLK_NS / 2.0) clk = 1'b1;
+      #(CLK_NS / 2.0) clk = 1'b0;
+    end
+  end
+
+  initial begin
+    tck = 1'b0;
+    #(TCK_NS * real'($urandom_range(0, 999)) / 1000.0);
+    forever begin
+      #(TCK_NS - TCK_HIGH) tck = 1'b1;
+      #(TCK_HIGH) tck = 1'b0;
+    end
+  end
+
+  always @(posedge clk) edge_count <= edge_count + 1;
+
+  // Datapath reset: asynchronous assertion, release after two edges; each leaf sees it after its own delay
+  always @(posedge clk or negedge rst_n_port) begin
+    if (!rst_n_port) begin
+      sync_stage0 <= 1'b0;
+      sync_stage1 <= 1'b0;
+    end else begin
+      sync_stage0 <= 1'b1;
+      sync_stage1 <= sync_stage0;
+    end
+  end
+  assign datapath_rst_n = sync_stage1;
+
+  for (genvar b = 0; b < 256; b++) begin : g_leaf
+    always @(datapath_rst_n) leaf_rst_n[b] <= #(leaf_delay[b]) datapath_rst_n;
+    always @(posedge clk or negedge leaf_rst_n[b]) begin
+      if (!leaf_rst_n[b])
+        trim[b] <= 1'b0;
+      else if (loop_write && loop_tone == b / 32)
+        trim[b] <= loop_value[b % 32];
+    end
+  end
+  always @(datapath_rst_n) clean_rst_n <= #(clean_delay) datapath_rst_n;
+
+  // Loop steps at random edges
+  logic        loop_write;
+  int          loop_tone;
+  logic [31:0] loop_value;
+  int          loop_rate;
+
+  always @(posedge clk) begin
+    if (datapath_rst_n === 1'b1 && $urandom_range(0, 99) < loop_rate) begin
+      loop_write <= 1'b1;
+      loop_tone <= $urandom_range(0, 7);
+      loop_value <= $urandom;
+    end else begin
+      loop_write <= 1'b0;
+    end
+  end
+
+  // History of whole values: a step starts a new value; a reset that begins ends the value in hand at its first
+  // leaf, and 0 starts once every leaf of the tone has cleared
+  always @(posedge clk) begin
+    #0.001;
+    for (int t = 0; t < 8; t++)
+      if (trim[32*t +: 32] !== held_value[t][$] && (&leaf_rst_n[32*t +: 32])) begin
+        held_to[t][$] = $realtime;
+        held_value[t].push_back(trim[32*t +: 32]);
+        held_from[t].push_back($realtime);
+        held_to[t].push_back(1.0e30);
+      end
+  end
+
+  always @(negedge datapath_rst_n) begin
+    real first [8];
+    real last;
+    last = 0.0;
+    for (int t = 0; t < 8; t++) begin
+      first[t] = 1.0e30;
+      for (int b = 32 * t; b < 32 * t + 32; b++) begin
+        if (leaf_delay[b] < first[t]) first[t] = leaf_delay[b];
+        if (leaf_delay[b] > last) last = leaf_delay[b];
+      end
+      held_to[t][$] = $realtime + first[t];
+    end
+    #(last + 0.001);
+    for (int t = 0; t < 8; t++) begin
+      held_value[t].push_back('0);
+      held_from[t].push_back($realtime);
+      held_to[t].push_back(1.0e30);
+    end
+  end
+
+  // Host
+  task automatic fail(string text);
+    failures++;
+    if (failures <= 30)
+      $display("FAIL at %0.3f ns: %s", $realtime, text);
+  endtask
+
+  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
+    @(negedge tck);
+    tms <= tms_value;
+    tdi <= tdi_value;
+    @(posedge tck);
+    tdo_value = tdo;
+  endtask
+
+  real  last_capture_ns;
+  real  request_update_ns;
+  int   request_tone;
+  bit   request_live;
+
+  task automatic idle(int n);
+    logic s;
+    repeat (n) step(1'b0, 1'b0, s);
+  endtask
+
+  task automatic ir_scan(input logic [3:0] code);
+    logic s;
+    step(1'b1, 1'b0, s);
+    step(1'b1, 1'b0, s);
+    step(1'b0, 1'b0, s);
+    step(1'b0, 1'b0, s);
+    for (int i = 0; i < 4; i++)
+      step(i == 3, code[i], s);
+    step(1'b1, 1'b0, s);
+    step(1'b0, 1'b0, s);
+  endtask
+
+  // DR scan from Run-Test/Idle or Update-DR; returns after the rising edge into Update-DR
+  real tck_rises [$];
+  always @(posedge tck) tck_rises.push_back($realtime);
+
+  function automatic int rises_between(real from_ns, real to_ns);
+    int count;
+    count = 0;
+    for (int n = tck_rises.size() - 1; n >= 0 && tck_rises[n] > from_ns; n--)
+      if (tck_rises[n] <= to_ns)
+        count++;
+    return count;
+  endfunction
+
+  task automatic dr_scan(input int length, input logic [63:0] data_in, output logic [63:0] data_out,
+                         output int rises_at_capture);
+    logic s;
+    data_out = '0;
+    step(1'b1, 1'b0, s);
+    step(1'b0, 1'b0, s);
+    step(1'b0, 1'b0, s);
+    last_capture_ns = $realtime;
+    rises_at_capture = rises_between(request_update_ns, last_capture_ns);
+    for (int i = 0; i < length; i++) begin
+      step(i == length - 1, data_in[i], s);
+      data_out[i] = s;
+    end
+    step(1'b1, 1'b0, s);
+  endtask
+
+  function automatic bit value_held(int t, logic [31:0] value, real from_ns, real to_ns);
+    for (int n = 0; n < held_value[t].size(); n++)
+      if (held_value[t][n] === value && held_from[t][n] <= to_ns && held_to[t][n] >= from_ns)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Reset windows seen by the TB, for the expectation that a late capture reads the word
+  real reset_fall [$];
+  real reset_rise [$];
+  always @(negedge rst_n_port) reset_fall.push_back($realtime);
+  always @(posedge rst_n_port) reset_rise.push_back($realtime);
+  real trst_fall [$];
+  always @(negedge trst_n) trst_fall.push_back($realtime);
+
+  function automatic bit reset_near(real from_ns, real to_ns);
+    foreach (reset_fall[n]) begin
+      real rise;
+      rise = 1.0e30;
+      foreach (reset_rise[m])
+        if (reset_rise[m] > reset_fall[n] && reset_rise[m] < rise)
+          rise = reset_rise[m];
+      if (reset_fall[n] <= to_ns && rise + 4.0 * CLK_NS >= from_ns)
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic bit trst_since(real from_ns);
+    foreach (trst_fall[n])
+      if (trst_fall[n] >= from_ns)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  task automatic check_word(logic [35:0] word, int rises, int tone_asked);
+    captures++;
+    if ($isunknown(word)) begin
+      fail($sformatf("capture has unknown bits %h", word));
+      return;
+    end
+    if (word === '0) begin
+      zero_captures++;
+      if (request_live && rises >= 4 && !reset_near(request_update_ns, last_capture_ns) && !no_ready) begin
+        fail($sformatf("36 zeros %0d rising edges after the Update-DR at %0.3f with no reset near", rises,
+                       request_update_ns));
+      end
+      return;
+    end
+    valid_captures++;
+    if (word[3] !== 1'b1) begin
+      fail($sformatf("nonzero word %h without the valid bit", word));
+      return;
+    end
+    if (!request_live) begin
+      fail($sformatf("valid word %h with no request since trst_n", word));
+      return;
+    end
+    if (word[2:0] != 3'(request_tone)) begin
+      fail($sformatf("valid word of tone %0d, the request at %0.3f named %0d", word[2:0], request_update_ns,
+                     request_tone));
+      return;
+    end
+    if (!value_held(request_tone, word[35:4], request_update_ns, last_capture_ns))
+      fail($sformatf("valid word %h: tone %0d never held trim %h whole between %0.3f and %0.3f", word,
+                     request_tone, word[35:4], request_update_ns, last_capture_ns));
+  endtask
+
+  // One NCOTRIM scan with the tone of the next request; idles is the count of Run-Test/Idle edges after it
+  task automatic trim_scan(input int tone, input int idles);
+    logic [63:0] data_in;
+    logic [63:0] data_out;
+    int   rises;
+    data_in = {$urandom, $urandom};
+    data_in[2:0] = 3'(tone);
+    dr_scan(36, data_in, data_out, rises);
+    if (request_live)
+      check_word(data_out[35:0], rises, request_tone);
+    else if (data_out[35:0] !== '0)
+      fail($sformatf("capture %h before any request since trst_n", data_out[35:0]));
+    if (idles > 0) begin
+      logic s;
+      repeat (idles) step(1'b0, 1'b0, s);
+    end
+  endtask
+
+  // Capture-DR to Update-DR with no shift: the request names the tone that the capture left in bits 2:0
+  task automatic bare_update();
+    logic s;
+    step(1'b1, 1'b0, s);
+    step(1'b0, 1'b0, s);
+    step(1'b1, 1'b0, s);
+    step(1'b1, 1'b0, s);
+  endtask
+
+  // Requests as the TAP takes them
+  logic u_tap_request_before;
+  int   blocked;
+  always @(posedge tck) u_tap_request_before <= u_tap.trim_request;
+  always @(negedge tck) begin
+    if (u_tap.state == 4'd8 && u_tap.instruction == 4'b1001 && trst_n === 1'b1) begin
+      #0.001;
+      if (u_tap.trim_request !== u_tap_request_before) begin
+        accepted++;
+        request_live = 1'b1;
+        request_tone = int'(u_tap.trim_tone_select);
+        request_update_ns = $realtime;
+      end else begin
+        blocked++;
+        $display("blocked Update-DR at %0.3f: request %b ack_sync %b ack(clk) %b ack at tap %b, last trst fall %0.3f", $realtime,
+                 u_tap.trim_request, u_tap.acknowledge_sync, trim_acknowledge, trim_acknowledge_tap,
+                 trst_fall.size() > 0 ? trst_fall[$] : -1.0);
+      end
+    end
+  end
+
+  task automatic trst_pulse();
+    logic s;
+    @(negedge tck);
+    #(real'($urandom_range(0, 1000)) * trst_after / 1000.0);
+    trst_n = 1'b0;
+    tms <= 1'b1;
+    #(TRST_NS);
+    trst_n = 1'b1;
+    request_live = 1'b0;
+    step(1'b1, 1'b0, s);
+    step(1'b0, 1'b0, s);
+    ir_scan(4'b1001);
+  endtask
+
+  // rst_n pulses of 8 to 12 clk periods, from after_ns past the falling edge in Exit1-DR
+  task automatic rst_pulse(real after_ns);
+    @(negedge tck iff u_tap.state == 4'd5);
+    #(after_ns);
+    rst_n_port = 1'b0;
+    #(CLK_NS * real'($urandom_range(8000, 12000)) / 1000.0);
+    rst_n_port = 1'b1;
+  endtask
+
+  // Other instructions after the widening
+  task automatic check_instructions();
+    logic [63:0] data_out;
+    int   rises;
+    logic [3:0] codes [7];
+    ir_scan(4'b0001);
+    dr_scan(40, 64'hA5, data_out, rises);
+    idle(1);
+    if (data_out[31:0] !== 32'h2A5C0001 || data_out[39:32] !== 8'hA5)
+      fail($sformatf("IDCODE scan of 40 bits read %h", data_out[39:0]));
+    ir_scan(4'b1000);
+    dr_scan(20, 64'h0, data_out, rises);
+    idle(1);
+    if (data_out[14:0] !== 15'd0 || data_out[19:15] !== 5'd0)
+      fail($sformatf("MBIST scan of 20 bits read %h", data_out[19:0]));
+    codes = '{4'b1111, 4'b0000, 4'b0110, 4'b1011, 4'b0111, 4'b1010, 4'b1101};
+    foreach (codes[n]) begin
+      logic [3:0] code;
+      code = codes[n];
+      ir_scan(code);
+      dr_scan(8, 64'hB6, data_out, rises);
+      idle(1);
+      if (data_out[7:0] !== 8'h6C)
+        fail($sformatf("code %b: 8-bit scan read %h, expected the bypass bit then the input", code, data_out[7:0]));
+    end
+    ir_scan(4'b1001);
+  endtask
+
+  initial begin
+    string text;
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    void'($urandom(seed));
+    CLK_NS = 7.2727;
+    TCK_NS = 50.0;
+    SPREAD_NS = 5.86;
+    CROSS_NS = 7.2727;
+    TRST_NS = 50.0;
+    TRIALS = 400;
+    trst_after = 60.0;
+    rst_window = 110.0;
+    MODE = 0;
+    no_ready = $test$plusargs("noready");
+    loop_rate = 20;
+    if ($value$plusargs("clk=%s", text)) CLK_NS = text.atoreal();
+    if ($value$plusargs("tck=%s", text)) TCK_NS = text.atoreal();
+    if ($value$plusargs("spread=%s", text)) SPREAD_NS = text.atoreal();
+    if ($value$plusargs("cross=%s", text)) CROSS_NS = text.atoreal();
+    if ($value$plusargs("trst=%s", text)) TRST_NS = text.atoreal();
+    void'($value$plusargs("trials=%d", TRIALS));
+    void'($value$plusargs("mode=%d", MODE));
+    if ($value$plusargs("trst_after=%s", text)) trst_after = text.atoreal();
+    if ($value$plusargs("rst_window=%s", text)) rst_window = text.atoreal();
+    void'($value$plusargs("loop=%d", loop_rate));
+    TCK_HIGH = TCK_NS / 2.0;
+    if ($value$plusargs("high=%s", text)) TCK_HIGH = text.atoreal();
+    for (int b = 0; b < 256; b++) leaf_delay[b] = SPREAD_NS * real'($urandom_range(0, 1000)) / 1000.0;
+    clean_delay = SPREAD_NS * real'($urandom_range(0, 1000)) / 1000.0;
+    if ($value$plusargs("clean=%s", text)) clean_delay = text.atoreal();
+    $display("unit: clk %0.4f tck %0.1f high %0.1f spread %0.2f cross %0.2f trst %0.1f clean delay %0.2f mode %0d seed %0d",
+             CLK_NS, TCK_NS, TCK_HIGH, SPREAD_NS, CROSS_NS, TRST_NS, clean_delay, MODE, seed);
+    edge_count = 0;
+    failures = 0;
+    captures = 0;
+    valid_captures = 0;
+    zero_captures = 0;
+    accepted = 0;
+    blocked = 0;
+    request_live = 1'b0;
+    loop_write = 1'b0;
+    loop_tone = 0;
+    loop_value = '0;
+    bist_done = 1'b0;
+    bist_fail = '0;
+    tms = 1'b1;
+    tdi = 1'b0;
+    trst_n = 1'b0;
+    rst_n_port = 1'b0;
+    for (int t = 0; t < 8; t++) begin
+      held_value[t].push_back('0);
+      held_from[t].push_back(0.0);
+      held_to[t].push_back(1.0e30);
+    end
+    #(100.0);
+    trst_n = 1'b1;
+    #(3.0 * CLK_NS);
+    rst_n_port = 1'b1;
+    idle(2);
+    check_instructions();
+
+    for (int n = 0; n < TRIALS; n++) begin
+      int choice;
+      choice = $urandom_range(0, 99);
+      if (MODE == 1 || (MODE == 0 && choice < 8)) begin
+        // rst_n at a random point of the next request
+        fork
+          rst_pulse(real'($urandom_range(0, 1000)) * rst_window / 1000.0);
+        join_none
+        trim_scan($urandom_range(0, 7), $urandom_range(0, 2));
+      end else if (MODE == 5 || (MODE == 0 && choice < 20)) begin
+        // trst_n and rst_n overlapping around a request
+        fork
+          rst_pulse(real'($urandom_range(0, 1000)) * rst_window / 1000.0);
+        join_none
+        trim_scan($urandom_range(0, 7), 0);
+        trst_pulse();
+        trim_scan($urandom_range(0, 7), $urandom_range(0, 2));
+        trim_scan($urandom_range(0, 7), $urandom_range(0, 2));
+      end else if (MODE == 2 || (MODE == 0 && choice < 14)) begin
+        trim_scan($urandom_range(0, 7), 0);
+        trst_pulse();
+        trim_scan($urandom_range(0, 7), $urandom_range(0, 2));
+        trim_scan($urandom_range(0, 7), $urandom_range(0, 2));
+      end else if (choice < 40) begin
+        trim_scan($urandom_range(0, 7), 0);
+        repeat ($urandom_range(1, 3)) bare_update();
+        trim_scan($urandom_range(0, 7), $urandom_range(0, 3));
+      end else begin
+        trim_scan($urandom_range(0, 7), $urandom_range(0, 3));
+      end
+    end
+    idle(20);
+    $display("unit: %0d captures, %0d valid, %0d zeros, %0d requests accepted, %0d blocked, %0d failures", captures,
+             valid_captures, zero_captures, accepted, blocked, failures);
+    if (failures == 0)
+      $display("PASS");
+    else
+      $display("FAIL");
+    $finish;
+  end
+
+endmodule
