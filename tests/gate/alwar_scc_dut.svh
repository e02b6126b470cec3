// Ports of alwar_scc and the design under test, shared by the gate-level benches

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

  // Field-mode inputs at rest, resets released
  task automatic drive_idle_inputs();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    tms = 1'b1;
    tdi = 1'b0;
    in_valid = 1'b0;
    in_i = '0;
    in_q = '0;
    in_gain = '0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  endtask
