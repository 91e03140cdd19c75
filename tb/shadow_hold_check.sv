// Shadow history hold check, bound into the testbench (it reads the FIR's history lines)
`timescale 1ns/1ps

module shadow_hold_check #(
  parameter int OWN_TAPS = 5
);

  // A committing strobe driven at falling edge c marks block m. The shadow samples of blocks m
  // to m+T-2 reach the FIR in stream cycles 16m+31 to 16(m+T-1)+30, and stream cycle s shows at
  // falling edge stream_start+s+2, so the writes show from c+34 to c+16(T-1)+33. At the last of
  // these the two lines trade roles.
  localparam int LENGTH = (16 * OWN_TAPS - 17 > 30) ? 16 * OWN_TAPS - 17 : 30;
  localparam int FILL_OPEN = 34;
  localparam int FILL_SWITCH = 16 * (OWN_TAPS - 1) + 33;

  typedef logic [27:0] history_t [LENGTH];

  // Names outside this module
  wire clk = subband_convolver_tb.clk;
  wire rst_n = subband_convolver_tb.rst_n;
  wire ring_rst_n = subband_convolver_tb.ring_rst_n;

  function automatic int core_cycle();
    return subband_convolver_tb.core_cycle;
  endfunction

  function automatic int swaps_armed();
    return subband_convolver_tb.swaps_armed;
  endfunction

  function automatic bit strobe_on_grid();
    return subband_convolver_tb.frame_strobe === 1'b1 && subband_convolver_tb.stream_on
           && (subband_convolver_tb.core_cycle - subband_convolver_tb.stream_start) % 16 == 0;
  endfunction

  task automatic read_history(input bit line, output history_t words);
    if (line) words = subband_convolver_tb.dut.u_fir.g_line[1].shift;
    else words = subband_convolver_tb.dut.u_fir.g_line[0].shift;
  endtask

  task automatic flag(input string message);
    $error("core cycle %0d: %s", core_cycle(), message);
    subband_convolver_tb.errors++;
  endtask

  task automatic wait_run_end();
    @(subband_convolver_tb.run_ending);
  endtask

  // Swap and fill tracking
  bit armed = 1'b0;
  int armed_seen = 0;
  int fill_strobes[$];
  int swaps_committed = 0;
  int fills_seen = 0;
  bit shadow_line = 1'b1;
  int settle = 2;
  int held = 0;
  bit core_up = 1'b0;
  history_t previous;

  // A ring reset cancels a swap that is armed and not yet committed
  always @(negedge ring_rst_n) armed = 1'b0;

  // Every value is read at the rising edge, before the design's registers take their new
  // values, so it is the value seen at the falling edge before.
  always @(posedge clk) begin
    history_t words;
    bit filling;
    int cycle;
    cycle = core_cycle();

    // hold outside the fill
    filling = fill_strobes.size() > 0 && cycle >= fill_strobes[0] + FILL_OPEN;
    read_history(shadow_line, words);
    if (settle > 0) begin
      settle--;
    end else if (!filling) begin
      held++;
      for (int position = 0; position < LENGTH; position++) begin
        if (words[position] !== previous[position]) begin
          flag($sformatf("shadow history line %0d position %0d went from %h to %h outside a fill",
                         shadow_line, position, previous[position], words[position]));
          break;
        end
      end
    end

    if (filling && cycle == fill_strobes[0] + FILL_SWITCH) begin
      void'(fill_strobes.pop_front());
      fills_seen++;
      shadow_line = !shadow_line;
      read_history(shadow_line, words);
    end
    previous = words;

    // A core reset cancels the swap and makes line 0 the active one at its first edge
    if (rst_n !== 1'b1 && core_up) begin
      armed = 1'b0;
      fill_strobes.delete();
      shadow_line = 1'b1;
      settle = 1;
    end
    core_up = rst_n === 1'b1;

    // committing strobes
    if (swaps_armed() != armed_seen) begin
      armed_seen = swaps_armed();
      armed = 1'b1;
    end
    if (armed && strobe_on_grid()) begin
      fill_strobes.push_back(cycle);
      armed = 1'b0;
      swaps_committed++;
    end
  end

  // Summary, ahead of the testbench's result line
  initial begin
    wait_run_end();
    $display("shadow history held in %0d cycles, %0d fills seen of %0d swaps committed", held, fills_seen,
             swaps_committed);
    if (held == 0) flag("the shadow history was never compared");
    if (swaps_committed > 0 && fills_seen == 0) flag("no shadow fill was seen to its end");
  end

endmodule

bind subband_convolver_tb shadow_hold_check #(.OWN_TAPS(OWN_TAPS)) u_shadow_hold ();
