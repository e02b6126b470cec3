diff -ruN a/tb/sram_1p_256x32_model.sv b/tb/sram_1p_256x32_model.sv
--- a/tb/sram_1p_256x32_model.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/sram_1p_256x32_model.sv	2026-12-26 12:56:46.516785054 +0000
@@ -0,0 +1,116 @@
+`timescale 1ns/1ps
+
+// Behavioural model of the single-port 256x32 SRAM macro with BIST pins
+module RM_IHPSG13_1P_256x32_c2_bm_bist (
+  input  logic        A_CLK,
+  input  logic        A_MEN,
+  input  logic        A_WEN,
+  input  logic        A_REN,
+  input  logic [7:0]  A_ADDR,
+  input  logic [31:0] A_DIN,
+  input  logic        A_DLY,
+  output logic [31:0] A_DOUT,
+  input  logic [31:0] A_BM,
+  input  logic        A_BIST_CLK,
+  input  logic        A_BIST_EN,
+  input  logic        A_BIST_MEN,
+  input  logic        A_BIST_WEN,
+  input  logic        A_BIST_REN,
+  input  logic [7:0]  A_BIST_ADDR,
+  input  logic [31:0] A_BIST_DIN,
+  input  logic [31:0] A_BIST_BM
+);
+
+  localparam logic [31:0] FAULT_BIT = 32'h0000_0400;
+  localparam int QUIET_EDGES = 8;
+
+  logic [31:0] memory [256];
+  logic [31:0] stuck_bits;
+  logic        history_valid;
+  logic        checking;
+  int          quiet_count;
+  logic        previous_bist_en;
+  logic        previous_enables;
+
+  // Pin set chosen by A_BIST_EN
+  wire        clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
+  wire        enable  = A_BIST_EN ? A_BIST_MEN : A_MEN;
+  wire        write   = enable & (A_BIST_EN ? A_BIST_WEN : A_WEN);
+  wire        read    = enable & (A_BIST_EN ? A_BIST_REN : A_REN);
+  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
+  wire [31:0] data    = A_BIST_EN ? A_BIST_DIN : A_DIN;
+  wire [31:0] mask    = A_BIST_EN ? A_BIST_BM : A_BM;
+
+  wire        any_enable = A_MEN | A_BIST_MEN;
+  wire [31:0] merged     = (memory[address] & ~mask) | (data & mask) | stuck_bits;
+
+  function automatic bit contains(string text, string part);
+    for (int n = 0; n + part.len() <= text.len(); n++)
+      if (text.substr(n, n + part.len() - 1) == part)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Injected fault
+  initial begin
+    int channel;
+    stuck_bits = '0;
+    history_valid = 1'b0;
+    checking = 1'b0;
+    quiet_count = 0;
+    if ($value$plusargs("sram_fault=%d", channel))
+      if (contains($sformatf("%m"), $sformatf("g_channel[%0d]", channel))) begin
+        stuck_bits = FAULT_BIT;
+        $display("%m: data bit 10 stuck at 1");
+      end
+  end
+
+  // Port
+  // A plain write leaves A_DOUT with the last word read; a write with the read enable also high
+  // (write-through) shows the word just written.
+  always @(posedge clock) begin
+    if (write === 1'b1) begin
+      memory[address] <= merged;
+      if (read === 1'b1)
+        A_DOUT <= merged;
+    end else if (read === 1'b1) begin
+      A_DOUT <= memory[address] | stuck_bits;
+    end
+  end
+
+  // Usage rules of the macro, checked on A_CLK since both clock pins share one clock here. The checks
+  // start once A_BIST_EN and both enables have been low for QUIET_EDGES edges, which the design's
+  // reset gives, so that a random power-up state before the reset acts is not judged. A write is
+  // complete at its edge, so a read of the same word in the next cycle is legal and not checked.
+  always @(posedge A_CLK) begin
+    if (!checking) begin
+      if ({A_BIST_EN, any_enable} === 2'b00)
+        quiet_count <= quiet_count + 1;
+      else
+        quiet_count <= 0;
+      if (quiet_count >= QUIET_EDGES - 1 && {A_BIST_EN, any_enable} === 2'b00)
+        checking <= 1'b1;
+    end
+
+    if ($isunknown({A_BIST_EN, any_enable})) begin
+      history_valid <= 1'b0;
+    end else begin
+      if (checking && history_valid && A_BIST_EN !== previous_bist_en && (any_enable || previous_enables))
+        $error("%m: memory enable high in the cycle before or after a BIST_EN change (A_BIST_EN %b to %b, enables %b then %b)",
+               previous_bist_en, A_BIST_EN, previous_enables, any_enable);
+      history_valid <= 1'b1;
+      previous_bist_en <= A_BIST_EN;
+      previous_enables <= any_enable;
+    end
+
+    // Scan shift loads random read and write enables while test_mode holds both MEN pins low, so
+    // only an enabled cycle counts.
+    if (checking) begin
+      if (read === 1'b1 && write === 1'b1)
+        $error("%m: MEN high with a read and a write in one cycle (address %h, A_BIST_EN %b)", address, A_BIST_EN);
+      if (enable === 1'b1 && A_DLY !== 1'b1)
+        $error("%m: access with A_DLY %b, it must be tied to 1", A_DLY);
+    end
+  end
+
+endmodule
