// Packets of the locked testbench that revision 2.0 reads differently from revision 1.1
`timescale 1ns/1ps

module compatibility_monitor;

  wire ring_clk = subband_convolver_tb.ring_clk;
  wire ring_in_valid = subband_convolver_tb.ring_in_valid;
  wire [15:0] ring_in_data = subband_convolver_tb.ring_in_data;

  logic in_run = 1'b0;
  int high_swaps = 0;
  int high_taps = 0;

  // Headers taken by this slice: not a reply, and broadcast or hop count zero. The swap's page bit 2
  // and the tap write's argument bit 0 are bits that revision 1.1 ignores.
  always @(posedge ring_clk) begin
    if (ring_in_valid && !in_run && !ring_in_data[15] && (ring_in_data[14] || ring_in_data[13:10] == 4'd0)) begin
      if (ring_in_data[9:8] == 2'd3 && !ring_in_data[7] && ring_in_data[2]) begin
        if (high_swaps == 0) $display("compatibility: first swap naming page %0d at %0.3f ns", ring_in_data[2:0], $realtime);
        high_swaps++;
      end
      if (ring_in_data[9:8] == 2'd2 && ring_in_data[0]) begin
        if (high_taps == 0) $display("compatibility: first tap write to page %0d at %0.3f ns", {ring_in_data[0], ring_in_data[7:6]}, $realtime);
        high_taps++;
      end
    end
    in_run <= ring_in_valid;
  end

  final $display("compatibility: %0d swaps to pages 4 to 7, %0d tap writes to pages 4 to 7", high_swaps, high_taps);

endmodule

bind subband_convolver_tb compatibility_monitor u_compatibility ();
