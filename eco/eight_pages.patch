--- a/design.json
+++ b/design.json
@@ -51,7 +51,7 @@
   },
   "spec": "doc/specification.rst",
   "model": "model/subband_model.py",
-  "macros": ["fakeram_256x64", "fakeregfile_64x64"],
+  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
   "platform": "asap7",
   "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
   "goal": {"figure": "area", "claimed": null},
--- a/rtl/page_control.sv
+++ b/rtl/page_control.sv
@@ -11,7 +11,7 @@
   input  logic       frame_strobe,
   input  logic       request,
   input  logic       query,
-  input  logic [1:0] next_page,
+  input  logic [2:0] next_page,
   input  logic [6:0] next_delay,
   input  logic       strobe_on_grid,
   input  logic       strobe_off_grid,
@@ -21,12 +21,12 @@
   output logic       strobe,
   output logic       commit,
   output logic       active_valid,
-  output logic [1:0] active_page,
+  output logic [2:0] active_page,
   output logic [6:0] active_delay,
   output logic [6:0] pending_delay,
   output logic       acknowledge,
   output logic       armed,
-  output logic [4:0] answer
+  output logic [5:0] answer
 );
 
   typedef enum logic [2:0] {
@@ -49,7 +49,7 @@
   logic pending_enable;
   logic pending_clk;
   logic pending_query;
-  logic [1:0] pending_page;
+  logic [2:0] pending_page;
 
   logic delay_enable;
   logic delay_clk;
--- a/rtl/ring_interface.sv
+++ b/rtl/ring_interface.sv
@@ -19,13 +19,13 @@
   output logic [15:0] ring_out_data,
   output logic        request,
   output logic        query,
-  output logic [1:0]  next_page,
+  output logic [2:0]  next_page,
   output logic [6:0]  next_delay,
   input  logic        acknowledge,
   input  logic        armed,
-  input  logic [4:0]  answer,
+  input  logic [5:0]  answer,
   output logic [2:0]  tap_write_enable,
-  output logic [5:0]  tap_write_address,
+  output logic [6:0]  tap_write_address,
   output logic [63:0] tap_write_data,
   output logic [63:0] tap_write_mask
 );
@@ -38,7 +38,10 @@
   localparam logic [7:0] ADDRESS_STATUS = 8'h00;
   localparam logic [7:0] ADDRESS_CLEAR = 8'h01;
   localparam logic [7:0] ADDRESS_CONFIG = 8'h02;
-  localparam logic [5:0] ADDRESS_DELAY = 6'b000001;
+  localparam logic [7:0] ADDRESS_PAGES = 8'h03;
+  localparam logic [7:0] ADDRESS_DELAY_FIRST = 8'h04;
+  localparam logic [7:0] ADDRESS_DELAY_LAST = 8'h0B;
+  localparam logic [3:0] PAGE_COUNT = 4'd8;
 
   localparam logic [2:0] TAP_LOWER = 3'd6;
   localparam logic [2:0] TAP_UPPER = 3'd7;
@@ -95,11 +98,11 @@
   logic       tap_commit;
   logic       swap_commit;
   logic       delay_address;
-  logic [1:0] delay_page;
+  logic [2:0] delay_page;
   logic       delay_store;
   logic       delay_refused;
   logic [3:0] clear_mask;
-  logic [1:0] tap_page;
+  logic [2:0] tap_page;
   logic [2:0] tap_index;
   logic       tap_index_ok;
   logic [2:0] word_select;
@@ -109,7 +112,7 @@
   logic       tap_port_clock;
   logic [2:0] tap_field;
   logic       swap_query;
-  logic [1:0] swap_page;
+  logic [2:0] swap_page;
   logic       swap_refused;
   logic       swap_accept;
   logic       refusal;
@@ -128,13 +131,13 @@
   logic       handshake_reset;
   logic       handshake_load;
   logic       handshake_clock;
-  logic [1:0] active_page;
+  logic [2:0] active_page;
   logic       active_valid;
-  logic [3:0] locked;
+  logic [7:0] locked;
 
   // delay registers
-  logic [6:0] delay_value [4];
-  logic       delay_valid [4];
+  logic [6:0] delay_value [8];
+  logic       delay_valid [8];
 
   // sticky status
   logic       framing_error;
@@ -142,6 +145,7 @@
   logic       strobe_error;
   logic       core_reset;
   logic [15:0] status;
+  logic [15:0] pages;
 
   // crossings from the core
   sync_cell u_acknowledge_sync (
@@ -282,7 +286,9 @@
   end
 
   // register read
-  assign status = {core_reset, strobe_error, refused, framing_error, locked, recovering, next_page, outstanding, armed_seen, active_valid, active_page};
+  // STATUS keeps the four-page layout with the low page bits, and PAGES holds the whole page view
+  assign status = {core_reset, strobe_error, refused, framing_error, locked[3:0], recovering, next_page[1:0], outstanding, armed_seen, active_valid, active_page[1:0]};
+  assign pages = {locked, next_page, outstanding, active_valid, active_page};
 
   always_comb begin
     read_value = 16'h0000;
@@ -290,9 +296,12 @@
       read_value = status;
     end else if (run_argument == ADDRESS_CONFIG) begin
       read_value[2:0] = 3'(OWN_TAPS);
-    end else if (run_argument[7:2] == ADDRESS_DELAY) begin
-      read_value[15] = delay_valid[run_argument[1:0]];
-      read_value[6:0] = delay_value[run_argument[1:0]];
+      read_value[7:4] = PAGE_COUNT;
+    end else if (run_argument == ADDRESS_PAGES) begin
+      read_value = pages;
+    end else if (delay_address) begin
+      read_value[15] = delay_valid[delay_page];
+      read_value[6:0] = delay_value[delay_page];
     end
   end
 
@@ -323,14 +332,14 @@
   assign swap_commit = commit & run_opcode == OPCODE_SWAP;
 
   // register writes
-  assign delay_address = run_argument[7:2] == ADDRESS_DELAY;
-  assign delay_page = run_argument[1:0];
+  assign delay_address = run_argument >= ADDRESS_DELAY_FIRST & run_argument <= ADDRESS_DELAY_LAST;
+  assign delay_page = 3'(run_argument - ADDRESS_DELAY_FIRST);
   assign delay_store = write_commit & delay_address & ~locked[delay_page];
   assign delay_refused = write_commit & delay_address & locked[delay_page];
   assign clear_mask = (write_commit && run_argument == ADDRESS_CLEAR) ? word_upper : 4'b0000;
 
-  // tap writes
-  assign tap_page = run_argument[7:6];
+  // Tap writes. Page bit 2 sits in argument bit 0, which revision 1.1 ignores.
+  assign tap_page = {run_argument[0], run_argument[7:6]};
   assign tap_index = word_upper[3:1];
 
   always_comb begin
@@ -392,7 +401,7 @@
   );
 
   always_ff @(posedge tap_port_clock) begin
-    tap_write_address <= run_argument[7:2];
+    tap_write_address <= {run_argument[0], run_argument[7:2]};
     tap_field <= field_select;
   end
 
@@ -402,7 +411,7 @@
 
   // swaps and queries
   assign swap_query = run_argument[7];
-  assign swap_page = run_argument[1:0];
+  assign swap_page = run_argument[2:0];
 
   // While recovering, the own query is outstanding, so that case is refused too.
   assign swap_refused = swap_commit & (core_blocked | outstanding | (~swap_query & ((active_valid & swap_page == active_page) | ~delay_valid[swap_page])));
@@ -448,7 +457,7 @@
   always_ff @(posedge handshake_clock) begin
     if (handshake_reset) begin
       query <= 1'b1;
-      next_page <= 2'd0;
+      next_page <= 3'd0;
       next_delay <= 7'd0;
     end else begin
       query <= swap_query;
@@ -460,18 +469,18 @@
   // page view
   always_ff @(posedge ring_clk) begin
     if (handshake_reset) begin
-      active_page <= 2'd0;
+      active_page <= 3'd0;
       active_valid <= 1'b0;
     end else if (take_answer) begin
-      active_page <= answer[1:0];
-      active_valid <= answer[2];
+      active_page <= answer[2:0];
+      active_valid <= answer[3];
     end
   end
 
   always_comb begin
-    locked = 4'b0000;
+    locked = 8'h00;
     if (recovering || core_blocked) begin
-      locked = 4'b1111;
+      locked = 8'hFF;
     end else begin
       if (active_valid) begin
         locked[active_page] = 1'b1;
@@ -483,14 +492,14 @@
   end
 
   // delay registers, one gate a page
-  for (genvar page = 0; page < 4; page++) begin : g_delay
+  for (genvar page = 0; page < 8; page++) begin : g_delay
     logic       delay_clock;
     logic [6:0] value;
     logic       valid;
 
     clock_gate u_delay_gate (
       .clk(ring_clk),
-      .enable((delay_store && delay_page == 2'(page)) || ring_rst),
+      .enable((delay_store && delay_page == 3'(page)) || ring_rst),
       .test_enable(test_enable),
       .gated_clk(delay_clock)
     );
@@ -528,8 +537,8 @@
       strobe_error <= strobe_error & ~clear_mask[2];
       core_reset <= 1'b1;
     end else if (take_answer) begin
-      strobe_error <= answer[3] | (strobe_error & ~clear_mask[2]);
-      core_reset <= answer[4] | (core_reset & ~clear_mask[3]);
+      strobe_error <= answer[4] | (strobe_error & ~clear_mask[2]);
+      core_reset <= answer[5] | (core_reset & ~clear_mask[3]);
     end else begin
       strobe_error <= strobe_error & ~clear_mask[2];
       core_reset <= core_reset & ~clear_mask[3];
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -12,7 +12,7 @@
   input  logic       strobe,
   input  logic       commit,
   input  logic       active_valid,
-  input  logic [1:0] active_page,
+  input  logic [2:0] active_page,
   output logic       strobe_on_grid,
   output logic       strobe_off_grid,
   output logic       delay_switch,
@@ -28,7 +28,7 @@
   output logic       fir_shadow_write,
   output logic       fir_swap,
   output logic       tap_read_enable,
-  output logic [5:0] tap_read_address,
+  output logic [6:0] tap_read_address,
   output logic [3:0] inverse_slot,
   output logic [3:0] synthesis_branch,
   output logic       output_valid
--- a/rtl/subband_convolver.sv
+++ b/rtl/subband_convolver.sv
@@ -41,7 +41,7 @@
   logic page_switch;
   logic swap_done;
   logic active_valid;
-  logic [1:0] active_page;
+  logic [2:0] active_page;
   logic [6:0] active_delay;
   logic [6:0] pending_delay;
   logic pass;
@@ -54,7 +54,7 @@
   logic fir_shadow_write;
   logic fir_swap;
   logic tap_read_enable;
-  logic [5:0] tap_read_address;
+  logic [6:0] tap_read_address;
   logic [3:0] inverse_slot;
   logic [3:0] synthesis_branch;
   logic output_valid;
@@ -62,13 +62,13 @@
   // Handshake and tap writes between the ring and the core
   logic request;
   logic query;
-  logic [1:0] next_page;
+  logic [2:0] next_page;
   logic [6:0] next_delay;
   logic acknowledge;
   logic armed;
-  logic [4:0] answer;
+  logic [5:0] answer;
   logic [2:0] tap_write_enable;
-  logic [5:0] tap_write_address;
+  logic [6:0] tap_write_address;
   logic [63:0] tap_write_data;
   logic [63:0] tap_write_mask;
 
--- a/rtl/tap_ram.sv
+++ b/rtl/tap_ram.sv
@@ -1,16 +1,16 @@
-// One word of the tap store: a fakeregfile_64x64 macro. Each port's clock is gated by that port's
+// One word of the tap store: a fakeregfile_128x64 macro. Each port's clock is gated by that port's
 // own registered enable, the same signal that the macro samples, so the write port sees a ring_clk
 // edge only with a write and the read port a clk edge only with a read; scan shift opens both.
 module tap_ram (
   input  logic        test_enable,
   input  logic        wclk,
   input  logic        write_enable,
-  input  logic [5:0]  write_address,
+  input  logic [6:0]  write_address,
   input  logic [63:0] write_data,
   input  logic [63:0] write_mask,
   input  logic        rclk,
   input  logic        read_enable,
-  input  logic [5:0]  read_address,
+  input  logic [6:0]  read_address,
   output logic [63:0] read_data
 );
 
@@ -31,7 +31,7 @@
     .gated_clk(macro_rclk)
   );
 
-  fakeregfile_64x64 u_macro (
+  fakeregfile_128x64 u_macro (
     .wclk(macro_wclk),
     .wen_in(write_enable),
     .waddr_in(write_address),
--- a/rtl/tap_store.sv
+++ b/rtl/tap_store.sv
@@ -1,4 +1,4 @@
-// Tap store of four pages in three register-file macros, written with bit masks
+// Tap store of eight pages in three register-file macros, written with bit masks
 // on ring_clk and read one band a cycle on clk, each port clocked only when it is used. The taps go to the FIR straight
 // from the macros' read registers and are zero after a cycle without a read.
 module tap_store #(
@@ -8,10 +8,10 @@
   input  logic                       rst,
   input  logic                       test_enable,
   input  logic                       read_enable,
-  input  logic [5:0]                 read_address,
+  input  logic [6:0]                 read_address,
   input  logic                       ring_clk,
   input  logic [2:0]                 write_enable,
-  input  logic [5:0]                 write_address,
+  input  logic [6:0]                 write_address,
   input  logic [63:0]                write_data,
   input  logic [63:0]                write_mask,
   output logic [20*(OWN_TAPS+2)-1:0] taps
