diff --git a/design.json b/design.json
index 8a3cf6a..f8ccc43 100644
--- a/design.json
+++ b/design.json
@@ -46,7 +46,8 @@
       "+test=saturation +seed=4",
       "+test=core_reset +seed=5",
       "+test=ring_protocol +seed=6",
-      "+test=ring_reset +seed=7"
+      "+test=ring_reset +seed=7",
+      "+test=reset_sweep +seed=8"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/answer_hold_check.sv b/tb/answer_hold_check.sv
new file mode 100644
index 0000000..d5ee62a
--- /dev/null
+++ b/tb/answer_hold_check.sv
@@ -0,0 +1,98 @@
+// Answer hold check, bound into the testbench (it reads the answer register and the ring side's take)
+`timescale 1ns/1ps
+
+module answer_hold_check;
+
+  // Names outside this module
+  wire ring_clk = subband_convolver_tb.ring_clk;
+  wire [4:0] answer = subband_convolver_tb.dut.u_page_control.answer;
+  wire acknowledge = subband_convolver_tb.dut.u_page_control.acknowledge;
+  wire take_answer = subband_convolver_tb.dut.u_ring.take_answer;
+  wire ring_reset = subband_convolver_tb.dut.u_ring.ring_rst;
+  wire request = subband_convolver_tb.dut.u_ring.request;
+  wire outstanding = subband_convolver_tb.dut.u_ring.outstanding;
+  wire view_valid = subband_convolver_tb.dut.u_ring.active_valid;
+`ifdef RING_SEES_CORE_RESET
+  wire core_reset_seen = subband_convolver_tb.dut.u_ring.core_reset_seen;
+`else
+  wire core_reset_seen = 1'b0;
+`endif
+
+  function automatic int cycle_now();
+    return subband_convolver_tb.cycle_at(subband_convolver_tb.now_ps());
+  endfunction
+
+  task automatic flag(input string message);
+    $error("ring cycle %0d: %s", subband_convolver_tb.ring_cycle, message);
+    subband_convolver_tb.errors++;
+  endtask
+
+  // Every change of the answer register, with the value before it
+  realtime changed = -1.0;
+  logic [4:0] answer_now = 'x;
+  logic [4:0] answer_before = 'x;
+
+  always @(answer) begin
+    answer_before = answer_now;
+    answer_now = answer;
+    changed = $realtime;
+  end
+
+  // Values are read at the rising edge before the ring side's registers take their new ones, so
+  // they are the ones that the edge acts on. Either reset wins over a take in the same edge. At a
+  // take the answer must have been the same since the edge before. Where take_answer meets the
+  // ring side's view of the core reset, the next falling edge must show the reset's outcome.
+  realtime edge_before = 0.0;
+  int takes = 0;
+  int preempted = 0;
+  bit preempt_check = 1'b0;
+
+  always @(posedge ring_clk) begin
+    if (take_answer === 1'b1 && ring_reset === 1'b0 && core_reset_seen === 1'b0) begin
+      takes++;
+      if (changed > edge_before)
+        flag($sformatf("answer changed from %b to %b at %0.3f ns, %0.3f ns before the ring_clk edge at which the ring side took it",
+                       answer_before, answer_now, changed, $realtime - changed));
+      if ($isunknown(answer)) flag($sformatf("the ring side took an unknown answer %b", answer));
+    end
+    preempt_check = take_answer === 1'b1 && ring_reset === 1'b0 && core_reset_seen !== 1'b0;
+    edge_before = $realtime;
+  end
+
+  always @(negedge ring_clk) begin
+    if (preempt_check) begin
+      preempted++;
+      if (outstanding !== 1'b1 || request !== 1'b0 || view_valid !== 1'b0)
+        flag($sformatf("the ring side took the answer while it saw the core reset: outstanding %b, request %b, active_valid %b",
+                       outstanding, request, view_valid));
+    end
+  end
+
+  // The sweep's reference handshakes: request must rise and acknowledge fall in the cycles that
+  // the testbench predicts
+  int request_rise = -1;
+  int acknowledge_fall = -1;
+  int windows = 0;
+
+  always @(posedge request) request_rise = cycle_now();
+  always @(negedge acknowledge) acknowledge_fall = cycle_now();
+
+  always @(subband_convolver_tb.sweep_reference_done) begin
+    windows++;
+    if (request_rise != subband_convolver_tb.sweep_request_cycle || acknowledge_fall != subband_convolver_tb.sweep_window_last)
+      flag($sformatf("reference handshake: request rose in cycle %0d and acknowledge fell in cycle %0d, predicted %0d and %0d",
+                     request_rise, acknowledge_fall, subband_convolver_tb.sweep_request_cycle,
+                     subband_convolver_tb.sweep_window_last));
+  end
+
+  // Summary, ahead of the testbench's result line
+  initial begin
+    @(subband_convolver_tb.run_ending);
+    $display("answer held at %0d takes, %0d more taken over by the core reset, %0d reference windows as predicted",
+             takes, preempted, windows);
+    if (takes == 0) flag("the ring side never took an answer");
+  end
+
+endmodule
+
+bind subband_convolver_tb answer_hold_check u_answer_hold ();
diff --git a/tb/subband_convolver_tb.sv b/tb/subband_convolver_tb.sv
index 9aa69d6..4159916 100644
--- a/tb/subband_convolver_tb.sv
+++ b/tb/subband_convolver_tb.sv
@@ -17,7 +17,7 @@ module subband_convolver_tb;
   localparam int LOG_SIZE = MAX_SAMPLES + 256;
   localparam int MAX_ERRORS = 10;
   localparam real RING_HALF_NS = 5.0;
-  localparam real RING_PHASE_NS = 3.217;
+  localparam longint RING_PERIOD_PS = 10000;
   localparam logic [31:0] MISSING = 32'hFFFF_FFFF;
 
   // output expectation while a page is active
@@ -85,7 +85,9 @@ module subband_convolver_tb;
   int seed = 1;
   int errors = 0;
   real period_ns = 0.889;
+  real ring_phase_ns = 3.217;
   real watchdog_us = 80.0;
+  int max_errors = MAX_ERRORS;
 
   bit finished = 1'b0;
 
@@ -108,26 +110,60 @@ module subband_convolver_tb;
     errors++;
   endtask
 
-  always @(errors) if (errors >= MAX_ERRORS) finish_run();
+  always @(errors) if (errors >= max_errors) finish_run();
+
+  // Clocks. Cycle c of clk begins with the rising edge before the falling edge at which
+  // core_cycle becomes c, at c * period_ps - high_ps.
+  longint period_ps = 889;
+  longint high_ps = 444;
 
-  // Clocks
   initial begin
     real high_ns;
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
     high_ns = $floor(period_ns * 500.0) / 1000.0;
+    period_ps = longint'(period_ns * 1000.0);
+    high_ps = longint'(high_ns * 1000.0);
     forever begin
       #(period_ns - high_ns) clk = 1'b1;
       #(high_ns) clk = 1'b0;
     end
   end
 
-  // The ring clock starts at an odd phase so that its edges wander against clk.
+  // Inside an expression $realtime comes out in whole nanoseconds in Verilator, so it is read
+  // into a variable first.
+  function automatic real now_ns();
+    real value;
+    value = $realtime;
+    return value;
+  endfunction
+
+  function automatic longint now_ps();
+    return longint'(now_ns() * 1000.0);
+  endfunction
+
+  function automatic longint clk_rise_ps(input int cycle);
+    return longint'(cycle) * period_ps - high_ps;
+  endfunction
+
+  function automatic int cycle_at(input longint time_ps);
+    return int'((time_ps + high_ps) / period_ps);
+  endfunction
+
+  // The ring clock starts at an odd phase so that its edges wander against clk. A low phase is
+  // stretched up to ring_hold_until, so that a case of the reset sweep can place the next rising
+  // edge at a chosen phase to clk.
+  real ring_hold_until = 0.0;
+
   initial begin
-    #(RING_PHASE_NS);
+    real low_ns;
+    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
+    #(ring_phase_ns);
     forever begin
       ring_clk = 1'b1;
       #(RING_HALF_NS) ring_clk = 1'b0;
-      #(RING_HALF_NS);
+      low_ns = RING_HALF_NS;
+      if (ring_hold_until > now_ns() + low_ns) low_ns = ring_hold_until - now_ns();
+      #(low_ns);
     end
   end
 
@@ -264,6 +300,23 @@ module subband_convolver_tb;
   int output_mode = OUT_ZERO;
   int strobe_schedule[$];
   int outputs_compared = 0;
+  longint core_release_ps = 0;
+  longint core_reset_fall_ps = 0;
+
+  // Resets that the reset sweep places on given cycles, from falling edge to falling edge
+  int core_reset_at = -1;
+  int core_reset_length = 0;
+  int ring_reset_at = -1;
+  int ring_reset_length = 0;
+  int ring_pulse_left = 0;
+  logic ring_pulse_n = 1'b1;
+  logic ring_slot_level = 1'b0;
+  longint ring_pulse_fall_ps = 0;
+  longint ring_pulse_rise_ps = 0;
+  int output_unknown_at = -1;
+  int swap_strobe_at = -1;
+  int swaps_armed = 0;
+  bit input_idle = 1'b0;
   logic [28:0] out_log [0:LOG_SIZE-1];
 
   task automatic check_core_outputs();
@@ -304,6 +357,33 @@ module subband_convolver_tb;
   task automatic drive_core();
     logic [31:0] word;
     logic [31:0] noise;
+    bit first_strobe;
+
+    // Resets of the sweep. A swap of the sweep counts as armed for the checks bound into the
+    // testbench unless a reset cancels it before its strobe: a core reset always, a ring reset
+    // when the core sees the request fall before the strobe commits.
+    if (core_cycle == core_reset_at) begin
+      reset_request = core_reset_length;
+      reset_strobe_offset = 2;
+      output_mode = OUT_ZERO;
+      output_unknown_at = -1;
+      swap_strobe_at = -1;
+    end
+    if (core_cycle == ring_reset_at) begin
+      ring_pulse_n = 1'b0;
+      ring_pulse_left = ring_reset_length;
+      ring_pulse_fall_ps = now_ps();
+      if (swap_strobe_at >= 0 && cycle_at(ring_edge_after(ring_pulse_fall_ps)) < swap_strobe_at - 1) swap_strobe_at = -1;
+    end else if (ring_pulse_left > 0) begin
+      ring_pulse_left--;
+      if (ring_pulse_left == 0) begin
+        ring_pulse_n = 1'b1;
+        ring_pulse_rise_ps = now_ps();
+      end
+    end
+    ring_rst_n = ring_slot_level & ring_pulse_n;
+    if (core_cycle == output_unknown_at) output_mode = OUT_UNKNOWN;
+    if (core_cycle == swap_strobe_at) swaps_armed++;
 
     // core reset
     if (core_in_reset) begin
@@ -312,6 +392,7 @@ module subband_convolver_tb;
         rst_n = 1'b1;
         core_in_reset = 1'b0;
         core_release = core_cycle;
+        core_release_ps = now_ps();
         if (reset_strobe_offset >= 0) begin
           start_request = 1'b1;
           start_offset = reset_strobe_offset;
@@ -320,6 +401,7 @@ module subband_convolver_tb;
       end
     end else if (reset_request > 0) begin
       rst_n = 1'b0;
+      core_reset_fall_ps = now_ps();
       core_in_reset = 1'b1;
       stream_on = 1'b0;
       reset_left = reset_request;
@@ -329,8 +411,10 @@ module subband_convolver_tb;
 
     // frame strobe
     frame_strobe = 1'b0;
+    first_strobe = 1'b0;
     if (start_request && !core_in_reset && core_cycle - core_release >= start_offset) begin
       frame_strobe = 1'b1;
+      first_strobe = 1'b1;
       start_request = 1'b0;
       if (core_cycle - core_release >= 2) begin
         stream_on = 1'b1;
@@ -348,6 +432,9 @@ module subband_convolver_tb;
     in_valid = noise[24];
     in_i = noise[11:0];
     in_q = noise[23:12];
+    // The sweep keeps the input idle, apart from samples in a core reset and in the cycle of the
+    // first strobe after it, which the core must ignore.
+    if (input_idle && !core_in_reset && !first_strobe) in_valid = 1'b0;
     sample_now = -1;
     if (stream_on && core_cycle > stream_start) begin
       sample_now = core_cycle - stream_start - 1;
@@ -426,7 +513,6 @@ module subband_convolver_tb;
   ring_slot_t ring_queue[$];
   logic ring_tail_level = 1'b0;
   bit ring_check = 1'b0;
-  int ring_up = 0;
   bit ring_seen_low = 1'b0;
   int ring_position = 0;
   logic [15:0] ring_header = '0;
@@ -459,13 +545,9 @@ module subband_convolver_tb;
     endcase
   endtask
 
-  function automatic void predict_ring(input ring_slot_t slot);
+  function automatic void predict_ring(input ring_slot_t slot, input bit in_reset);
     int hops;
-    if (!slot.reset_n) ring_up = 0;
-    else if (ring_up < 1000) ring_up++;
-
-    // in reset up to the second rising edge after the release
-    if (ring_up <= 2) begin
+    if (in_reset) begin
       ring_expect = RING_IDLE;
       ring_seen_low = 1'b0;
       ring_position = 0;
@@ -500,17 +582,33 @@ module subband_convolver_tb;
     ring_position++;
   endfunction
 
+  ring_slot_t ring_slot_on_pins = '{reset_n: 1'b0, valid: 1'b0, data: 16'h0};
+
   always @(negedge ring_clk) begin
     ring_slot_t slot;
     ring_cycle++;
     check_ring_output();
     if (ring_queue.size() > 0) slot = ring_queue.pop_front();
-    else slot = '{reset_n: ring_rst_n, valid: 1'b0, data: draw_ring()};
-    if (ring_rst_n === 1'b1 && !slot.reset_n) ring_reset_sample = sample_now;
-    ring_rst_n = slot.reset_n;
+    else slot = '{reset_n: ring_slot_level, valid: 1'b0, data: draw_ring()};
+    if (ring_slot_level === 1'b1 && !slot.reset_n) ring_reset_sample = sample_now;
+    ring_slot_level = slot.reset_n;
+    ring_rst_n = ring_slot_level & ring_pulse_n;
     ring_in_valid = slot.valid;
     ring_in_data = slot.data;
-    predict_ring(slot);
+    ring_slot_on_pins = slot;
+  end
+
+  // The slice is in reset at a rising edge if ring_rst_n was low at any time since the rising
+  // edge two before it, which also covers a pulse between two edges.
+  longint ring_release_ps = 0;
+  longint ring_edge_ps [2] = '{0, 0};
+
+  always @(posedge ring_rst_n) ring_release_ps = now_ps();
+
+  always @(posedge ring_clk) begin
+    predict_ring(ring_slot_on_pins, ring_rst_n !== 1'b1 || ring_release_ps > ring_edge_ps[0]);
+    ring_edge_ps[0] = ring_edge_ps[1];
+    ring_edge_ps[1] = now_ps();
   end
 
   task automatic ring_push(input logic valid, input logic [15:0] data);
@@ -659,12 +757,6 @@ module subband_convolver_tb;
     poll_status(ST_REQUEST, 16'h0, 40, what, status);
   endtask
 
-  // A query and its answer; the ring side then shows the core's state
-  task automatic query_core(input string what, output logic [15:0] status);
-    send_swap(int'(draw() % 4), 1'b1);
-    wait_answer(what, status);
-  endtask
-
   // Start-up with both resets. The core is held in reset after the ring leaves it, so the
   // ring side's own query stays outstanding and its state can be read without a race.
   task automatic bring_up();
@@ -683,20 +775,22 @@ module subband_convolver_tb;
     ring_drain(2);
     if (reply_count != 0) fail("a read in the first cycle after the ring reset was answered");
 
-    check_status(16'h0F90, 16'hFFFF, "ring side right after its reset");
+    // The core is still in reset, which the ring side shows in bit 15
+    read_status(status);
+    if (status !== 16'h8F90) fail($sformatf("ring side right after its reset: STATUS %h, expected 8f90", status));
     check_register(ADDR_DELAY, 16'h0000, 16'hFF80, "DELAY 0 after the ring reset");
     send_swap(1);
-    check_status(16'h2F90, 16'hFFFF, "swap while recovering");
+    check_status(16'hAF90, 16'hFFFF, "swap while recovering");
     clear_sticky(ST_REFUSED);
     send_swap(0, 1'b1);
-    check_status(16'h2F90, 16'hFFFF, "query while the own query is outstanding");
+    check_status(16'hAF90, 16'hFFFF, "query while the own query is outstanding");
     clear_sticky(ST_REFUSED);
     write_delay(2, 17);
-    check_status(16'h2F90, 16'hFFFF, "delay write while recovering");
+    check_status(16'hAF90, 16'hFFFF, "delay write while recovering");
     check_register(ADDR_DELAY + 8'd2, 16'h0000, 16'hFF80, "DELAY 2 after a write while recovering");
     clear_sticky(ST_REFUSED);
     write_tap(3, 4, 1, 20'h0_0100);
-    check_status(16'h2F90, 16'hFFFF, "tap write while recovering");
+    check_status(16'hAF90, 16'hFFFF, "tap write while recovering");
 
     reset_left = 1;
     wait_answer("answer to the own query after the core reset", status);
@@ -706,16 +800,18 @@ module subband_convolver_tb;
     check_register(ADDR_CONFIG, 16'(OWN_TAPS), 16'hFFFF, "CONFIG");
   endtask
 
-  // After a core reset the answer to a query shows no active page and the core reset bit
+  // After a core reset the ring side shows no active page and the core reset bit, from the answer
+  // to its own query, with no query from the testbench. It sees the reset some ring_clk edges late
+  // and shows the old view until then, so the poll waits for the core reset bit as well.
   task automatic expect_no_page(input string what);
     logic [15:0] status;
-    query_core(what, status);
+    poll_status(ST_REQUEST | ST_RECOVERING | ST_CORE_RESET, ST_CORE_RESET, 40, what, status);
     if ((status & ~ST_PENDING_PAGE) !== ST_CORE_RESET)
-      fail($sformatf("%s: STATUS %h after the query, expected no active page and core_reset", what, status));
+      fail($sformatf("%s: STATUS %h, expected no active page and core_reset", what, status));
     clear_sticky(ST_CORE_RESET);
   endtask
 
-  // Core reset, then a query, so that the ring side sees no active page and unlocks all pages
+  // Core reset, after which the ring side must see no active page and unlock all pages
   task automatic restart_core(input string what);
     core_reset(3 + int'(draw() % 8));
     expect_no_page(what);
@@ -744,7 +840,6 @@ module subband_convolver_tb;
   // Swap procedure, with the swap packet and then STATUS until armed
   logic [15:0] expected_sticky = '0;
   int active_page = -1;
-  int swaps_armed = 0;
 
   task automatic arm_swap(input int page, input bit broadcast = 1'b0);
     logic [15:0] status;
@@ -1160,8 +1255,9 @@ module subband_convolver_tb;
     output_mode = OUT_ZERO;
     wait_core(3);
     if (!stream_on || stream_start != core_release + 2) fail("strobe in the first cycle after the core reset not taken");
-    check_status(status_of(active_page, 1'b1, 4'(1 << active_page)), ~ST_PENDING_PAGE,
-                 "ring view before the answer after a core reset");
+    poll_status(ST_CORE_RESET, ST_CORE_RESET, 10, "ring view right after a core reset", status);
+    if ((status & (ST_ACTIVE_VALID | ST_ARMED)) !== 16'h0)
+      fail($sformatf("ring view right after a core reset: STATUS %h with a page or armed", status));
     expect_no_page("core reset while idle");
     active_page = -1;
     write_delay(page, int'(case_delays[page][6:0]));
@@ -1173,8 +1269,7 @@ module subband_convolver_tb;
     reset_request = 150;
     while (!core_in_reset) @(negedge clk);
     repeat (3) @(negedge ring_clk);
-    check_status(ST_REQUEST | 16'(page << 5), ST_REQUEST | ST_ARMED | ST_PENDING_PAGE | ST_ACTIVE_VALID,
-                 "during a core reset while armed");
+    check_status(16'h8F90, 16'hFFFF, "during a core reset while armed");
     if (!core_in_reset) fail("core reset too short to read STATUS during it");
     while (core_in_reset) @(negedge clk);
     wait_answer("request across a core reset while armed", status);
@@ -1198,9 +1293,8 @@ module subband_convolver_tb;
     // while acknowledge is high. It rises in stream cycle 16N + 32 of the switch block N, which
     // the falling edges here see two cycles later. The reset follows the next ring_clk edge, so
     // the ring side's synchronizer has already taken acknowledge while the request is still high.
-    // The reset lasts 40 cycles, over the three ring_clk cycles that the integration notes ask
-    // for, so the ring side takes the answer of the completed swap while the core is in reset,
-    // and the query after it shows the reset.
+    // The ring side takes nothing while it sees the core reset, and shows no active page after
+    // its own query.
     arm_swap(page);
     block = sample_now / 16 + 2;
     strobe_and_wait(16 * block, "strobe before a core reset in the answer");
@@ -1209,8 +1303,8 @@ module subband_convolver_tb;
     @(posedge ring_clk);
     core_reset(40, 2);
     wait_answer("request across a core reset in the answer", status);
-    if ((status & (ST_ACTIVE_VALID | ST_ACTIVE_PAGE | ST_CORE_RESET)) !== (ST_ACTIVE_VALID | 16'(page)))
-      fail($sformatf("core reset in the answer: answer %h, expected the completed swap to page %0d", status, page));
+    if ((status & ~ST_PENDING_PAGE) !== ST_CORE_RESET)
+      fail($sformatf("core reset in the answer: STATUS %h, expected no active page and core_reset", status));
     expect_no_page("core reset in the answer");
     wait_core(VALID_RISE + 40);
 
@@ -1348,9 +1442,539 @@ module subband_convolver_tb;
     if (fill_resets < OWN_TAPS - 1) fail($sformatf("ring resets in %0d fill blocks only", fill_resets));
   endtask
 
+  // Reset sweep. A case replays a swap or query handshake from a fixed start, with the ring_clk
+  // edges at one of the phases below to the clk edges, and starts a core or ring reset in one
+  // clk cycle of the handshake, up to the cycle in which acknowledge falls. The window opens at
+  // the ring_clk edge before the packet's header, three edges before request rises, because the
+  // ring side sees a core reset only some edges after rst_n falls and may still raise request. The
+  // reference handshake of each phase, without a reset, gives the strobe cycle and the window.
+  // Every case then checks the outcome that revision 1.1 specifies.
+
+  localparam int RESET_CORE = 0;
+  localparam int RESET_RING = 1;
+  localparam int KIND_SWAP = 0;
+  localparam int KIND_QUERY = 1;
+  localparam int PLAN_CASES = 2;
+  localparam int LONGEST_RESET = 40;
+  localparam int PHASES = 3;
+  localparam int SAMPLE_LENGTHS [7] = '{1, 2, 3, 18, 19, 20, 40};
+  localparam int SWEEP_DELAYS [4] = '{0, 3, 9, 0};
+
+  // The ring side sees the end of a core reset at the fourth ring_clk edge after rst_n rises: two
+  // in its reset synchronizer and two in the flops behind it.
+  localparam int CORE_VIEW_EDGES = 4;
+
+  // Phase of a case's first ring_clk rising edge after a clk rising edge. With the 889 ps clock
+  // none of them puts a ring_clk rising edge on a clk edge within 120 ring cycles, so no flop
+  // samples a signal of the other domain in the instant it changes.
+  localparam longint PHASE_PS [PHASES] = '{1296, 4186, 7964};
+
+  // parts of a handshake
+  localparam int PART_BEFORE = 0;
+  localparam int PART_TAKING = 1;
+  localparam int PART_ARMED = 2;
+  localparam int PART_COMMIT = 3;
+  localparam int PART_FILL = 4;
+  localparam int PART_ANSWER = 5;
+  localparam int PART_FALL = 6;
+  localparam int PARTS = 7;
+
+  typedef struct packed {
+    int reset;
+    int kind;
+    int phase;
+    int start;
+    int length;
+    bit reference;
+  } sweep_item_t;
+
+  // Reference handshakes, in cycles from the grid cycle of the case: the first cycle of the
+  // window, the ring_clk edge at which the packet takes effect, the rise of request, the strobe,
+  // the rise of acknowledge, the edge that first samples it, the edge at which the ring side
+  // takes the answer and the fall of acknowledge
+  int handshake_first [2][PHASES];
+  int handshake_accept [2][PHASES];
+  int handshake_request [2][PHASES];
+  int handshake_strobe [2][PHASES];
+  int handshake_acknowledge [2][PHASES];
+  int handshake_seen [2][PHASES];
+  int handshake_taken [2][PHASES];
+  int handshake_last [2][PHASES];
+
+  // the case in progress, which the answer hold check also reads
+  int sweep_grid = 0;
+  longint sweep_zero_ps = 0;
+  int sweep_window_first = -1;
+  int sweep_request_cycle = -1;
+  int sweep_window_last = -1;
+  event sweep_reference_done;
+
+  // selection and counts
+  bit sweep_full = 1'b0;
+  int sweep_slice = 0;
+  int sweep_slices = 1;
+  int sweep_reset_only = -1;
+  int sweep_kind_only = -1;
+  int sweep_phase_only = -1;
+  int sweep_length_only = -1;
+  int sweep_part_only = -1;
+  int sweep_cases = 0;
+  int sweep_resets [2] = '{0, 0};
+  int sweep_parts [PARTS] = '{0, 0, 0, 0, 0, 0, 0};
+  int sweep_committed = 0;
+  int sweep_cancelled = 0;
+  bit sweep_delay_valid [4] = '{0, 0, 0, 0};
+
+  function automatic string part_name(input int part);
+    case (part)
+      PART_BEFORE: return "before";
+      PART_TAKING: return "taking";
+      PART_ARMED: return "armed";
+      PART_COMMIT: return "commit";
+      PART_FILL: return "fill";
+      PART_ANSWER: return "answer";
+      default: return "fall";
+    endcase
+  endfunction
+
+  function automatic string kind_name(input int kind);
+    if (kind == KIND_SWAP) return "swap";
+    return "query";
+  endfunction
+
+  function automatic string reset_name(input int reset);
+    if (reset == RESET_CORE) return "core";
+    return "ring";
+  endfunction
+
+  function automatic int window_length(input int kind, input int phase);
+    return handshake_last[kind][phase] - handshake_first[kind][phase] + 1;
+  endfunction
+
+  // Part of the handshake in which a reset starts. The core takes the request in the fourth cycle
+  // and arms in the fifth; the strobe commits at the second clk edge after the strobe cycle.
+  function automatic int part_of(input int kind, input int phase, input int start);
+    int cycle;
+    cycle = handshake_first[kind][phase] + start;
+    if (cycle < handshake_request[kind][phase]) return PART_BEFORE;
+    if (cycle >= handshake_taken[kind][phase]) return PART_FALL;
+    if (cycle >= handshake_acknowledge[kind][phase]) return PART_ANSWER;
+    if (kind == KIND_QUERY || cycle < handshake_request[kind][phase] + 4) return PART_TAKING;
+    if (cycle <= handshake_strobe[kind][phase]) return PART_ARMED;
+    if (cycle <= handshake_strobe[kind][phase] + 2) return PART_COMMIT;
+    return PART_FILL;
+  endfunction
+
+  function automatic longint ring_edge_after(input longint time_ps);
+    return sweep_zero_ps + RING_PERIOD_PS * ((time_ps - sweep_zero_ps) / RING_PERIOD_PS + 1);
+  endfunction
+
+  function automatic logic [15:0] view_of(input int page);
+    return (page < 0) ? 16'h0 : status_of(page, 1'b1, 4'(1 << page));
+  endfunction
+
+  function automatic bit phase_used(input int phase);
+    if (sweep_phase_only >= 0) return phase == sweep_phase_only;
+    return sweep_full || phase == 0 || phase == PHASES - 1;
+  endfunction
+
+  // Every case of the full sweep, or a sample with the first, middle and last start cycle of
+  // each part, the phases in turn and the sample lengths in turn
+  function automatic void plan_cases(ref sweep_item_t plan[$]);
+    int index;
+    int count;
+    int phase;
+    int first;
+    int last;
+    int picks[$];
+    index = 0;
+    count = 0;
+    for (int reset = RESET_CORE; reset <= RESET_RING; reset++) begin
+      for (int kind = KIND_SWAP; kind <= KIND_QUERY; kind++) begin
+        if ((sweep_reset_only >= 0 && reset != sweep_reset_only) || (sweep_kind_only >= 0 && kind != sweep_kind_only))
+          continue;
+        if (sweep_full) begin
+          for (phase = 0; phase < PHASES; phase++) begin
+            if (!phase_used(phase)) continue;
+            for (int start = 0; start < window_length(kind, phase); start++) begin
+              if (sweep_part_only >= 0 && part_of(kind, phase, start) != sweep_part_only) continue;
+              for (int length = 1; length <= LONGEST_RESET; length++) begin
+                if (sweep_length_only > 0 && length != sweep_length_only) continue;
+                if (index % sweep_slices == sweep_slice) plan.push_back('{reset, kind, phase, start, length, 1'b0});
+                index++;
+              end
+            end
+          end
+        end else begin
+          for (int part = PART_BEFORE; part < PARTS; part++) begin
+            phase = (count % 2 == 0) ? 0 : PHASES - 1;
+            first = -1;
+            last = -1;
+            for (int start = 0; start < window_length(kind, phase); start++) begin
+              if (part_of(kind, phase, start) == part) begin
+                if (first < 0) first = start;
+                last = start;
+              end
+            end
+            if (first < 0) continue;
+            picks = '{first};
+            if (last - first >= 8) picks.push_back((first + last) / 2);
+            if (last != first) picks.push_back(last);
+            foreach (picks[i]) begin
+              plan.push_back('{reset, kind, phase, picks[i], SAMPLE_LENGTHS[count % 7], 1'b0});
+              count++;
+            end
+          end
+        end
+      end
+    end
+
+    // Two faults. In revision 1.0 a core reset of 18 cycles in the cycle of the ring_clk edge that
+    // first samples acknowledge, or the next, makes the core answer the old request again just
+    // before the ring side, still seeing the old acknowledge, takes the answer. A short core reset
+    // just after the swap packet takes effect ends before request rises, and the ring side,
+    // which does not see the reset yet, raises it. The core must not arm for it.
+    if (!sweep_full && sweep_reset_only != RESET_RING) begin
+      first = handshake_seen[KIND_SWAP][0] - handshake_first[KIND_SWAP][0];
+      plan.push_back('{RESET_CORE, KIND_SWAP, 0, first, 18, 1'b0});
+      plan.push_back('{RESET_CORE, KIND_SWAP, 0, first + 1, 18, 1'b0});
+      first = handshake_accept[KIND_SWAP][0] + 1 - handshake_first[KIND_SWAP][0];
+      plan.push_back('{RESET_CORE, KIND_SWAP, 0, first, 1, 1'b0});
+      plan.push_back('{RESET_CORE, KIND_SWAP, 0, first, 3, 1'b0});
+    end
+  endfunction
+
+  function automatic void plan_references(ref sweep_item_t plan[$]);
+    for (int phase = 0; phase < PHASES; phase++) begin
+      if (!phase_used(phase)) continue;
+      for (int kind = KIND_SWAP; kind <= KIND_QUERY; kind++) plan.push_back('{0, kind, phase, 0, 0, 1'b1});
+    end
+  endfunction
+
+  task automatic sweep_case(input sweep_item_t item);
+    logic [15:0] status;
+    logic [15:0] expected;
+    logic [15:0] noise;
+    int target;
+    int strobe;
+    int acknowledge;
+    int variant;
+    int slots;
+    int replies;
+    int waited;
+    int phase;
+    int kind;
+    bit committed;
+    longint release_ps;
+    longint end_ps;
+    longint later_ps;
+    longint bound_ps;
+    string what;
+
+    phase = item.phase;
+    kind = item.kind;
+    target = (active_page == 1) ? 2 : 1;
+    variant = sweep_cases % 3;
+    if (item.reference) what = $sformatf("reference %s at phase %0d", kind_name(kind), phase);
+    else what = $sformatf("%s reset of %0d cycles in %s cycle %0d (%s), phase %0d", reset_name(item.reset), item.length,
+                          kind_name(kind), item.start, part_name(part_of(kind, phase, item.start)), phase);
+    if (!sweep_delay_valid[target]) write_delay(target, SWEEP_DELAYS[target]);
+    sweep_delay_valid[target] = 1'b1;
+    if (item.reference || item.reset == RESET_RING || active_page >= 0) output_mode = OUT_UNKNOWN;
+    if (ring_queue.size() != 0 || !stream_on) fail({what, ": ring not idle or no stream at the start"});
+
+    // The next ring_clk rising edge comes at the phase after a clk rising edge of the strobe grid.
+    @(posedge ring_clk);
+    sweep_grid = cycle_at(now_ps() + RING_PERIOD_PS - PHASE_PS[phase]) + 1;
+    while ((sweep_grid - stream_start) % 16 != 0) sweep_grid++;
+    sweep_zero_ps = clk_rise_ps(sweep_grid) + PHASE_PS[phase];
+    ring_hold_until = real'(sweep_zero_ps) / 1000.0;
+
+    // swap or query packet, after which request rises at the third ring_clk edge
+    noise = draw16();
+    ring_push(1'b0, draw16());
+    ring_push(1'b1, header(OP_SWAP, {kind == KIND_QUERY, noise[4:0], 2'(target)}));
+    ring_push(1'b0, draw16());
+    sweep_window_first = cycle_at(sweep_zero_ps);
+    sweep_request_cycle = cycle_at(sweep_zero_ps + 3 * RING_PERIOD_PS);
+
+    if (item.reference) begin
+      if (kind == KIND_SWAP) begin
+        poll_status(ST_ARMED, ST_ARMED, 20, {what, ": armed"}, status);
+        strobe = stream_start + 16 * ((core_cycle - stream_start + 17) / 16);
+        schedule_strobe(strobe - stream_start, what);
+        swap_strobe_at = strobe;
+        acknowledge = strobe + 16 * (OWN_TAPS - 1) + 34;
+      end else begin
+        strobe = sweep_request_cycle;
+        acknowledge = sweep_request_cycle + 5;
+      end
+      wait_answer(what, status);
+      if (kind == KIND_SWAP) active_page = target;
+      if ((status & ~ST_PENDING_PAGE) !== view_of(active_page))
+        fail($sformatf("%s: STATUS %h after the answer, expected %h", what, status, view_of(active_page)));
+      handshake_first[kind][phase] = sweep_window_first - sweep_grid;
+      handshake_accept[kind][phase] = cycle_at(sweep_zero_ps + 2 * RING_PERIOD_PS) - sweep_grid;
+      handshake_request[kind][phase] = sweep_request_cycle - sweep_grid;
+      handshake_strobe[kind][phase] = strobe - sweep_grid;
+      handshake_acknowledge[kind][phase] = acknowledge - sweep_grid;
+      later_ps = ring_edge_after(clk_rise_ps(acknowledge));
+      handshake_seen[kind][phase] = cycle_at(later_ps) - sweep_grid;
+      handshake_taken[kind][phase] = cycle_at(later_ps + 2 * RING_PERIOD_PS) - sweep_grid;
+      handshake_last[kind][phase] = handshake_taken[kind][phase] + 3;
+      sweep_window_last = sweep_grid + handshake_last[kind][phase];
+      -> sweep_reference_done;
+      return;
+    end
+
+    // the reset
+    sweep_cases++;
+    sweep_resets[item.reset]++;
+    sweep_parts[part_of(kind, phase, item.start)]++;
+    sweep_window_last = sweep_grid + handshake_last[kind][phase];
+    strobe = sweep_grid + handshake_strobe[kind][phase];
+    acknowledge = sweep_grid + handshake_acknowledge[kind][phase];
+    if (sweep_request_cycle != sweep_grid + handshake_request[kind][phase]) fail({what, ": the request moved"});
+    if (kind == KIND_SWAP) begin
+      schedule_strobe(strobe - stream_start, what);
+      swap_strobe_at = strobe;
+      if (item.reset == RESET_CORE) output_unknown_at = acknowledge;
+    end
+    if (item.reset == RESET_CORE) begin
+      core_reset_length = item.length;
+      core_reset_at = sweep_window_first + item.start;
+    end else begin
+      ring_reset_length = item.length;
+      ring_reset_at = sweep_window_first + item.start;
+      foreach (sweep_delay_valid[page]) sweep_delay_valid[page] = 1'b0;
+    end
+    while (core_cycle <= sweep_window_first + item.start + item.length) @(negedge clk);
+    core_reset_at = -1;
+    ring_reset_at = -1;
+    release_ps = (item.reset == RESET_CORE) ? core_release_ps : ring_pulse_rise_ps;
+    if (core_in_reset || ring_pulse_n !== 1'b1) fail({what, ": the reset did not end"});
+
+    // After a core reset the strobes go on: the first in the first cycle after the reset, and for a
+    // swap one on its grid once the core could be armed, which would commit a request that the
+    // core took in error. That would be a request raised after rst_n fell and before the ring side
+    // sees the reset.
+    if (item.reset == RESET_CORE) begin
+      waited = 0;
+      while (!stream_on && waited < 4) begin
+        @(negedge clk);
+        waited++;
+      end
+      later_ps = (sweep_request_cycle + 5 > core_cycle + 2) ? sweep_request_cycle + 5 : core_cycle + 2;
+      if (kind == KIND_SWAP && stream_on) schedule_strobe(16 * ((int'(later_ps) - stream_start + 15) / 16), what);
+    end
+
+    // The ring side sees a ring reset end at the second ring_clk edge after the pin rises, and a
+    // core reset at the fourth.
+    end_ps = ring_edge_after(release_ps) + ((item.reset == RESET_CORE) ? CORE_VIEW_EDGES - 1 : 1) * RING_PERIOD_PS;
+    while (now_ps() < end_ps) @(posedge ring_clk);
+    if (now_ps() != end_ps || ring_queue.size() != 0) fail({what, ": the ring side's reset ended on another edge or with words queued"});
+
+    // A transfer in the first ring cycle after the reset ends. After a core reset the slice still
+    // recovers, so a swap or tap write is refused and STATUS shows the recovery. After a ring
+    // reset every word is ignored until ring_in_valid has been low.
+    noise = draw16();
+    case (variant)
+      0: begin
+        ring_push(1'b1, header(OP_SWAP, {1'b0, noise[4:0], 2'(target)}));
+        slots = 1;
+      end
+      1: begin
+        if (item.reset == RESET_CORE) begin
+          ring_push(1'b1, header(OP_TAP, {2'd3, noise[3:0], 2'b00}));
+          ring_push(1'b1, {3'd0, noise[2:0], noise[15:6]});
+          ring_push(1'b1, {noise[15:10], noise[9:0]});
+          slots = 3;
+        end else begin
+          ring_push(1'b1, header(OP_WRITE, ADDR_DELAY + 8'(target)));
+          ring_push(1'b1, {9'h0, 7'(SWEEP_DELAYS[target])});
+          slots = 2;
+        end
+      end
+      default: begin
+        ring_push(1'b1, header(OP_READ, ADDR_STATUS));
+        ring_push(1'b1, noise);
+        slots = 2;
+      end
+    endcase
+    ring_push(1'b0, draw16());
+    slots++;
+
+    // Bounds for the outcome. After a core reset the slice raises its own query at the first
+    // ring_clk edge after it sees the reset end, the core raises acknowledge within five clk
+    // cycles, before the second edge, and the answer is taken at the fourth. After a ring
+    // reset the own query waits for acknowledge_seen low, at most two edges more when the reset
+    // met a high acknowledge, and for a committed swap the core answers it once the swap is done.
+    // The case's own packet takes effect at the second ring_clk edge, where a core reset that has
+    // begun refuses it.
+    // A query that the ring side raises before it sees the core reset can be answered once the
+    // core has left the reset. The own query then waits for that acknowledge to fall, which the
+    // ring side sees two edges after its view takes the reset, itself at the third edge after
+    // rst_n falls.
+    if (item.reset == RESET_CORE) begin
+      later_ps = end_ps;
+      if (kind == KIND_QUERY && core_reset_fall_ps < sweep_zero_ps + 3 * RING_PERIOD_PS &&
+          ring_edge_after(core_reset_fall_ps) + 4 * RING_PERIOD_PS > later_ps)
+        later_ps = ring_edge_after(core_reset_fall_ps) + 4 * RING_PERIOD_PS;
+      bound_ps = later_ps + 4 * RING_PERIOD_PS;
+      expected = ST_CORE_RESET | ((variant == 2) ? 16'h0 : ST_REFUSED);
+      if (core_reset_fall_ps < sweep_zero_ps + 2 * RING_PERIOD_PS) expected |= ST_REFUSED;
+      active_page = -1;
+    end else begin
+      committed = kind == KIND_SWAP && cycle_at(ring_edge_after(ring_pulse_fall_ps)) >= strobe - 1;
+      later_ps = end_ps;
+      if (committed && clk_rise_ps(acknowledge) > later_ps) later_ps = clk_rise_ps(acknowledge);
+      bound_ps = ring_edge_after(later_ps) + 4 * RING_PERIOD_PS;
+      if (committed) active_page = target;
+      if (committed) sweep_committed++;
+      else if (kind == KIND_SWAP) sweep_cancelled++;
+      expected = view_of(active_page);
+    end
+
+    // STATUS read whose header the slice samples at the bound
+    while (end_ps + RING_PERIOD_PS * (slots + 1) < bound_ps) begin
+      ring_push(1'b0, draw16());
+      slots++;
+    end
+    replies = reply_count;
+    ring_push(1'b1, header(OP_READ, ADDR_STATUS));
+    ring_push(1'b1, draw16());
+    ring_push(1'b0, draw16());
+    if (item.reset == RESET_CORE && variant == 2) begin
+      waited = 0;
+      while (reply_count == replies && waited < 8) begin
+        @(negedge ring_clk);
+        waited++;
+      end
+      if (reply_count == replies) fail({what, ": no reply to the STATUS read after the reset"});
+      else if (last_reply !== (16'h8F90 | expected))
+        fail($sformatf("%s: STATUS %h in the first ring cycle after the reset, expected %h", what, last_reply, 16'h8F90 | expected));
+      replies = reply_count;
+    end
+    waited = 0;
+    while (reply_count == replies && waited < slots + 8) begin
+      @(negedge ring_clk);
+      waited++;
+    end
+    if (reply_count == replies) fail({what, ": no reply to the STATUS read at the bound"});
+    else if (last_reply !== expected)
+      fail($sformatf("%s: STATUS %h at the bound, expected %h", what, last_reply, expected));
+
+    if (item.reset == RESET_CORE) begin
+      if (!stream_on || stream_start != core_release + 2) fail({what, ": the strobe after the reset was not the first"});
+      clear_sticky(ST_STICKY);
+    end else if (variant == 1) begin
+      check_register(ADDR_DELAY + 8'(target), 16'h0000, 16'h8000, {what, ": DELAY after a write in the first cycle"});
+    end
+  endtask
+
+  // Packets whose last edge is the first ring_clk edge of a core reset, with the ring side idle
+  // and nothing locked, so that only the core reset refuses them: a swap, a tap write and a delay
+  // write. The core reset starts 2 ns before that edge.
+  task automatic packets_in_core_reset();
+    logic [15:0] noise;
+    logic [15:0] status;
+    longint last_ps;
+    int target;
+    int slots;
+    string what;
+    for (int variant = 0; variant < 3; variant++) begin
+      case (variant)
+        0: what = "swap";
+        1: what = "tap write";
+        default: what = "delay write";
+      endcase
+      what = {what, " ending in the first ring_clk edge of a core reset"};
+      target = (active_page == 1) ? 2 : 1;
+      write_delay(target, SWEEP_DELAYS[target]);
+      write_delay(3, 0);
+      @(posedge ring_clk);
+      noise = draw16();
+      case (variant)
+        0: begin
+          ring_push(1'b1, header(OP_SWAP, {1'b0, noise[4:0], 2'(target)}));
+          slots = 1;
+        end
+        1: begin
+          ring_push(1'b1, header(OP_TAP, {2'd3, noise[3:0], 2'b00}));
+          ring_push(1'b1, {3'd1, noise[2:0], noise[15:6]});
+          ring_push(1'b1, {noise[15:10], noise[9:0]});
+          slots = 3;
+        end
+        default: begin
+          ring_push(1'b1, header(OP_WRITE, ADDR_DELAY + 8'd3));
+          ring_push(1'b1, {9'h0, 7'd77});
+          slots = 2;
+        end
+      endcase
+      ring_push(1'b0, draw16());
+      last_ps = now_ps() + RING_PERIOD_PS * (slots + 1);
+      core_reset_length = 5;
+      core_reset_at = int'((last_ps - 2000) / period_ps);
+      ring_drain();
+      poll_status(ST_REQUEST | ST_RECOVERING | ST_CORE_RESET, ST_CORE_RESET, 40, what, status);
+      if ((status & ~ST_PENDING_PAGE) !== (ST_CORE_RESET | ST_REFUSED))
+        fail($sformatf("%s: STATUS %h, expected the core reset and refused bits alone", what, status));
+      if (variant == 2) check_register(ADDR_DELAY + 8'd3, DELAY_VALID, 16'hFFFF, {what, ": DELAY 3"});
+      clear_sticky(ST_STICKY);
+      active_page = -1;
+    end
+  endtask
+
+  task automatic test_reset_sweep();
+    sweep_item_t plan[$];
+    sweep_item_t item;
+    string text;
+    sweep_full = $test$plusargs("sweep_full");
+    void'($value$plusargs("sweep_slice=%d", sweep_slice));
+    void'($value$plusargs("sweep_slices=%d", sweep_slices));
+    void'($value$plusargs("sweep_phase=%d", sweep_phase_only));
+    void'($value$plusargs("sweep_length=%d", sweep_length_only));
+    if ($value$plusargs("sweep_reset=%s", text)) sweep_reset_only = (text == "ring") ? RESET_RING : RESET_CORE;
+    if ($value$plusargs("sweep_kind=%s", text)) sweep_kind_only = (text == "query") ? KIND_QUERY : KIND_SWAP;
+    if ($value$plusargs("sweep_part=%s", text)) begin
+      for (int part = 0; part < PARTS; part++) if (part_name(part) == text) sweep_part_only = part;
+      if (sweep_part_only < 0) fail({"unknown handshake part ", text});
+    end
+
+    input_idle = 1'b1;
+    start_stream(OUT_ZERO);
+
+    plan_references(plan);
+    plan.push_back('{0, PLAN_CASES, 0, 0, 0, 1'b0});
+    if (sweep_full) plan_references(plan);
+    while (plan.size() > 0) begin
+      item = plan.pop_front();
+      if (item.kind == PLAN_CASES) plan_cases(plan);
+      else sweep_case(item);
+    end
+    if (sweep_reset_only != RESET_RING && sweep_part_only < 0 && sweep_length_only < 0) packets_in_core_reset();
+
+    text = "";
+    for (int kind = KIND_SWAP; kind <= KIND_QUERY; kind++) begin
+      if (kind == KIND_QUERY) text = {text, ","};
+      text = {text, " ", kind_name(kind)};
+      for (int phase = 0; phase < PHASES; phase++)
+        if (phase_used(phase)) text = {text, $sformatf(" %0d", window_length(kind, phase))};
+    end
+    $display("reset sweep windows in cycles:%s", text);
+    text = "";
+    for (int part = 0; part < PARTS; part++) text = {text, $sformatf(" %s %0d", part_name(part), sweep_parts[part])};
+    $display("reset sweep starts by part:%s", text);
+    $display("reset sweep slice %0d of %0d: %0d cases, %0d core resets, %0d ring resets (%0d swaps completed, %0d cancelled)",
+             sweep_slice, sweep_slices, sweep_cases, sweep_resets[RESET_CORE], sweep_resets[RESET_RING],
+             sweep_committed, sweep_cancelled);
+    if (sweep_cases == 0) fail("the reset sweep ran no case");
+  endtask
+
   // Watchdog
   initial begin
     void'($value$plusargs("watchdog_us=%f", watchdog_us));
+    void'($value$plusargs("max_errors=%d", max_errors));
     #(watchdog_us * 1000.0);
     fail($sformatf("watchdog: run %s still going after %0.1f us", test_name, watchdog_us));
     finish_run();
@@ -1375,6 +1999,7 @@ module subband_convolver_tb;
       "core_reset": test_core_reset();
       "ring_protocol": test_ring_protocol();
       "ring_reset": test_ring_reset();
+      "reset_sweep": test_reset_sweep();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     if (forwarded_words == 0 && test_name == "ring_protocol") fail("no word was forwarded");
