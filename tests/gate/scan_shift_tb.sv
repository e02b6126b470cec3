`timescale 1ns/1ps

// Scan shift through every chain of a netlist, with one capture cycle between two loads
module scan_shift_tb;

  localparam int MAX_CHAINS = 9;
  localparam real PERIOD_NS = 40.0;
  localparam real RING_OFFSET_NS = 13.0;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam int RESET_CYCLES = 10;
  localparam int CLEAR_CYCLES = 260;
  localparam int FRAME_DRAIN_CYCLES = 48;
  localparam int EXTRA_SHIFTS = 64;
  localparam int RING_PAUSE_CYCLES = 7;
  localparam int MAX_REPORTED = 20;
  localparam int MAX_SHIFTS = 8192;

  `include "alwar_scc_dut.svh"

  // Chains, as the netlist tracer found them
  int chain_count;
  int chain_length[MAX_CHAINS];
  int chain_clock[MAX_CHAINS];
  int chain_inverted[MAX_CHAINS];
  int longest;

  // Shift state of each chain
  bit     shifting;
  bit     captured[2];
  int     phase[MAX_CHAINS];
  int     shifts[MAX_CHAINS];
  int     compared[MAX_CHAINS];
  int     wrong[MAX_CHAINS];
  bit     pattern[MAX_CHAINS][MAX_SHIFTS];
  bit     ring_paused;
  int     failures;

  function automatic void fail(string message);
    failures++;
    if (failures <= MAX_REPORTED)
      $display("scan: %s", message);
    else if (failures == MAX_REPORTED + 1)
      $display("scan: further failures are counted but not shown");
  endfunction

  function automatic int plusarg_int(string name);
    int value;
    if (!$value$plusargs({name, "=%d"}, value)) begin
      $display("scan: plusarg +%s is missing", name);
      $display("FAIL");
      $finish;
    end
    return value;
  endfunction

  // Clocks
  // ring_clk runs at the shift period 13 ns behind clk and stops for a few cycles during the first
  // load, so a chain on the wrong clock shifts a different number of times from its neighbours.
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET_NS);
    forever begin
      #(PERIOD_NS / 2.0) ring_clk = !ring_paused;
      #(PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  end

  initial begin
    tck = 1'b0;
    forever begin
      #(TCK_PERIOD_NS / 2.0) tck = 1'b1;
      #(TCK_PERIOD_NS / 2.0) tck = 1'b0;
    end
  end

  // Capture edges
  // An edge with scan_en low captures: the chains of that clock then start a new load.
  always @(posedge clk)
    if (shifting && scan_en === 1'b0)
      captured[0] = 1'b1;

  always @(posedge ring_clk)
    if (shifting && scan_en === 1'b0)
      captured[1] = 1'b1;

  // One shift step of the chains of a clock, between its edges. After e shifts the last flop of a
  // chain of length L holds the bit driven before shift e - L + 1, so that bit is compared from
  // e = L on. Before that the chain shows what the capture loaded, which must not be unknown.
  task automatic shift_step(int clock);
    logic seen;
    bit   expected;
    bit   next;
    for (int c = 0; c < chain_count; c++) begin
      if (chain_clock[c] != clock)
        continue;
      if (captured[clock] && phase[c] == 0) begin
        phase[c] = 1;
        shifts[c] = 0;
      end
      seen = scan_out[c];
      if (shifts[c] >= chain_length[c]) begin
        expected = pattern[c][shifts[c] - chain_length[c]] ^ chain_inverted[c][0];
        if (seen !== expected) begin
          wrong[c]++;
          fail($sformatf("chain %0d, load %0d: scan_out after %0d shifts is %b, expected %b, the bit of shift %0d",
                         c, phase[c], shifts[c], seen, expected, shifts[c] - chain_length[c] + 1));
        end
        compared[c]++;
      end else if (phase[c] == 1 && $isunknown(seen)) begin
        wrong[c]++;
        fail($sformatf("chain %0d: scan_out after %0d shifts from the capture is %b", c, shifts[c], seen));
      end
      next = 1'($urandom);
      pattern[c][shifts[c]] = next;
      scan_in[c] = next;
      shifts[c]++;
    end
  endtask

  always @(negedge clk)
    if (shifting)
      shift_step(0);

  always @(negedge ring_clk)
    if (shifting)
      shift_step(1);

  function automatic bit loaded(int load);
    for (int c = 0; c < chain_count; c++)
      if (phase[c] != load || shifts[c] < chain_length[c] + EXTRA_SHIFTS)
        return 1'b0;
    return 1'b1;
  endfunction

  // Sequence
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    chain_count = plusarg_int("chains");
    if (chain_count < 1 || chain_count > MAX_CHAINS) begin
      $display("scan: %0d chains, the bench takes 1 to %0d", chain_count, MAX_CHAINS);
      $display("FAIL");
      $finish;
    end
    longest = 0;
    for (int c = 0; c < chain_count; c++) begin
      chain_length[c] = plusarg_int($sformatf("chain_length_%0d", c));
      chain_clock[c] = plusarg_int($sformatf("chain_clock_%0d", c));
      chain_inverted[c] = plusarg_int($sformatf("chain_inverted_%0d", c));
      if (chain_length[c] > longest)
        longest = chain_length[c];
      $display("scan: chain %0d, %0d flops on %s%s", c, chain_length[c], chain_clock[c] ? "ring_clk" : "clk",
               chain_inverted[c] ? ", inverted" : "");
    end
    if (longest + EXTRA_SHIFTS + RING_PAUSE_CYCLES + 16 > MAX_SHIFTS) begin
      $display("scan: a chain of %0d flops is longer than the bench can shift", longest);
      $display("FAIL");
      $finish;
    end

    // Functional start
    // All three resets, then one frame after the weight clear, so that every macro has been read
    // and its outputs hold a known word when the capture takes them.
    shifting = 1'b0;
    ring_paused = 1'b0;
    captured = '{1'b0, 1'b0};
    failures = 0;
    drive_idle_inputs();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (CLEAR_CYCLES + 8) @(negedge clk);
    in_valid = 1'b1;
    for (int n = 0; n < 168; n += 32) begin
      in_i[n +: 32] = $urandom;
      in_q[n +: 32] = $urandom;
    end
    in_gain = {$urandom, $urandom};
    @(negedge clk);
    in_valid = 1'b0;
    repeat (FRAME_DRAIN_CYCLES) @(negedge clk);

    // First load
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int c = 0; c < chain_count; c++) begin
      phase[c] = 0;
      shifts[c] = 0;
      compared[c] = 0;
      wrong[c] = 0;
    end
    @(posedge clk);
    shifting = 1'b1;
    repeat (longest / 2) @(negedge clk);
    ring_paused = 1'b1;
    repeat (RING_PAUSE_CYCLES) @(negedge clk);
    ring_paused = 1'b0;
    while (!loaded(0))
      @(negedge clk);

    // Capture
    // scan_en is low from one falling clk edge to the next, which holds one rising edge of each clock.
    scan_en = 1'b0;
    @(negedge clk);
    scan_en = 1'b1;

    // Second load
    while (!loaded(1))
      @(negedge clk);
    shifting = 1'b0;

    for (int c = 0; c < chain_count; c++)
      $display("scan: chain %0d compared %0d bits over two loads, %0d wrong", c, compared[c], wrong[c]);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("scan: %0d checks failed", failures);
      $display("FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 20000);
    $display("scan: watchdog at %0t", $time);
    $display("FAIL");
    $finish;
  end

endmodule
