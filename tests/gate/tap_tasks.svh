// TAP access for the gate-level benches

  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A5C_0001;

  // One tck period: tms and tdi change on the falling edge, and tdo, which the design moves on the
  // falling edge, is read at the next rising edge.
  task automatic tap_cycle(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  // From Test-Logic-Reset, Run-Test/Idle or Update-*, through Shift-IR back to Run-Test/Idle
  task automatic tap_ir_scan(input logic [3:0] code, output logic [3:0] captured);
    logic sampled;
    tap_cycle(1'b0, 1'b0, sampled);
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
  endtask

  // From Test-Logic-Reset or Run-Test/Idle, a data register scan of length bits back to Run-Test/Idle
  task automatic tap_dr_scan(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic sampled;
    data_out = '0;
    tap_cycle(1'b0, 1'b0, sampled);
    tap_cycle(1'b1, 1'b0, sampled);
    tap_cycle(1'b0, 1'b0, sampled);
    tap_cycle(1'b0, 1'b0, sampled);
    for (int n = 0; n < length; n++) begin
      tap_cycle(n == length - 1, data_in[n], sampled);
      data_out[n] = sampled;
    end
    tap_cycle(1'b1, 1'b0, sampled);
    tap_cycle(1'b0, 1'b0, sampled);
  endtask
