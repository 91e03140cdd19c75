diff --git a/rtl/page_control.sv b/rtl/page_control.sv
index c4efd19..163ba48 100644
--- a/rtl/page_control.sv
+++ b/rtl/page_control.sv
@@ -2,7 +2,8 @@
 // taken with its page and delay once the core is idle and has seen request low
 // since its last answer, then waits armed for an on-grid strobe. A committed
 // swap always runs to its switch block, and the answer register is loaded one
-// cycle before acknowledge rises and held while acknowledge is high.
+// cycle before acknowledge rises and held while acknowledge is high. After a
+// reset only a query is taken until the first answer.
 module page_control (
   input  logic       clk,
   input  logic       rst,
@@ -87,15 +88,17 @@ module page_control (
   assign answer_load = (state == ANSWERING) & ~acknowledge & request_sync;
 
   // A request still high in idle without a low since the last answer was high
-  // across a core reset, so we answer it and never apply it.
+  // across a core reset. We neither answer nor apply it, because the ring side
+  // may still be sampling the old acknowledge, and it drops the request once it
+  // sees the core reset. A swap taken before the first answer after a reset was
+  // raised before the reset and is dropped in the same way, so it waits in idle
+  // for request to fall and never arms.
   always_comb begin
     state_next = state;
     case (state)
       IDLE: begin
         if (take) begin
           state_next = TAKEN;
-        end else if (request_sync) begin
-          state_next = ANSWERING;
         end
       end
       TAKEN: begin
@@ -103,6 +106,8 @@ module page_control (
           state_next = IDLE;
         end else if (pending_query) begin
           state_next = ANSWERING;
+        end else if (core_reset_sticky) begin
+          state_next = IDLE;
         end else begin
           state_next = ARMED;
         end
diff --git a/rtl/ring_interface.sv b/rtl/ring_interface.sv
index f6bd6a3..b8ad6c2 100644
--- a/rtl/ring_interface.sv
+++ b/rtl/ring_interface.sv
@@ -3,12 +3,15 @@
 // unchanged or dropped. A run is checked against its opcode length
 // when ring_in_valid falls, and only then does a write, tap write or swap take
 // effect. Swaps and queries go to the core over a four-phase handshake, and
-// the page lock is kept here from the answers the core sends back.
+// the page lock is kept here from the answers the core sends back. A core
+// reset drops the handshake and starts the same recovery as a ring reset.
 module ring_interface #(
   parameter int OWN_TAPS = 5
 ) (
   input  logic        ring_clk,
   input  logic        ring_rst,
+  input  logic        core_reset_pin,
+  input  logic        core_in_reset,
   input  logic        test_enable,
   input  logic        ring_in_valid,
   input  logic [15:0] ring_in_data,
@@ -118,6 +121,12 @@ module ring_interface #(
   logic       raise_request;
   logic       outstanding;
   logic       recovering;
+  logic       core_pin_seen;
+  logic       core_level_seen;
+  logic       core_reset_seen;
+  logic       core_blocked;
+  logic       handshake_reset;
+  logic       handshake_load;
   logic       handshake_clock;
   logic [1:0] active_page;
   logic       active_valid;
@@ -147,6 +156,26 @@ module ring_interface #(
     .q(armed_seen)
   );
 
+  // Core reset. The pin's own synchronizer in this domain catches a pulse of
+  // any length, and the core's reset state holds the view until the core has
+  // left reset, also when clk stops around the release. Both pass two flops so
+  // that every register here sees the reset from the same edge. Transfers are
+  // refused from the first edge of the pin's synchronizer.
+  sync_cell u_core_pin_sync (
+    .clk(ring_clk),
+    .d(core_reset_pin),
+    .q(core_pin_seen)
+  );
+
+  sync_cell u_core_level_sync (
+    .clk(ring_clk),
+    .d(core_in_reset),
+    .q(core_level_seen)
+  );
+
+  assign core_reset_seen = core_pin_seen | core_level_seen;
+  assign core_blocked = core_reset_seen | core_reset_pin;
+
   // run tracking
   assign header_word = ring_in_valid & ~run_active & ~wait_idle & ~ring_rst;
   assign body_word = ring_in_valid & run_active & ~ring_rst;
@@ -376,17 +405,18 @@ module ring_interface #(
   assign swap_page = run_argument[1:0];
 
   // While recovering, the own query is outstanding, so that case is refused too.
-  assign swap_refused = swap_commit & (outstanding | (~swap_query & ((active_valid & swap_page == active_page) | ~delay_valid[swap_page])));
+  assign swap_refused = swap_commit & (core_blocked | outstanding | (~swap_query & ((active_valid & swap_page == active_page) | ~delay_valid[swap_page])));
   assign swap_accept = swap_commit & ~swap_refused;
 
   assign refusal = delay_refused | tap_refused | swap_refused;
 
   // handshake
+  assign handshake_reset = ring_rst | core_reset_seen;
   assign take_answer = request & acknowledge_seen;
   assign raise_request = outstanding & ~request & ~acknowledge_seen;
 
   always_ff @(posedge ring_clk) begin
-    if (ring_rst) begin
+    if (handshake_reset) begin
       outstanding <= 1'b1;
       request <= 1'b0;
       recovering <= 1'b1;
@@ -404,16 +434,19 @@ module ring_interface #(
     end
   end
 
-  // After a ring reset these hold the own query.
+  // After either reset these hold the own query. They load it only once
+  // request is low, so that they never change in the edge where it falls.
+  assign handshake_load = swap_accept | (handshake_reset & ~request);
+
   clock_gate u_handshake_gate (
     .clk(ring_clk),
-    .enable(swap_accept | ring_rst),
+    .enable(handshake_load),
     .test_enable(test_enable),
     .gated_clk(handshake_clock)
   );
 
   always_ff @(posedge handshake_clock) begin
-    if (ring_rst) begin
+    if (handshake_reset) begin
       query <= 1'b1;
       next_page <= 2'd0;
       next_delay <= 7'd0;
@@ -426,7 +459,7 @@ module ring_interface #(
 
   // page view
   always_ff @(posedge ring_clk) begin
-    if (ring_rst) begin
+    if (handshake_reset) begin
       active_page <= 2'd0;
       active_valid <= 1'b0;
     end else if (take_answer) begin
@@ -437,7 +470,7 @@ module ring_interface #(
 
   always_comb begin
     locked = 4'b0000;
-    if (recovering) begin
+    if (recovering || core_blocked) begin
       locked = 4'b1111;
     end else begin
       if (active_valid) begin
@@ -491,6 +524,9 @@ module ring_interface #(
     if (ring_rst) begin
       strobe_error <= 1'b0;
       core_reset <= 1'b0;
+    end else if (core_reset_seen) begin
+      strobe_error <= strobe_error & ~clear_mask[2];
+      core_reset <= 1'b1;
     end else if (take_answer) begin
       strobe_error <= answer[3] | (strobe_error & ~clear_mask[2]);
       core_reset <= answer[4] | (core_reset & ~clear_mask[3]);
diff --git a/rtl/subband_convolver.sv b/rtl/subband_convolver.sv
index 5942d29..41c05b4 100644
--- a/rtl/subband_convolver.sv
+++ b/rtl/subband_convolver.sv
@@ -30,6 +30,7 @@ module subband_convolver #(
   // Resets
   logic rst;
   logic ring_rst;
+  logic ring_core_rst;
 
   // Sequencer and page control
   logic strobe;
@@ -105,6 +106,12 @@ module subband_convolver #(
     .rst(ring_rst)
   );
 
+  reset_sync u_core_reset_ring_sync (
+    .clk(ring_clk),
+    .reset_n(rst_n),
+    .rst(ring_core_rst)
+  );
+
   // Control
   sequencer #(
     .OWN_TAPS(OWN_TAPS)
@@ -167,6 +174,8 @@ module subband_convolver #(
   ) u_ring (
     .ring_clk(ring_clk),
     .ring_rst(ring_rst),
+    .core_reset_pin(ring_core_rst),
+    .core_in_reset(rst),
     .test_enable(scan_en),
     .ring_in_valid(ring_in_valid),
     .ring_in_data(ring_in_data),
