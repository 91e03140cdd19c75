diff --git a/rtl/delay_line.sv b/rtl/delay_line.sv
index 9412c64..e194a83 100644
--- a/rtl/delay_line.sv
+++ b/rtl/delay_line.sv
@@ -3,7 +3,8 @@
 // Each bank reads a pair at D in the cycle its odd slot arrives, at the incoming
 // D' in the next cycle and writes it in the cycle after that, which is the only
 // order that meets the four-cycle latency. With a delay of zero the window takes
-// the pair from the write data register instead of the SRAM.
+// the pair from the write data register instead of the SRAM. A bank is clocked only in the
+// cycles in which it is enabled.
 module delay_line (
   input  logic               clk,
   input  logic               rst,
@@ -173,6 +174,7 @@ module delay_line (
 
   delay_ram u_bank0 (
     .clk(clk),
+    .test_enable(test_enable),
     .enable(bank_enable[0]),
     .write(bank_write[0]),
     .address(bank_address[0]),
@@ -182,6 +184,7 @@ module delay_line (
 
   delay_ram u_bank1 (
     .clk(clk),
+    .test_enable(test_enable),
     .enable(bank_enable[1]),
     .write(bank_write[1]),
     .address(bank_address[1]),
@@ -191,6 +194,7 @@ module delay_line (
 
   delay_ram u_bank2 (
     .clk(clk),
+    .test_enable(test_enable),
     .enable(bank_enable[2]),
     .write(bank_write[2]),
     .address(bank_address[2]),
@@ -200,6 +204,7 @@ module delay_line (
 
   delay_ram u_bank3 (
     .clk(clk),
+    .test_enable(test_enable),
     .enable(bank_enable[3]),
     .write(bank_write[3]),
     .address(bank_address[3]),
diff --git a/rtl/delay_ram.sv b/rtl/delay_ram.sv
index c129664..211fb70 100644
--- a/rtl/delay_ram.sv
+++ b/rtl/delay_ram.sv
@@ -1,6 +1,9 @@
-// One bank of the delay line: a fakeram_256x64 macro
+// One bank of the delay line: a fakeram_256x64 macro, clocked only in the cycles in which it is
+// enabled. The gate opens on the same registered enable that the macro's ce_in samples, so the
+// macro sees a clock edge exactly in the cycles in which it reads or writes; scan shift opens it.
 module delay_ram (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
@@ -8,8 +11,17 @@ module delay_ram (
   output logic [63:0] read_data
 );
 
-  fakeram_256x64 u_macro (
+  logic macro_clk;
+
+  clock_gate u_gate (
     .clk(clk),
+    .enable(enable),
+    .test_enable(test_enable),
+    .gated_clk(macro_clk)
+  );
+
+  fakeram_256x64 u_macro (
+    .clk(macro_clk),
     .ce_in(enable),
     .we_in(write),
     .addr_in(address),
diff --git a/rtl/subband_convolver.sv b/rtl/subband_convolver.sv
index 41c05b4..4967c37 100644
--- a/rtl/subband_convolver.sv
+++ b/rtl/subband_convolver.sv
@@ -246,6 +246,7 @@ module subband_convolver #(
   ) u_tap_store (
     .clk(clk),
     .rst(rst),
+    .test_enable(scan_en),
     .read_enable(tap_read_enable),
     .read_address(tap_read_address),
     .ring_clk(ring_clk),
diff --git a/rtl/tap_ram.sv b/rtl/tap_ram.sv
index 33a0c4a..8a89ecc 100644
--- a/rtl/tap_ram.sv
+++ b/rtl/tap_ram.sv
@@ -1,5 +1,8 @@
-// One word of the tap store: a fakeregfile_64x64 macro
+// One word of the tap store: a fakeregfile_64x64 macro. Each port's clock is gated by that port's
+// own registered enable, the same signal that the macro samples, so the write port sees a ring_clk
+// edge only with a write and the read port a clk edge only with a read; scan shift opens both.
 module tap_ram (
+  input  logic        test_enable,
   input  logic        wclk,
   input  logic        write_enable,
   input  logic [5:0]  write_address,
@@ -11,13 +14,30 @@ module tap_ram (
   output logic [63:0] read_data
 );
 
+  logic macro_wclk;
+  logic macro_rclk;
+
+  clock_gate u_write_gate (
+    .clk(wclk),
+    .enable(write_enable),
+    .test_enable(test_enable),
+    .gated_clk(macro_wclk)
+  );
+
+  clock_gate u_read_gate (
+    .clk(rclk),
+    .enable(read_enable),
+    .test_enable(test_enable),
+    .gated_clk(macro_rclk)
+  );
+
   fakeregfile_64x64 u_macro (
-    .wclk(wclk),
+    .wclk(macro_wclk),
     .wen_in(write_enable),
     .waddr_in(write_address),
     .wdata_in(write_data),
     .wmask_in(write_mask),
-    .rclk(rclk),
+    .rclk(macro_rclk),
     .ren_in(read_enable),
     .raddr_in(read_address),
     .rdata_out(read_data)
diff --git a/rtl/tap_store.sv b/rtl/tap_store.sv
index 9df657b..128e463 100644
--- a/rtl/tap_store.sv
+++ b/rtl/tap_store.sv
@@ -1,11 +1,12 @@
 // Tap store of four pages in three register-file macros, written with bit masks
-// on ring_clk and read one band a cycle on clk. The taps go to the FIR straight
+// on ring_clk and read one band a cycle on clk, each port clocked only when it is used. The taps go to the FIR straight
 // from the macros' read registers and are zero after a cycle without a read.
 module tap_store #(
   parameter int OWN_TAPS = 5
 ) (
   input  logic                       clk,
   input  logic                       rst,
+  input  logic                       test_enable,
   input  logic                       read_enable,
   input  logic [5:0]                 read_address,
   input  logic                       ring_clk,
@@ -21,6 +22,7 @@ module tap_store #(
   logic        read_valid;
 
   tap_ram u_word0 (
+    .test_enable(test_enable),
     .wclk(ring_clk),
     .write_enable(write_enable[0]),
     .write_address(write_address),
@@ -33,6 +35,7 @@ module tap_store #(
   );
 
   tap_ram u_word1 (
+    .test_enable(test_enable),
     .wclk(ring_clk),
     .write_enable(write_enable[1]),
     .write_address(write_address),
@@ -45,6 +48,7 @@ module tap_store #(
   );
 
   tap_ram u_word2 (
+    .test_enable(test_enable),
     .wclk(ring_clk),
     .write_enable(write_enable[2]),
     .write_address(write_address),
