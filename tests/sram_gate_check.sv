// SRAM clock gate check, bound into the SRAM wrappers of revision 1.5 beside the testbench
`timescale 1ns/1ps

module sram_gate_check (
  input logic clock,
  input logic gated_clock,
  input logic enable,
  input logic test_enable
);

  int enabled_edges = 0;
  int gated_edges = 0;

  // The enable register changes in the same step as the edges, so both blocks read the value that
  // the macro samples
  always @(posedge clock) begin
    if (enable === 1'b1 || test_enable === 1'b1) enabled_edges++;
  end

  always @(posedge gated_clock) begin
    if (gated_clock === 1'b1) begin
      gated_edges++;
      if (enable !== 1'b1 && test_enable !== 1'b1) begin
        $error("core cycle %0d: %m passed an edge with the enable at %b", subband_convolver_tb.core_cycle, enable);
        subband_convolver_tb.errors++;
      end
    end
  end

  initial begin
    @(subband_convolver_tb.run_ending);
    $display("sram gate %m: %0d gated edges, %0d enabled edges", gated_edges, enabled_edges);
    if (gated_edges != enabled_edges) begin
      $error("%m passed %0d edges for %0d enabled ones", gated_edges, enabled_edges);
      subband_convolver_tb.errors++;
    end
  end

endmodule

bind delay_ram sram_gate_check u_gate_check (
  .clock(clk),
  .gated_clock(macro_clk),
  .enable(enable),
  .test_enable(test_enable)
);

bind tap_ram sram_gate_check u_read_gate_check (
  .clock(rclk),
  .gated_clock(macro_rclk),
  .enable(read_enable),
  .test_enable(test_enable)
);

bind tap_ram sram_gate_check u_write_gate_check (
  .clock(wclk),
  .gated_clock(macro_wclk),
  .enable(write_enable),
  .test_enable(test_enable)
);
