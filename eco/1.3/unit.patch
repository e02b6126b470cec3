diff -ruN a/tests/unit/lane_config_tb.sv b/tests/unit/lane_config_tb.sv
--- a/tests/unit/lane_config_tb.sv
+++ b/tests/unit/lane_config_tb.sv
@@ -0,0 +1,655 @@
+`timescale 1ns/1ps
+
+// Unit bench of the lane's configuration copy
+module lane_config_tb;
+
+  localparam int LANES = 2;
+  localparam int T = 2 * LANES;
+  localparam int C = alwar_scc_pkg::CHANNELS / LANES;
+  localparam int FRAME_SLOTS = C * T;
+  localparam int GAP = 48;
+  localparam real CLK_NS = 7.2727;
+
+  typedef struct packed {
+    logic       cancel;
+    logic       update;
+    logic       loop;
+    logic [3:0] step;
+    logic [3:0] leak;
+  } lane_fields_t;
+
+  localparam int FIELD_BITS = $bits(lane_fields_t);
+  localparam int LEAK_BIT = 0;
+  localparam int STEP_BIT = 4;
+  localparam int LOOP_BIT = 8;
+  localparam int UPDATE_BIT = 9;
+  localparam int CANCEL_BIT = 10;
+
+  typedef struct packed {
+    logic                  parity;
+    lane_fields_t          fields;
+    logic [C-1:0][13:0]    sample_i;
+    logic [C-1:0][13:0]    sample_q;
+    logic [C-1:0][4:0]     gain;
+    logic [T-1:0][19:0]    tone_reference;
+  } frame_t;
+
+  typedef struct packed {
+    logic [2:0]  channel;
+    logic [15:0] error_i;
+    logic [15:0] error_q;
+  } error_event_t;
+
+  typedef struct packed {
+    logic [2:0]  channel;
+    logic [2:0]  tone_slot;
+    logic [7:0]  address;
+    logic [31:0] data;
+    logic        loop;
+    logic [41:0] rotation;
+    logic [5:0]  kp;
+    logic [5:0]  ki;
+  } write_event_t;
+
+  logic                clk;
+  logic                rst_n;
+  logic                scan_en;
+  logic                clear_busy;
+
+  logic                sel_valid;
+  logic [2:0]          sel_channel;
+  logic [2:0]          sel_tone_slot;
+  logic                sel_parity;
+  logic [2:0]          sel_tone;
+  logic [19:0]         sel_reference;
+
+  logic [C*14-1:0]     sample_i;
+  logic [C*14-1:0]     sample_q;
+  logic [C*5-1:0]      sample_gain;
+
+  alwar_scc_pkg::frame_config_t [1:0] frame_config;
+  logic [1:0]          frame_update;
+  logic [1:0]          frame_cancel;
+  logic [19:0]         product_ref;
+  logic [19:0]         gradient_ref;
+
+  logic [C-1:0]        rd_en;
+  logic [7:0]          rd_addr;
+  logic [C*32-1:0]     rd_data;
+  logic [C-1:0]        wr_en;
+  logic [7:0]          wr_addr;
+  logic [31:0]         wr_data;
+
+  logic                err_valid;
+  logic [2:0]          err_channel;
+  logic [15:0]         err_i;
+  logic [15:0]         err_q;
+
+  logic                rot_valid;
+  logic [41:0]         rot;
+  logic [2:0]          rot_slot;
+  logic [2:0]          rot_tone;
+  logic                rot_first;
+  logic                rot_last;
+  logic [5:0]          rot_kp;
+  logic [5:0]          rot_ki;
+
+  lms_lane #(
+    .LANES (LANES)
+  ) u_lane (
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .scan_en       (scan_en),
+    .sel_valid     (sel_valid),
+    .sel_channel   (sel_channel),
+    .sel_tone_slot (sel_tone_slot),
+    .sel_parity    (sel_parity),
+    .sel_tone      (sel_tone),
+    .sample_i      (sample_i),
+    .sample_q      (sample_q),
+    .sample_gain   (sample_gain),
+    .frame_config  (frame_config),
+    .frame_update  (frame_update),
+    .frame_cancel  (frame_cancel),
+    .clear_busy    (clear_busy),
+    .product_ref   (product_ref),
+    .gradient_ref  (gradient_ref),
+    .rd_en         (rd_en),
+    .rd_addr       (rd_addr),
+    .rd_data       (rd_data),
+    .wr_en         (wr_en),
+    .wr_addr       (wr_addr),
+    .wr_data       (wr_data),
+    .err_valid     (err_valid),
+    .err_channel   (err_channel),
+    .err_i         (err_i),
+    .err_q         (err_q),
+    .rot_valid     (rot_valid),
+    .rot           (rot),
+    .rot_slot      (rot_slot),
+    .rot_tone      (rot_tone),
+    .rot_first     (rot_first),
+    .rot_last      (rot_last),
+    .rot_kp        (rot_kp),
+    .rot_ki        (rot_ki)
+  );
+
+  // Clock and edge count
+  longint edge_count;
+
+  initial begin
+    clk = 1'b0;
+    forever begin
+      #(CLK_NS / 2.0) clk = 1'b1;
+      #(CLK_NS / 2.0) clk = 1'b0;
+    end
+  end
+
+  initial edge_count = 0;
+
+  always @(posedge clk) edge_count <= edge_count + 1;
+
+  // Weight memories
+  // We check the write-backs but do not store them, so that every frame's
+  // prediction reads the same words.
+  logic [31:0]  weights [C][256];
+  logic [C-1:0] read_enable [2];
+  logic [7:0]   read_address [2];
+
+  always @(posedge clk) begin
+    read_enable[0] <= rd_en;
+    read_address[0] <= rd_addr;
+    read_enable[1] <= read_enable[0];
+    read_address[1] <= read_address[0];
+    for (int j = 0; j < C; j++) begin
+      rd_data[32*j +: 32] <= read_enable[1][j] ? weights[j][read_address[1]] : '0;
+    end
+  end
+
+  // Product and gradient references
+  logic [19:0] reference_delay [1:T+4];
+
+  always @(posedge clk) begin
+    reference_delay[1] <= sel_reference;
+    for (int i = 2; i <= T + 4; i++) begin
+      reference_delay[i] <= reference_delay[i-1];
+    end
+    product_ref <= reference_delay[3];
+    gradient_ref <= reference_delay[T+4];
+  end
+
+  // Frame copy fields outside the lane
+  logic [17:0] tone_map [2];
+  logic [5:0]  kp [2];
+  logic [5:0]  ki [2];
+
+  function automatic alwar_scc_pkg::frame_config_t copy_config(input logic parity, input lane_fields_t fields);
+    return '{
+      tone_map: tone_map[parity],
+      ki:       ki[parity],
+      kp:       kp[parity],
+      leak:     fields.leak,
+      step:     fields.step,
+      loop:     fields.loop,
+      adapt:    1'b1,
+      cancel:   1'b1
+    };
+  endfunction
+
+  // Prediction
+  function automatic logic [15:0] saturate(input longint value);
+    if (value > 32767) begin
+      return 16'h7fff;
+    end else if (value < -32768) begin
+      return 16'h8000;
+    end else begin
+      return value[15:0];
+    end
+  endfunction
+
+  function automatic longint round_shift(input longint value, input int n);
+    return (value + (longint'(1) <<< (n - 1))) >>> n;
+  endfunction
+
+  function automatic longint leak_term(input longint weight, input logic [3:0] leak);
+    return leak == '0 ? 0 : weight >>> leak;
+  endfunction
+
+  function automatic void predict(
+    input  frame_t       frame,
+    input  lane_fields_t fields,
+    output error_event_t errors [C],
+    output write_event_t writes [FRAME_SLOTS]
+  );
+    for (int j = 0; j < C; j++) begin
+      longint x_i;
+      longint x_q;
+      longint sum_i;
+      longint sum_q;
+      longint e_i;
+      longint e_q;
+      logic [15:0] error_i;
+      logic [15:0] error_q;
+
+      x_i = longint'($signed(frame.sample_i[j]));
+      x_q = longint'($signed(frame.sample_q[j]));
+      sum_i = 0;
+      sum_q = 0;
+      for (int k = 0; k < T; k++) begin
+        logic [31:0] word;
+        longint w_i;
+        longint w_q;
+        longint c;
+        longint s;
+
+        word = weights[j][{frame.gain[j], tone_map[frame.parity][3*k +: 3]}];
+        w_i = longint'($signed(word[31:16]));
+        w_q = longint'($signed(word[15:0]));
+        c = longint'($signed(frame.tone_reference[k][19:10]));
+        s = longint'($signed(frame.tone_reference[k][9:0]));
+        sum_i += w_i * c - w_q * s;
+        sum_q += w_i * s + w_q * c;
+      end
+
+      if (fields.cancel) begin
+        error_i = saturate((x_i <<< 2) - round_shift(sum_i, 9));
+        error_q = saturate((x_q <<< 2) - round_shift(sum_q, 9));
+      end else begin
+        error_i = saturate(x_i <<< 2);
+        error_q = saturate(x_q <<< 2);
+      end
+      errors[j] = '{channel: 3'(j), error_i: error_i, error_q: error_q};
+      e_i = longint'($signed(error_i));
+      e_q = longint'($signed(error_q));
+
+      for (int k = 0; k < T; k++) begin
+        logic [7:0]  address;
+        logic [31:0] word;
+        longint      w_i;
+        longint      w_q;
+        longint      c;
+        longint      s;
+        longint      y_i;
+        longint      y_q;
+        longint      g_i;
+        longint      g_q;
+        longint      rotation;
+        logic [15:0] new_i;
+        logic [15:0] new_q;
+
+        address = {frame.gain[j], tone_map[frame.parity][3*k +: 3]};
+        word = weights[j][address];
+        w_i = longint'($signed(word[31:16]));
+        w_q = longint'($signed(word[15:0]));
+        c = longint'($signed(frame.tone_reference[k][19:10]));
+        s = longint'($signed(frame.tone_reference[k][9:0]));
+        y_i = w_i * c - w_q * s;
+        y_q = w_i * s + w_q * c;
+        g_i = e_i * c + e_q * s;
+        g_q = e_q * c - e_i * s;
+        new_i = saturate(w_i - leak_term(w_i, fields.leak) + round_shift(g_i, 9 + int'(fields.step)));
+        new_q = saturate(w_q - leak_term(w_q, fields.leak) + round_shift(g_q, 9 + int'(fields.step)));
+        rotation = e_q * y_i - e_i * y_q;
+        writes[j*T+k] = '{
+          channel:   3'(j),
+          tone_slot: 3'(k),
+          address:   address,
+          data:      {new_i, new_q},
+          loop:      fields.loop,
+          rotation:  rotation[41:0],
+          kp:        kp[frame.parity],
+          ki:        ki[frame.parity]
+        };
+      end
+    end
+  endfunction
+
+  // We take a change only where the old fields would give other outputs,
+  // since a missed load could pass unseen otherwise.
+  function automatic bit outputs_differ(input frame_t frame, input lane_fields_t old_fields, input lane_fields_t new_fields);
+    error_event_t errors_old [C];
+    error_event_t errors_new [C];
+    write_event_t writes_old [FRAME_SLOTS];
+    write_event_t writes_new [FRAME_SLOTS];
+
+    predict(frame, old_fields, errors_old, writes_old);
+    predict(frame, new_fields, errors_new, writes_new);
+    if (old_fields.update != new_fields.update) begin
+      return 1'b1;
+    end
+    for (int j = 0; j < C; j++) begin
+      if (errors_old[j] != errors_new[j]) begin
+        return 1'b1;
+      end
+    end
+    if (new_fields.update) begin
+      for (int s = 0; s < FRAME_SLOTS; s++) begin
+        if (writes_old[s] != writes_new[s]) begin
+          return 1'b1;
+        end
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // Expected outputs by edge
+  error_event_t expected_error [longint];
+  write_event_t expected_write [longint];
+  int           error_frame [longint];
+  int           write_frame [longint];
+  int           quiet_frame [longint];
+  string        frame_label [$];
+  int           checks;
+  int           failures;
+
+  task automatic report(input longint at, input int frame, input string what);
+    failures++;
+    if (failures <= 12) begin
+      $display("failure at edge %0d, %s: %s", at, frame < 0 ? "no frame" : frame_label[frame], what);
+    end
+  endtask
+
+  function automatic void expect_frame(input frame_t frame, input longint capture, input int index);
+    error_event_t errors [C];
+    write_event_t writes [FRAME_SLOTS];
+
+    predict(frame, frame.fields, errors, writes);
+    for (int j = 0; j < C; j++) begin
+      longint at;
+
+      at = capture + j * T + T + 6;
+      expected_error[at] = errors[j];
+      error_frame[at] = index;
+    end
+    if (frame.fields.update) begin
+      for (int s = 0; s < FRAME_SLOTS; s++) begin
+        longint at;
+
+        at = capture + s + T + 9;
+        expected_write[at] = writes[s];
+        write_frame[at] = index;
+      end
+    end else begin
+      quiet_frame[capture + FRAME_SLOTS + T + 9] = index;
+    end
+  endfunction
+
+  // Output checks, half a cycle after each edge
+  always @(negedge clk) begin
+    longint at;
+
+    at = edge_count;
+    if (expected_error.exists(at)) begin
+      error_event_t expected;
+
+      expected = expected_error[at];
+      expected_error.delete(at);
+      checks++;
+      if (!err_valid) begin
+        report(at, error_frame[at], $sformatf("no error output for channel %0d", expected.channel));
+      end else if (err_channel != expected.channel || err_i != expected.error_i || err_q != expected.error_q) begin
+        report(at, error_frame[at], $sformatf("error of channel %0d is channel %0d %h %h, expected %h %h",
+                                              expected.channel, err_channel, err_i, err_q,
+                                              expected.error_i, expected.error_q));
+      end
+    end else if (err_valid) begin
+      report(at, -1, $sformatf("error output for channel %0d out of turn", err_channel));
+    end
+
+    if (expected_write.exists(at)) begin
+      write_event_t expected;
+
+      expected = expected_write[at];
+      expected_write.delete(at);
+      checks++;
+      if (wr_en != C'(1) << expected.channel) begin
+        report(at, write_frame[at], $sformatf("write enables %b, expected channel %0d", wr_en, expected.channel));
+      end else if (wr_addr != expected.address || wr_data != expected.data) begin
+        report(at, write_frame[at], $sformatf("write-back of channel %0d slot %0d is %h %h, expected %h %h",
+                                              expected.channel, expected.tone_slot, wr_addr, wr_data,
+                                              expected.address, expected.data));
+      end else if (rot_valid != expected.loop) begin
+        report(at, write_frame[at], $sformatf("rotation valid %b, expected %b", rot_valid, expected.loop));
+      end else if (rot != expected.rotation || rot_slot != expected.tone_slot || rot_tone != expected.address[2:0]
+                   || rot_first != (expected.channel == 0) || rot_last != (expected.channel == C - 1)
+                   || rot_kp != expected.kp || rot_ki != expected.ki) begin
+        report(at, write_frame[at], $sformatf("rotation of channel %0d slot %0d is %h, expected %h",
+                                              expected.channel, expected.tone_slot, rot, expected.rotation));
+      end
+    end else if (wr_en != '0 || rot_valid) begin
+      report(at, -1, $sformatf("write-back %b or rotation %b out of turn", wr_en, rot_valid));
+    end
+
+    // Frames without update
+    if (quiet_frame.exists(at)) begin
+      quiet_frame.delete(at);
+      checks++;
+    end
+  end
+
+  // Frames
+  function automatic lane_fields_t random_fields();
+    lane_fields_t fields;
+
+    fields = FIELD_BITS'($urandom_range(0, (1 << FIELD_BITS) - 1));
+    if (fields.update) begin
+      fields.cancel = 1'b1;
+    end
+    return fields;
+  endfunction
+
+  function automatic logic [9:0] random_reference_part();
+    logic [9:0] magnitude;
+
+    magnitude = 10'($urandom_range(128, 511));
+    return $urandom_range(0, 1) ? -magnitude : magnitude;
+  endfunction
+
+  function automatic frame_t random_frame(input logic parity, input lane_fields_t fields);
+    frame_t frame;
+
+    frame.parity = parity;
+    frame.fields = fields;
+    for (int j = 0; j < C; j++) begin
+      frame.sample_i[j] = 14'($urandom());
+      frame.sample_q[j] = 14'($urandom());
+      frame.gain[j] = 5'($urandom_range(0, 31));
+    end
+    for (int k = 0; k < T; k++) begin
+      frame.tone_reference[k] = {random_reference_part(), random_reference_part()};
+    end
+    return frame;
+  endfunction
+
+  // We change the inputs a quarter period after an edge. The simulator may
+  // resume a process woken by the edge before the design's registers sample,
+  // and would then take a change made at the edge itself one edge early.
+  task automatic after_edge();
+    @(posedge clk);
+    #(CLK_NS / 4.0);
+  endtask
+
+  task automatic issue_frame(input frame_t frame, input string label);
+    longint capture;
+    int     index;
+
+    frame_label.push_back(label);
+    index = frame_label.size() - 1;
+    after_edge();
+    capture = edge_count;
+    expect_frame(frame, capture, index);
+
+    // Capture edge
+    frame_config[frame.parity] = copy_config(frame.parity, frame.fields);
+    frame_cancel[frame.parity] = frame.fields.cancel;
+    frame_update[frame.parity] = frame.fields.update;
+    sample_i = frame.sample_i;
+    sample_q = frame.sample_q;
+    sample_gain = frame.gain;
+
+    // Slot selects
+    for (int s = 0; s < FRAME_SLOTS; s++) begin
+      if (s > 0) begin
+        after_edge();
+      end
+      sel_valid = 1'b1;
+      sel_channel = 3'(s / T);
+      sel_tone_slot = 3'(s % T);
+      sel_parity = frame.parity;
+      sel_tone = tone_map[frame.parity][3*(s%T) +: 3];
+      sel_reference = frame.tone_reference[s % T];
+    end
+  endtask
+
+  task automatic idle(input int edges);
+    after_edge();
+    sel_valid = 1'b0;
+    sel_reference = '0;
+    repeat (edges - 1) after_edge();
+  endtask
+
+  // One field bit of one frame copy changes alone, between frames that
+  // alternate parity as the sequencer's do
+  task automatic bit_trial(input logic parity, input int field_bit, input logic rise);
+    lane_fields_t old_fields;
+    lane_fields_t new_fields;
+    lane_fields_t other;
+    frame_t       changed;
+    string        name;
+    bit           visible;
+
+    if (field_bit >= CANCEL_BIT) begin
+      name = "cancel";
+    end else if (field_bit >= UPDATE_BIT) begin
+      name = "update";
+    end else if (field_bit >= LOOP_BIT) begin
+      name = "loop";
+    end else if (field_bit >= STEP_BIT) begin
+      name = $sformatf("step[%0d]", field_bit - STEP_BIT);
+    end else begin
+      name = $sformatf("leak[%0d]", field_bit - LEAK_BIT);
+    end
+    name = $sformatf("copy %0d %s %0d to %0d", parity, name, !rise, rise);
+
+    // Fields and frame
+    // A large step or leak can hide a change of one of its bits in a frame
+    // whose gradients or weights are small, so we draw again until the
+    // change shows.
+    visible = 1'b0;
+    for (int draw = 0; draw < 32 && !visible; draw++) begin
+      old_fields = random_fields();
+      case (field_bit)
+        CANCEL_BIT: begin
+          old_fields.update = 1'b0;
+        end
+        UPDATE_BIT: begin
+          old_fields.cancel = 1'b1;
+        end
+        default: begin
+          old_fields.cancel = 1'b1;
+          old_fields.update = 1'b1;
+        end
+      endcase
+      old_fields[field_bit] = !rise;
+      new_fields = old_fields;
+      new_fields[field_bit] = rise;
+      changed = random_frame(parity, new_fields);
+      visible = outputs_differ(changed, old_fields, new_fields);
+    end
+    if (!visible) begin
+      failures++;
+      $display("failure: %s (fields %b to %b) cannot show at the outputs of its frame", name, old_fields, new_fields);
+    end
+    other = random_fields();
+
+    issue_frame(random_frame(!parity, other), {name, ", other copy set"});
+    issue_frame(random_frame(parity, old_fields), {name, ", copy set"});
+    issue_frame(random_frame(!parity, other), {name, ", other copy held"});
+    issue_frame(changed, {name, ", bit changed"});
+    issue_frame(random_frame(!parity, other), {name, ", other copy after the load"});
+    idle(GAP);
+  endtask
+
+  // Run
+  initial begin
+    rst_n = 1'b1;
+    scan_en = 1'b0;
+    clear_busy = 1'b1;
+    sel_valid = 1'b0;
+    sel_channel = '0;
+    sel_tone_slot = '0;
+    sel_parity = 1'b0;
+    sel_tone = '0;
+    sel_reference = '0;
+    sample_i = '0;
+    sample_q = '0;
+    sample_gain = '0;
+    frame_config = '0;
+    frame_update = '0;
+    frame_cancel = '0;
+    checks = 0;
+    failures = 0;
+
+    for (int j = 0; j < C; j++) begin
+      for (int a = 0; a < 256; a++) begin
+        logic [15:0] w_i;
+        logic [15:0] w_q;
+
+        w_i = 16'($urandom_range(4096, 32767));
+        w_q = 16'($urandom_range(4096, 32767));
+        weights[j][a] = {$urandom_range(0, 1) ? -w_i : w_i, $urandom_range(0, 1) ? -w_q : w_q};
+      end
+    end
+    for (int p = 0; p < 2; p++) begin
+      tone_map[p] = 18'($urandom());
+      kp[p] = 6'($urandom());
+      ki[p] = 6'($urandom());
+    end
+
+    // Reset and weight clear
+    // We give rst_n a falling edge, since the valid flags sit behind a gate
+    // and a two-state simulation that starts in reset would never clear them.
+    #(2.3 * CLK_NS);
+    rst_n = 1'b0;
+    repeat (8) after_edge();
+    rst_n = 1'b1;
+    repeat (16) after_edge();
+    clear_busy = 1'b0;
+    repeat (4) after_edge();
+
+    // Bit trials
+    for (int p = 0; p < 2; p++) begin
+      for (int b = 0; b < FIELD_BITS; b++) begin
+        bit_trial(1'(p), b, 1'b1);
+        bit_trial(1'(p), b, 1'b0);
+      end
+    end
+    idle(GAP);
+
+    // Verdict
+    if (expected_error.size() != 0 || expected_write.size() != 0 || quiet_frame.size() != 0) begin
+      failures++;
+      $display("failure: %0d expected outputs never checked",
+               expected_error.size() + expected_write.size() + quiet_frame.size());
+    end
+    if (checks == 0) begin
+      failures++;
+    end
+    $display("unit: %0d checks, %0d frames, %0d failures", checks, frame_label.size(), failures);
+    if (failures == 0) begin
+      $display("PASS");
+    end else begin
+      $display("FAIL");
+    end
+    $finish;
+  end
+
+  // Watchdog
+  initial begin
+    #(20000.0 * CLK_NS);
+    $display("unit: timeout at edge %0d", edge_count);
+    $display("FAIL");
+    $finish;
+  end
+
+endmodule
