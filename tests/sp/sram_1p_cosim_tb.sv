`timescale 1ns/1ps

// Random co-simulation of the single-port SRAM model against the kit's model, A_DOUT compared each cycle
module sram_1p_cosim_tb;

  localparam real PERIOD_NS = 10.0;
  localparam int SETTLE_CYCLES = 12;
  localparam int SEGMENTS = 24;
  localparam int MIN_SEGMENT = 40;
  localparam int MAX_SEGMENT = 300;
  localparam int MAX_REPORTED = 20;
  localparam int WORDS = 256;

  // Least activity a passing run must show
  localparam int MIN_READS = 2000;
  localparam int MIN_KNOWN_READS = 2000;
  localparam int MIN_PARTIAL_WRITES = 200;
  localparam int MIN_IDLE_BOTH = 100;
  localparam int MIN_SWITCHES = 20;
  localparam int MIN_BIST_READS = 1000;
  localparam int MIN_FUNCTIONAL_READS = 500;

  typedef struct packed {
    logic        men;
    logic        wen;
    logic        ren;
    logic [7:0]  addr;
    logic [31:0] din;
    logic [31:0] bm;
  } pin_set_t;

  logic        clk;
  logic        bist_en;
  logic        dly;
  pin_set_t    functional;
  pin_set_t    bist;
  logic [31:0] model_dout;
  logic [31:0] kit_dout;

  // Both models under one scope named like a channel of the design, so +sram_fault reaches the model
  // as it does there. The model is compiled under another name, since the kit's has the macro's own.
  for (genvar c = 0; c < 1; c++) begin : g_channel
    sram_1p_model u_model (
      .A_CLK       (clk),
      .A_MEN       (functional.men),
      .A_WEN       (functional.wen),
      .A_REN       (functional.ren),
      .A_ADDR      (functional.addr),
      .A_DIN       (functional.din),
      .A_DLY       (dly),
      .A_DOUT      (model_dout),
      .A_BM        (functional.bm),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist.men),
      .A_BIST_WEN  (bist.wen),
      .A_BIST_REN  (bist.ren),
      .A_BIST_ADDR (bist.addr),
      .A_BIST_DIN  (bist.din),
      .A_BIST_BM   (bist.bm)
    );

    RM_IHPSG13_1P_256x32_c2_bm_bist u_kit (
      .A_CLK       (clk),
      .A_MEN       (functional.men),
      .A_WEN       (functional.wen),
      .A_REN       (functional.ren),
      .A_ADDR      (functional.addr),
      .A_DIN       (functional.din),
      .A_DLY       (dly),
      .A_DOUT      (kit_dout),
      .A_BM        (functional.bm),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist.men),
      .A_BIST_WEN  (bist.wen),
      .A_BIST_REN  (bist.ren),
      .A_BIST_ADDR (bist.addr),
      .A_BIST_DIN  (bist.din),
      .A_BIST_BM   (bist.bm)
    );
  end

  // Run state and counts
  string       violation;
  longint unsigned random_state;
  string       last_operation;
  int          cycle;
  int          failures;
  int          mismatches;
  logic [31:0] differing_bits;
  int          reads;
  int          bist_reads;
  int          known_reads;
  int          writes;
  int          partial_writes;
  int          write_throughs;
  int          idle_both;
  int          switches;
  int          march_operations;
  bit          read_pending;
  bit          violation_done;

  function automatic void fail(string message);
    failures++;
    if (failures <= MAX_REPORTED)
      $display("cosim: cycle %0d: %s", cycle, message);
    else if (failures == MAX_REPORTED + 1)
      $display("cosim: further failures are counted but not shown");
  endfunction

  // Pseudo-random numbers, independent of the simulator's generator
  function automatic logic [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int below(int limit);
    return int'(draw() % limit);
  endfunction

  // Addresses crowd at both ends half of the time, so words meet again soon
  function automatic logic [7:0] draw_address();
    logic [7:0] value;
    value = draw();
    return below(2) ? value : (value[7] ? {5'b11111, value[2:0]} : {5'b00000, value[2:0]});
  endfunction

  function automatic logic [31:0] draw_mask();
    int kind;
    kind = below(10);
    if (kind < 5)
      return '1;
    if (kind < 8)
      return draw();
    if (kind < 9)
      return '0;
    return 32'hff << (8 * below(4));
  endfunction

  // Junk for the pin set not in use, unknown now and then; its enable known, and high only where allowed
  function automatic pin_set_t draw_junk(bit enable_allowed);
    pin_set_t set;
    set.men = enable_allowed ? draw() : 1'b0;
    set.wen = draw();
    set.ren = draw();
    set.addr = draw();
    set.din = draw();
    set.bm = draw();
    if (below(8) == 0)
      {set.wen, set.ren, set.addr, set.din, set.bm} = 'x;
    return set;
  endfunction

  function automatic pin_set_t idle_set();
    pin_set_t set;
    set = draw_junk(1'b0);
    set.wen = draw();
    set.ren = draw();
    return set;
  endfunction

  function automatic pin_set_t read_set(logic [7:0] address);
    pin_set_t set;
    set = draw_junk(1'b0);
    set.men = 1'b1;
    set.ren = 1'b1;
    set.wen = 1'b0;
    set.addr = address;
    return set;
  endfunction

  function automatic pin_set_t write_set(logic [7:0] address, logic [31:0] data, logic [31:0] mask);
    pin_set_t set;
    set = draw_junk(1'b0);
    set.men = 1'b1;
    set.wen = 1'b1;
    set.ren = 1'b0;
    set.addr = address;
    set.din = data;
    set.bm = mask;
    return set;
  endfunction

  // A_DOUT of the last edge, bit by bit wherever the kit's model gives a known value
  task automatic compare();
    logic [31:0] differing;
    differing = '0;
    for (int b = 0; b < 32; b++)
      if (!$isunknown(kit_dout[b]) && model_dout[b] !== kit_dout[b])
        differing[b] = 1'b1;
    if (differing != '0) begin
      mismatches++;
      differing_bits |= differing;
      fail($sformatf("A_DOUT differs after %s: model %h, kit %h", last_operation, model_dout, kit_dout));
    end
    if (read_pending && !$isunknown(kit_dout))
      known_reads++;
  endtask

  // One cycle: the last edge's output is compared at the falling edge, then the pins change
  task automatic step(input logic next_bist_en, input pin_set_t active, input bit quiet, input string label);
    pin_set_t junk;
    @(negedge clk);
    compare();
    junk = draw_junk(!quiet);
    if (quiet)
      active.men = 1'b0;
    bist_en = next_bist_en;
    if (next_bist_en) begin
      bist = active;
      functional = junk;
    end else begin
      functional = active;
      bist = junk;
    end
    read_pending = active.men && active.ren;
    if (active.men && active.ren) begin
      reads++;
      if (next_bist_en)
        bist_reads++;
    end
    if (active.men && active.wen) begin
      writes++;
      if (active.bm != '1)
        partial_writes++;
    end
    if (active.men && active.wen && active.ren)
      write_throughs++;
    if (!active.men && active.wen && active.ren)
      idle_both++;
    last_operation = $sformatf("%s at %h on the %s pins", label, active.addr, next_bist_en ? "BIST" : "functional");
    cycle++;
  endtask

  // Pin set change with a quiet cycle on each side of the A_BIST_EN edge
  task automatic switch_pin_set(input logic next);
    step(bist_en, idle_set(), 1'b1, "quiet cycle before the change");
    if (violation == "quiet" && !violation_done && switches >= 3) begin
      step(next, read_set(draw_address()), 1'b0, "read in the cycle after the change");
      violation_done = 1'b1;
    end else begin
      step(next, idle_set(), 1'b1, "quiet cycle after the change");
    end
    switches++;
  endtask

  task automatic random_operation();
    int kind;
    pin_set_t set;
    kind = below(100);
    if (kind < 15) begin
      step(bist_en, idle_set(), 1'b0, "idle cycle");
    end else if (kind < 20) begin
      set = idle_set();
      set.men = 1'b1;
      set.wen = 1'b0;
      set.ren = 1'b0;
      step(bist_en, set, 1'b0, "enable without read or write");
    end else if (kind < 60) begin
      set = read_set(draw_address());
      if (violation == "dly" && !violation_done && reads > 100) begin
        dly = 1'b0;
        step(bist_en, set, 1'b0, "read with A_DLY low");
        dly = 1'b1;
        violation_done = 1'b1;
      end else begin
        step(bist_en, set, 1'b0, "read");
      end
    end else begin
      set = write_set(draw_address(), draw(), draw_mask());
      if (violation == "read_write" && kind >= 90) begin
        set.ren = 1'b1;
        step(bist_en, set, 1'b0, "write-through");
      end else begin
        step(bist_en, set, 1'b0, "write");
      end
    end
  endtask

  // March C- with solid data on the BIST pins, one operation a cycle, as the design's controller runs it
  task automatic march();
    logic [7:0] address;
    for (int a = 0; a < WORDS; a++)
      step(bist_en, write_set(8'(a), '0, '1), 1'b0, "March w0");
    march_operations += WORDS;
    for (int element = 1; element <= 4; element++) begin
      for (int n = 0; n < WORDS; n++) begin
        address = element <= 2 ? 8'(n) : 8'(WORDS - 1 - n);
        step(bist_en, read_set(address), 1'b0, $sformatf("March element %0d read", element));
        step(bist_en, write_set(address, element % 2 ? '1 : '0, '1), 1'b0,
             $sformatf("March element %0d write", element));
      end
      march_operations += 2 * WORDS;
    end
    for (int a = 0; a < WORDS; a++)
      step(bist_en, read_set(8'(a)), 1'b0, "March r0");
    march_operations += WORDS;
  endtask

  task automatic sweep();
    for (int a = 0; a < WORDS; a++)
      step(bist_en, read_set(8'(a)), 1'b0, "sweep read");
  endtask

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
    end
  end

  initial begin
    longint unsigned seed;
    failures = 0;
    mismatches = 0;
    differing_bits = '0;
    reads = 0;
    bist_reads = 0;
    known_reads = 0;
    writes = 0;
    partial_writes = 0;
    write_throughs = 0;
    idle_both = 0;
    switches = 0;
    march_operations = 0;
    cycle = 0;
    read_pending = 1'b0;
    violation_done = 1'b0;
    last_operation = "start";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed * 64'h9E37_79B9_7F4A_7C15 + 1;
    if (!$value$plusargs("violate=%s", violation))
      violation = "";
    if (violation != "" && violation != "read_write" && violation != "quiet" && violation != "dly") begin
      $display("cosim: +violate=%s is not read_write, quiet or dly", violation);
      $display("FAIL");
      $finish;
    end
    $display("cosim: seed %0d%s", seed, violation == "" ? "" : {", breaking the rule ", violation});

    // Quiet start, then every word written on the functional pins
    bist_en = 1'b0;
    dly = 1'b1;
    functional = '0;
    bist = '0;
    repeat (SETTLE_CYCLES)
      step(1'b0, idle_set(), 1'b1, "settling cycle");
    for (int a = 0; a < WORDS; a++)
      step(1'b0, write_set(8'(a), draw(), '1), 1'b0, "fill write");

    // Random segments on alternating pin sets, March C- on the BIST pins halfway
    for (int s = 0; s < SEGMENTS; s++) begin
      if (s == SEGMENTS / 2) begin
        if (!bist_en)
          switch_pin_set(1'b1);
        march();
      end
      if (s > 0)
        switch_pin_set(!bist_en);
      repeat (MIN_SEGMENT + below(MAX_SEGMENT - MIN_SEGMENT))
        random_operation();
    end

    // Every word read on both pin sets
    switch_pin_set(!bist_en);
    sweep();
    switch_pin_set(!bist_en);
    sweep();
    switch_pin_set(1'b0);
    step(1'b0, idle_set(), 1'b1, "last cycle");
    step(1'b0, idle_set(), 1'b1, "last cycle");

    $display("cosim: %0d cycles, %0d reads (%0d on the BIST pins), %0d writes (%0d with a partial mask), %0d write-throughs",
             cycle, reads, bist_reads, writes, partial_writes, write_throughs);
    $display("cosim: %0d idle cycles with A_REN and A_WEN high, %0d BIST_EN changes, %0d March C- operations",
             idle_both, switches, march_operations);
    $display("cosim: A_DOUT compared every cycle, %0d reads fully known in the kit's model, %0d mismatches, bits that differed %h",
             known_reads, mismatches, differing_bits);

    if (reads < MIN_READS || known_reads < MIN_KNOWN_READS || bist_reads < MIN_BIST_READS
        || reads - bist_reads < MIN_FUNCTIONAL_READS
        || partial_writes < MIN_PARTIAL_WRITES || idle_both < MIN_IDLE_BOTH || switches < MIN_SWITCHES
        || march_operations != 10 * WORDS)
      fail("the run fell short of the activity it must show");
    if (violation != "" && violation != "read_write" && !violation_done)
      fail($sformatf("the run found no place to break the rule %s", violation));
    if (violation == "read_write" && write_throughs == 0)
      fail("the run made no write-through");

    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("cosim: %0d checks failed", failures);
      $display("FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 100000);
    $display("cosim: watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
