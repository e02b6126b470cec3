// Output register of all twelve channels. The errors of a lane's earlier
// channels wait in staging registers, and the whole register loads at once
// with the last channel, through a clock gate that opens once per frame.
module frame_output
  import alwar_scc_pkg::*;
#(
  parameter int LANES = 2,
  localparam int C = CHANNELS / LANES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                err_valid,
  input  logic [2:0]          err_channel,
  input  logic [LANES*16-1:0] err_i,
  input  logic [LANES*16-1:0] err_q,
  output logic                out_valid,
  output logic [191:0]        out_i,
  output logic [191:0]        out_q
);

  logic [15:0] staged_i [LANES][C-1];
  logic [15:0] staged_q [LANES][C-1];
  logic        output_load;
  logic        output_clk;

  // Staging of the earlier channels
  always_ff @(posedge clk) begin
    for (int j = 0; j < C - 1; j++) begin
      if (err_valid && err_channel == 3'(j)) begin
        for (int l = 0; l < LANES; l++) begin
          staged_i[l][j] <= err_i[16*l +: 16];
          staged_q[l][j] <= err_q[16*l +: 16];
        end
      end
    end
  end

  // Output register, loaded at edge 31
  assign output_load = err_valid && err_channel == 3'(C - 1);

  // The gate stays open while rst_n is low, so that the register also clears
  // in a simulation whose reset starts low and never falls.
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (output_load || !rst_n),
    .test_mode (test_mode),
    .gclk      (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        for (int j = 0; j < C - 1; j++) begin
          out_i[16*(l*C+j) +: 16] <= staged_i[l][j];
          out_q[16*(l*C+j) +: 16] <= staged_q[l][j];
        end
        out_i[16*(l*C+C-1) +: 16] <= err_i[16*l +: 16];
        out_q[16*(l*C+C-1) +: 16] <= err_q[16*l +: 16];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= output_load;
    end
  end

endmodule
