`timescale 1ns/1ps

// Behavioural model of the two-port 256x32 SRAM macro with BIST pins
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  localparam logic [31:0] FAULT_BIT = 32'h0000_0400;
  localparam int QUIET_EDGES = 8;

  logic [31:0] memory [256];
  logic [31:0] stuck_bits;
  logic        history_valid;
  logic        checking;
  int          quiet_count;
  logic        previous_a_bist_en;
  logic        previous_b_bist_en;
  logic        previous_enables;

  // Pin set chosen by *_BIST_EN
  wire        a_clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        a_enable  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        a_write   = a_enable & (A_BIST_EN ? A_BIST_WEN : A_WEN);
  wire        a_read    = a_enable & (A_BIST_EN ? A_BIST_REN : A_REN);
  wire [7:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data    = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_mask    = A_BIST_EN ? A_BIST_BM : A_BM;

  wire        b_clock   = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire        b_enable  = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire        b_write   = b_enable & (B_BIST_EN ? B_BIST_WEN : B_WEN);
  wire        b_read    = b_enable & (B_BIST_EN ? B_BIST_REN : B_REN);
  wire [7:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_data    = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_mask    = B_BIST_EN ? B_BIST_BM : B_BM;

  wire        any_enable = A_MEN | B_MEN | A_BIST_MEN | B_BIST_MEN;

  function automatic bit contains(string text, string part);
    for (int n = 0; n + part.len() <= text.len(); n++)
      if (text.substr(n, n + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Injected fault
  initial begin
    int channel;
    stuck_bits = '0;
    history_valid = 1'b0;
    checking = 1'b0;
    quiet_count = 0;
    if ($value$plusargs("sram_fault=%d", channel))
      if (contains($sformatf("%m"), $sformatf("g_channel[%0d]", channel))) begin
        stuck_bits = FAULT_BIT;
        $display("%m: data bit 10 stuck at 1");
      end
  end

  // Port A
  always @(posedge a_clock) begin
    if (a_write === 1'b1) begin
      memory[a_address] <= (memory[a_address] & ~a_mask) | (a_data & a_mask) | stuck_bits;
      if (a_read === 1'b1)
        A_DOUT <= (memory[a_address] & ~a_mask) | (a_data & a_mask) | stuck_bits;
    end else if (a_read === 1'b1) begin
      if (b_write === 1'b1 && b_address === a_address)
        A_DOUT <= 'x;
      else
        A_DOUT <= memory[a_address] | stuck_bits;
    end
  end

  // Port B
  always @(posedge b_clock) begin
    if (b_write === 1'b1) begin
      memory[b_address] <= (memory[b_address] & ~b_mask) | (b_data & b_mask) | stuck_bits;
      if (b_read === 1'b1)
        B_DOUT <= (memory[b_address] & ~b_mask) | (b_data & b_mask) | stuck_bits;
    end else if (b_read === 1'b1) begin
      if (a_write === 1'b1 && a_address === b_address)
        B_DOUT <= 'x;
      else
        B_DOUT <= memory[b_address] | stuck_bits;
    end
  end

  // Usage rules of the macro, checked on A_CLK since all four clock pins share one clock here. The checks
  // start once both *_BIST_EN and all enables have been low for QUIET_EDGES edges, which the design's
  // reset gives, so that a random power-up state before the reset acts is not judged.
  always @(posedge A_CLK) begin
    if (!checking) begin
      if ({A_BIST_EN, B_BIST_EN, any_enable} === 3'b000)
        quiet_count <= quiet_count + 1;
      else
        quiet_count <= 0;
      if (quiet_count >= QUIET_EDGES - 1 && {A_BIST_EN, B_BIST_EN, any_enable} === 3'b000)
        checking <= 1'b1;
    end

    if ($isunknown({A_BIST_EN, B_BIST_EN, any_enable})) begin
      history_valid <= 1'b0;
    end else begin
      if (checking && history_valid && (A_BIST_EN !== previous_a_bist_en || B_BIST_EN !== previous_b_bist_en)
          && (any_enable || previous_enables))
        $error("%m: memory enable high in the cycle before or after a BIST_EN change (A_BIST_EN %b to %b, B_BIST_EN %b to %b, enables %b then %b)",
               previous_a_bist_en, A_BIST_EN, previous_b_bist_en, B_BIST_EN, previous_enables, any_enable);
      history_valid <= 1'b1;
      previous_a_bist_en <= A_BIST_EN;
      previous_b_bist_en <= B_BIST_EN;
      previous_enables <= any_enable;
    end

    if (checking) begin
      if (a_read === 1'b1 && b_write === 1'b1 && a_address === b_address)
        $error("%m: port A reads and port B writes address %h in one cycle", a_address);
      if (b_read === 1'b1 && a_write === 1'b1 && a_address === b_address)
        $error("%m: port B reads and port A writes address %h in one cycle", b_address);
      if (a_write === 1'b1 && b_write === 1'b1 && a_address === b_address)
        $error("%m: both ports write address %h in one cycle", a_address);
      if ((a_enable === 1'b1 || b_enable === 1'b1) && (A_DLY !== 1'b1 || B_DLY !== 1'b1))
        $error("%m: access with A_DLY %b and B_DLY %b, both must be tied to 1", A_DLY, B_DLY);
    end
  end

endmodule
