`timescale 1ns/1ps

// Resets from an unknown start, each alone at its minimum length: the outputs each one governs must be known
module reset_x_tb;

  localparam real PERIOD_NS = 7.2727;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam int SETTLE_CYCLES = 20;
  localparam int RST_CYCLES = 8;
  localparam int RING_RST_CYCLES = 4;
  localparam int CLEAR_CYCLES = 260;
  localparam int FRAME_CYCLES = 24;
  localparam int LATENCY = 31;
  localparam int FRAMES = 4;
  localparam int IMAGE_BITS = 297;
  localparam int MAX_REPORTED = 20;

  `include "alwar_scc_dut.svh"
  `include "tap_tasks.svh"

  string        order;
  int           failures;
  bit           watch_frame;
  bit           watch_ring;
  bit           watch_tap;
  bit           tap_known;
  bit           ring_known;
  int           outputs_seen;
  int           data_unknown_cycles;
  logic [191:0] sent_i[$];
  logic [191:0] sent_q[$];

  function automatic void fail(string message);
    failures++;
    if (failures <= MAX_REPORTED)
      $display("reset_x: at %0.3f ns: %s", $realtime, message);
    else if (failures == MAX_REPORTED + 1)
      $display("reset_x: further failures are counted but not shown");
  endfunction

  // Clocks at the functional rates, each with its own phase
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3.1;
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  end

  initial begin
    tck = 1'b0;
    #1.7;
    forever begin
      #(TCK_PERIOD_NS / 2.0) tck = 1'b1;
      #(TCK_PERIOD_NS / 2.0) tck = 1'b0;
    end
  end

  // Watched outputs
  // Each control output is watched from its own reset on, between the edges of its clock. out_i
  // and out_q are data: rst_n clears them, and a frame then loads them from the configuration image,
  // which only ring_rst_n makes known, so they are compared only while that holds.
  always @(negedge clk)
    if (watch_frame) begin
      if ($isunknown(out_valid))
        fail($sformatf("out_valid is %b", out_valid));
      if ($isunknown({out_i, out_q}))
        data_unknown_cycles++;
      if (out_valid === 1'b1) begin
        if (outputs_seen >= sent_i.size())
          fail("out_valid high with no frame outstanding");
        else if ((outputs_seen == 0 || ring_known) && {out_i, out_q} !== {sent_i[outputs_seen], sent_q[outputs_seen]})
          fail($sformatf("output %0d is not the frame's input shifted left by two", outputs_seen));
        outputs_seen++;
      end
    end

  always @(negedge ring_clk)
    if (watch_ring && $isunknown(ring_out))
      fail($sformatf("ring_out is %b", ring_out));

  always @(negedge tck) begin
    #(TCK_PERIOD_NS / 4.0);
    if (watch_tap && $isunknown({tdo, tdo_en}))
      fail($sformatf("tdo is %b and tdo_en %b", tdo, tdo_en));
  end

  // rst_n
  // out_valid, out_i and out_q clear at once. Frames after the weight clear then need the frame timer
  // and the BIST controller known, and the controller samples the TAP's run request, which only
  // trst_n makes known. Without it no frame is offered, and out_valid is watched just as long.
  task automatic apply_rst_n();
    logic [191:0] shifted_i;
    logic [191:0] shifted_q;
    @(negedge clk);
    rst_n = 1'b0;
    #(PERIOD_NS / 4.0);
    if (out_valid !== 1'b0 || out_i !== '0 || out_q !== '0)
      fail("out_valid, out_i and out_q are not zero before the first clk edge in rst_n");
    watch_frame = 1'b1;
    repeat (RST_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (CLEAR_CYCLES + 4) @(negedge clk);
    if (out_i !== '0 || out_q !== '0)
      fail("out_i and out_q are not zero at the end of the weight clear");
    if (!tap_known) begin
      $display("reset_x: rst_n before trst_n: out_valid watched with no frame offered");
      repeat (FRAMES * FRAME_CYCLES + LATENCY + 2) @(negedge clk);
      watch_frame = 1'b0;
      return;
    end

    for (int f = 0; f < FRAMES; f++) begin
      in_valid = 1'b1;
      for (int n = 0; n < 168; n += 32) begin
        in_i[n +: 32] = $urandom;
        in_q[n +: 32] = $urandom;
      end
      in_gain = {$urandom, $urandom};
      for (int c = 0; c < 12; c++) begin
        shifted_i[16*c +: 16] = {in_i[14*c +: 14], 2'b00};
        shifted_q[16*c +: 16] = {in_q[14*c +: 14], 2'b00};
      end
      sent_i.push_back(shifted_i);
      sent_q.push_back(shifted_q);
      @(negedge clk);
      in_valid = 1'b0;
      repeat (FRAME_CYCLES - 1) @(negedge clk);
    end
    repeat (LATENCY + 2 - FRAME_CYCLES) @(negedge clk);
    if (outputs_seen != FRAMES)
      fail($sformatf("%0d out_valid pulses for %0d frames", outputs_seen, FRAMES));
  endtask

  // ring_rst_n
  // Ones shifted in must push out 297 zeros first, so every bit of the shift stage was cleared.
  task automatic apply_ring_rst_n();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RST_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    watch_ring = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_shift = 1'b1;
    ring_in = 1'b1;
    for (int k = 0; k <= IMAGE_BITS; k++) begin
      if (ring_out !== (k == IMAGE_BITS))
        fail($sformatf("ring_out is %b after %0d shifts, expected %b", ring_out, k, k == IMAGE_BITS));
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_known = 1'b1;
  endtask

  // trst_n
  // The TAP must then read its instruction capture and identification code with tdo and tdo_en known.
  task automatic apply_trst_n();
    logic [3:0]  captured;
    logic [63:0] data_out;
    @(negedge tck);
    trst_n = 1'b0;
    watch_tap = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    repeat (4) @(negedge tck);
    tap_dr_scan(32, 64'h0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE read %h, expected %h", data_out[31:0], IDCODE_VALUE));
    tap_ir_scan(IR_IDCODE, captured);
    if (captured !== IR_CAPTURE)
      fail($sformatf("instruction register captured %b, expected %b", captured, IR_CAPTURE));
    repeat (4) @(negedge tck);
    tap_known = 1'b1;
  endtask

  initial begin
    string name;
    failures = 0;
    watch_frame = 1'b0;
    watch_ring = 1'b0;
    watch_tap = 1'b0;
    tap_known = 1'b0;
    ring_known = 1'b0;
    outputs_seen = 0;
    data_unknown_cycles = 0;
    drive_idle_inputs();
    if (!$value$plusargs("resets=%s", order))
      order = "";

    // Clocks run with the design unknown, then each named reset in turn, none overlapping another
    repeat (SETTLE_CYCLES) @(negedge clk);
    name = "";
    for (int n = 0; n <= order.len(); n++) begin
      if (n < order.len() && order[n] != ",") begin
        name = {name, string'(order[n])};
        continue;
      end
      $display("reset_x: %s alone", name);
      case (name)
        "rst_n":      apply_rst_n();
        "ring_rst_n": apply_ring_rst_n();
        "trst_n":     apply_trst_n();
        default:      fail($sformatf("+resets names %s, not rst_n, ring_rst_n or trst_n", name));
      endcase
      name = "";
    end

    $display("reset_x: at the end out_valid %b, ring_out %b, tdo %b, tdo_en %b, unknown bits in out_i or out_q in %0d cycles",
             out_valid, ring_out, tdo, tdo_en, data_unknown_cycles);
    if (failures == 0 && order != "") begin
      $display("PASS");
    end else begin
      $display("reset_x: %0d checks failed", failures);
      $display("FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("reset_x: watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
