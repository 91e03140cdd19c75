// Four-state reset check of the routed netlist: no control output is unknown once reset has acted
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 0.889;
  localparam real RING_HALF_NS = 5.0;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 200;
  localparam int MAX_REPORTS = 10;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic out_valid;
  logic [13:0] out_i;
  logic [13:0] out_q;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [8:0] scan_out;

  // Inputs idle, functional mode
  subband_convolver dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_valid(1'b0),
    .in_i(12'd0),
    .in_q(12'd0),
    .out_valid(out_valid),
    .out_i(out_i),
    .out_q(out_q),
    .frame_strobe(1'b0),
    .ring_in_valid(1'b0),
    .ring_in_data(16'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  initial begin
    #3.217;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  int core_checks = 0;
  int ring_checks = 0;
  int errors = 0;
  bit checking = 1'b0;

  task automatic fail(input string message);
    if (errors < MAX_REPORTS) $display("ERROR at %0.3f ns: %s", $realtime, message);
    errors++;
  endtask

  // Outputs sampled at the falling edge of their clock, half a cycle away from the design's edge
  always @(negedge clk) if (checking) begin
    core_checks++;
    if ($isunknown(out_valid)) fail("out_valid is unknown");
    else if (!out_valid && (out_i !== '0 || out_q !== '0)) fail($sformatf("out_i %b, out_q %b with out_valid low", out_i, out_q));
    else if (out_valid && ($isunknown(out_i) || $isunknown(out_q))) fail("out_i or out_q unknown with out_valid high");
  end

  always @(negedge ring_clk) if (checking) begin
    ring_checks++;
    if ($isunknown(ring_out_valid)) fail("ring_out_valid is unknown");
    else if ($isunknown(ring_out_data)) fail($sformatf("ring_out_data %b", ring_out_data));
    else if (!ring_out_valid && ring_out_data !== '0) fail($sformatf("ring_out_data %h with ring_out_valid low", ring_out_data));
  end

  // Both resets asserted from the start, released after a few cycles of the slower clock, then
  // every output is checked for the idle cycles of each clock
  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge clk) rst_n = 1'b1;
    @(negedge ring_clk) ring_rst_n = 1'b1;
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge ring_clk);
    checking = 1'b0;
    $display("%0d core cycles and %0d ring cycles checked after reset, %0d unknown or wrong outputs", core_checks, ring_checks, errors);
    if (core_checks < IDLE_CYCLES || ring_checks < IDLE_CYCLES) fail("too few cycles checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
