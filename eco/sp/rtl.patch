diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -85,7 +85,7 @@
   "spec": "doc/specification.rst",
   "model": "model/alwar_model.py",
   "macros": [
-    "RM_IHPSG13_2P_256x32_c2_bm_bist"
+    "RM_IHPSG13_1P_256x32_c2_bm_bist"
   ],
   "platform": "ihp-sg13g2",
   "flow": {
diff -ruN a/rtl/tap_controller.sv b/rtl/tap_controller.sv
--- a/rtl/tap_controller.sv
+++ b/rtl/tap_controller.sv
@@ -44,9 +44,9 @@
   localparam logic [3:0]  MBIST        = 4'b1000;
   localparam logic [3:0]  NCOTRIM      = 4'b1001;
   localparam logic [3:0]  IR_CAPTURE   = 4'b0101;
-  // Release 1.3.1 raises the version field to 5, in metal alone
-  localparam logic [3:0]  VERSION      = 4'h5;
-  localparam logic [27:0] IDCODE_PART  = 28'hA5C0001;
+  // The single-port derivative is a part of its own, at version 1
+  localparam logic [3:0]  VERSION      = 4'h1;
+  localparam logic [27:0] IDCODE_PART  = 28'hA5C1001;
 
   tap_state_t  state;
   tap_state_t  next_state;
diff -ruN a/rtl/weight_memory.sv b/rtl/weight_memory.sv
--- a/rtl/weight_memory.sv
+++ b/rtl/weight_memory.sv
@@ -1,10 +1,12 @@
-// Weight store of one channel: a two-port SRAM with its pins registered.
-// Port A reads, port B writes, and the BIST pins of each port take the same
-// roles. A read-capture register sits next to A_DOUT, and a three-stage
-// pipeline carries the expected BIST value to it for the compare. The
-// address and data registers of each port take their clocks from gates that
-// open at their loads, and the BIST, compare and clear registers from a gate
-// that opens while any of them or their inputs is away from zero.
+// Weight store of one channel: a single-port SRAM with its pins registered.
+// One address register takes a lane's read, a lane's write-back or the weight
+// clear, and the enables tell the macro which; the schedule never asks for a
+// read and a write in one cycle. BIST runs on the macro's own BIST pins, and a
+// three-stage pipeline carries the expected value to the read-capture
+// register next to A_DOUT for the compare. The address and data registers
+// take their clocks from gates that open at their loads, and the BIST,
+// compare and clear registers from a gate that opens while any of them or
+// their inputs is away from zero.
 module weight_memory (
   input  logic        clk,
   input  logic        rst_n,
@@ -31,9 +33,9 @@
 );
 
   logic        read_enable;
-  logic [7:0]  read_address;
   logic        write_enable;
-  logic [7:0]  write_address;
+  logic        write_request;
+  logic [7:0]  address;
   logic [31:0] write_data;
   logic        bist_enable;
   logic        bist_read_enable;
@@ -43,7 +45,6 @@
   logic [2:0]  compare_stage;
   logic [2:0]  expect_stage;
   logic [31:0] read_word;
-  logic [31:0] write_port_unused;
   logic        mismatch;
 
   // BIST and clear gate
@@ -95,49 +96,63 @@
   end
 
   // Functional pins
+  // A weight clear counts as a write. It keeps its priority over a lane's
+  // write-back, though the two never meet, since frames start after the clear.
+  assign write_request = wr_en || clear_pending;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       read_enable  <= 1'b0;
       write_enable <= 1'b0;
     end else begin
       read_enable  <= rd_en;
-      write_enable <= wr_en || clear_pending;
+      write_enable <= write_request;
     end
   end
 
-  logic read_clk;
+  logic access_clk;
   logic write_clk;
 
-  clock_gate u_read_gate (
+  clock_gate u_access_gate (
     .clk       (clk),
-    .enable    (rd_en),
+    .enable    (rd_en || write_request),
     .test_mode (scan_en),
-    .gclk      (read_clk)
+    .gclk      (access_clk)
   );
 
-  always_ff @(posedge read_clk) begin
-    if (rd_en) begin
-      read_address <= rd_addr;
+  always_ff @(posedge access_clk) begin
+    if (clear_pending) begin
+      address <= clear_address;
+    end else if (rd_en) begin
+      address <= rd_addr;
+    end else if (wr_en) begin
+      address <= wr_addr;
     end
   end
 
   clock_gate u_write_gate (
     .clk       (clk),
-    .enable    (clear_pending || wr_en),
+    .enable    (write_request),
     .test_mode (scan_en),
     .gclk      (write_clk)
   );
 
   always_ff @(posedge write_clk) begin
     if (clear_pending) begin
-      write_address <= clear_address;
-      write_data    <= 32'd0;
+      write_data <= 32'd0;
     end else if (wr_en) begin
-      write_address <= wr_addr;
-      write_data    <= wr_data;
+      write_data <= wr_data;
     end
   end
 
+  // One access a cycle
+  // The port takes a read or a write in a cycle, never both. The schedule
+  // keeps every read of a channel apart from its write-backs, and the weight
+  // clear ends before the first frame is accepted. Requests still unknown
+  // before the reset has acted are not judged.
+  assert property (@(posedge clk) disable iff (!rst_n) !(rd_en === 1'b1 && write_request === 1'b1))
+    else $error("read and write requests in one cycle");
+
   // BIST pins
   // These follow the BIST controller's registers without a reset of their
   // own, so BIST_EN and the enables keep the controller's quiet cycles.
@@ -150,41 +165,24 @@
   end
 
   // Macro
-  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
+  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
     .A_CLK       (clk),
-    .A_MEN       (read_enable && !test_mode),
-    .A_WEN       (1'b0),
+    .A_MEN       ((read_enable || write_enable) && !test_mode),
+    .A_WEN       (write_enable),
     .A_REN       (read_enable),
-    .A_ADDR      (read_address),
-    .A_DIN       (32'd0),
+    .A_ADDR      (address),
+    .A_DIN       (write_data),
     .A_DLY       (1'b1),
     .A_DOUT      (read_word),
     .A_BM        ({32{1'b1}}),
     .A_BIST_CLK  (clk),
     .A_BIST_EN   (bist_enable),
-    .A_BIST_MEN  (bist_read_enable && !test_mode),
-    .A_BIST_WEN  (1'b0),
+    .A_BIST_MEN  ((bist_read_enable || bist_write_enable) && !test_mode),
+    .A_BIST_WEN  (bist_write_enable),
     .A_BIST_REN  (bist_read_enable),
     .A_BIST_ADDR (bist_address),
-    .A_BIST_DIN  (32'd0),
-    .A_BIST_BM   ({32{1'b1}}),
-    .B_CLK       (clk),
-    .B_MEN       (write_enable && !test_mode),
-    .B_WEN       (write_enable),
-    .B_REN       (1'b0),
-    .B_ADDR      (write_address),
-    .B_DIN       (write_data),
-    .B_DLY       (1'b1),
-    .B_DOUT      (write_port_unused),
-    .B_BM        ({32{1'b1}}),
-    .B_BIST_CLK  (clk),
-    .B_BIST_EN   (bist_enable),
-    .B_BIST_MEN  (bist_write_enable && !test_mode),
-    .B_BIST_WEN  (bist_write_enable),
-    .B_BIST_REN  (1'b0),
-    .B_BIST_ADDR (bist_address),
-    .B_BIST_DIN  ({32{bist_write_data}}),
-    .B_BIST_BM   ({32{1'b1}})
+    .A_BIST_DIN  ({32{bist_write_data}}),
+    .A_BIST_BM   ({32{1'b1}})
   );
 
   // Read capture
