`timescale 1ns/1ps

// Memory BIST through the TAP: a run must pass on every macro, or with +sram_fault=N fail on macro N alone
module bist_tb;

  localparam real PERIOD_NS = 7.2727;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam int RST_CYCLES = 8;
  localparam int MBIST_BITS = 15;
  localparam int RUN_CYCLES = 2566;
  localparam int CLEAR_CYCLES = 260;
  localparam int POLL_LIMIT = 100;

  `include "alwar_scc_dut.svh"
  `include "tap_tasks.svh"

  int failures;

  function automatic void fail(string message);
    failures++;
    $display("bist: at %0.3f ns: %s", $realtime, message);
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

  task automatic mbist_scan(input logic run, output logic [14:0] value);
    logic [63:0] data_out;
    tap_dr_scan(MBIST_BITS, {63'd0, run}, data_out);
    value = data_out[14:0];
  endtask

  initial begin
    int          fault;
    int          polls;
    real         start_ns;
    logic [3:0]  captured;
    logic [14:0] value;
    logic [14:0] expected;

    failures = 0;
    expected = 15'b000_0000_0000_0010;
    if ($value$plusargs("sram_fault=%d", fault)) begin
      if (fault < 0 || fault > 11) begin
        $display("bist: +sram_fault=%0d names no channel", fault);
        $display("FAIL");
        $finish;
      end
      expected[fault + 3] = 1'b1;
      expected[2] = 1'b1;
      $display("bist: the macro of channel %0d has a stuck data bit", fault);
    end

    // All three resets together
    drive_idle_inputs();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (RST_CYCLES * 4) @(negedge clk);
    @(negedge tck);
    trst_n = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // MBIST selected, then a 1 into the run bit
    tap_ir_scan(IR_MBIST, captured);
    if (captured !== IR_CAPTURE)
      fail($sformatf("instruction register captured %b, expected %b", captured, IR_CAPTURE));
    mbist_scan(1'b1, value);
    if (value !== '0)
      fail($sformatf("MBIST register captured %b before any run, expected 15 zeros", value));
    start_ns = $realtime;

    // Polls shift zeros in, which lowers the request once the run has started
    polls = 0;
    do begin
      mbist_scan(1'b0, value);
      polls++;
      if ($isunknown(value))
        fail($sformatf("MBIST register captured %b", value));
    end while (value[1] !== 1'b1 && polls < POLL_LIMIT);

    if (value[1] !== 1'b1) begin
      fail($sformatf("no done after %0d polls", polls));
    end else begin
      $display("bist: done after %0.1f us, %0d polls", ($realtime - start_ns) / 1000.0, polls);
      if ($realtime - start_ns < (RUN_CYCLES + CLEAR_CYCLES) * PERIOD_NS * 0.9)
        fail("done came sooner than the weight clear and a March C- run");
      $display("bist: MBIST register %b, fail %b, fail_any %b, done %b", value, value[14:3], value[2], value[1]);
      if (value !== expected)
        fail($sformatf("MBIST register %b, expected %b", value, expected));
      mbist_scan(1'b0, value);
      if (value !== expected)
        fail($sformatf("second read gave %b, expected %b again", value, expected));
    end

    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("bist: %0d checks failed", failures);
      $display("FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("bist: watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
