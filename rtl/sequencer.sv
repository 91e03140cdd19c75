// Block sequencer. The first frame strobe after a core reset fixes the block
// phase, and from then on every unit gets its own slot or branch counter,
// aligned with its input. We also track the flush up to the first valid output
// and play out a committed swap: OWN_TAPS-1 blocks of shadow fill, then the new
// delay, tap page and FIR history at band 0 of one block, each at its own unit.
module sequencer #(
  parameter int OWN_TAPS = 5
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       test_enable,
  input  logic       strobe,
  input  logic       commit,
  input  logic       active_valid,
  input  logic [1:0] active_page,
  output logic       strobe_on_grid,
  output logic       strobe_off_grid,
  output logic       delay_switch,
  output logic       page_switch,
  output logic       swap_done,
  output logic       pass,
  output logic [3:0] analysis_branch,
  output logic [3:0] forward_position,
  output logic [3:0] line_slot,
  output logic       line_start,
  output logic       line_shadow,
  output logic [3:0] fir_slot,
  output logic       fir_shadow_write,
  output logic       fir_swap,
  output logic       tap_read_enable,
  output logic [5:0] tap_read_address,
  output logic [3:0] inverse_slot,
  output logic [3:0] synthesis_branch,
  output logic       output_valid
);

  // Stream cycle of slot 0 of block 0 at each unit input
  localparam int UNITS = 7;
  localparam int ANALYSIS = 0;
  localparam int FORWARD = 1;
  localparam int LINE = 2;
  localparam int TAP_READ = 3;
  localparam int FIR = 4;
  localparam int INVERSE = 5;
  localparam int SYNTHESIS = 6;
  localparam int INPUT_CYCLE [UNITS] = '{0, 4, 26, 29, 30, 35, 57};
  localparam int OUTPUT_INPUT_CYCLE = 61;

  // Block controls are loaded in the cycle before the unit sees slot 0. With
  // the block counted from the strobe, that cycle falls LAG blocks later at PHASE.
  localparam int LINE_LAG = (INPUT_CYCLE[LINE] - 1) / 16;
  localparam logic [3:0] LINE_PHASE = 4'((INPUT_CYCLE[LINE] - 1) % 16);
  localparam int TAP_LAG = (INPUT_CYCLE[TAP_READ] - 1) / 16;
  localparam logic [3:0] TAP_PHASE = 4'((INPUT_CYCLE[TAP_READ] - 1) % 16);
  localparam int FIR_LAG = (INPUT_CYCLE[FIR] - 1) / 16;
  localparam logic [3:0] FIR_PHASE = 4'((INPUT_CYCLE[FIR] - 1) % 16);
  localparam logic [3:0] LAST_PHASE = 4'd15;

  // Output valid from block OWN_TAPS+3 at the output stage input
  localparam int VALID_CYCLE = 16 * (OWN_TAPS + 3) + OUTPUT_INPUT_CYCLE - 1;
  localparam logic [3:0] VALID_BLOCK = 4'(VALID_CYCLE / 16);
  localparam logic [3:0] VALID_PHASE = 4'(VALID_CYCLE % 16);

  // Blocks of a swap, counted from the marked block m, with the fill in m to m+OWN_TAPS-2
  localparam int SWAP_WIDTH = $clog2(OWN_TAPS + 3);
  localparam logic [SWAP_WIDTH-1:0] LINE_FILL_FIRST = SWAP_WIDTH'(LINE_LAG);
  localparam logic [SWAP_WIDTH-1:0] LINE_SWITCH = SWAP_WIDTH'(LINE_LAG + OWN_TAPS - 1);
  localparam logic [SWAP_WIDTH-1:0] TAP_SWITCH = SWAP_WIDTH'(TAP_LAG + OWN_TAPS - 1);
  localparam logic [SWAP_WIDTH-1:0] FIR_FILL_FIRST = SWAP_WIDTH'(FIR_LAG);
  localparam logic [SWAP_WIDTH-1:0] FIR_SWITCH = SWAP_WIDTH'(FIR_LAG + OWN_TAPS - 1);

  logic started;
  logic first_strobe;
  logic [3:0] phase;
  logic [3:0] index [UNITS];

  logic block_enable;
  logic block_clk;
  logic [3:0] block_count;

  logic swap_enable;
  logic swap_clk;
  logic swap_active;
  logic [SWAP_WIDTH-1:0] swap_block;

  // Strobe grid
  assign first_strobe = strobe & ~started;
  assign strobe_on_grid = strobe & (~started | (phase == LAST_PHASE));
  assign strobe_off_grid = strobe & started & (phase != LAST_PHASE);

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
    end else if (first_strobe) begin
      started <= 1'b1;
    end
  end

  // Sample input passes from x[0] on the pins, which is the cycle of the registered strobe
  assign pass = ~rst & (started | strobe);

  // Block phase and unit indices, restarted by the first strobe
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else if (first_strobe) begin
      phase <= '0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if (rst) begin
        index[unit] <= '0;
      end else if (first_strobe) begin
        index[unit] <= 4'(-INPUT_CYCLE[unit]);
      end else begin
        index[unit] <= index[unit] + 4'd1;
      end
    end
  end

  assign analysis_branch = index[ANALYSIS];
  assign forward_position = index[FORWARD];
  assign line_slot = index[LINE];
  assign fir_slot = index[FIR];
  assign inverse_slot = index[INVERSE];
  assign synthesis_branch = index[SYNTHESIS];

  // Tap reads one cycle ahead of the FIR, in bit-reversed band order
  assign tap_read_enable = active_valid;
  assign tap_read_address = {active_page, index[TAP_READ][0], index[TAP_READ][1], index[TAP_READ][2], index[TAP_READ][3]};

  // Flush: blocks since the first strobe, counted until the output is valid
  assign block_enable = rst | first_strobe | (started & ~output_valid & (phase == LAST_PHASE));

  clock_gate u_block_gate (
    .clk(clk),
    .enable(block_enable),
    .test_enable(test_enable),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (rst | first_strobe) begin
      block_count <= '0;
    end else begin
      block_count <= block_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_start <= 1'b0;
    end else begin
      line_start <= started & (block_count == 4'(LINE_LAG)) & (phase == LINE_PHASE);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
    end else if (started & (block_count == VALID_BLOCK) & (phase == VALID_PHASE)) begin
      output_valid <= 1'b1;
    end
  end

  // Swap in progress, from the commit to the FIR swap
  assign swap_enable = rst | commit | fir_swap | (swap_active & (phase == LAST_PHASE));

  clock_gate u_swap_gate (
    .clk(clk),
    .enable(swap_enable),
    .test_enable(test_enable),
    .gated_clk(swap_clk)
  );

  always_ff @(posedge swap_clk) begin
    if (rst) begin
      swap_active <= 1'b0;
      swap_block <= '0;
    end else if (commit) begin
      swap_active <= 1'b1;
      swap_block <= '0;
    end else if (fir_swap) begin
      swap_active <= 1'b0;
      swap_block <= '0;
    end else begin
      swap_block <= swap_block + 1'b1;
    end
  end

  // Delay line: shadow read during the fill, new delay from the switch block
  always_ff @(posedge clk) begin
    if (rst) begin
      line_shadow <= 1'b0;
    end else if (phase == LINE_PHASE) begin
      line_shadow <= swap_active & (swap_block >= LINE_FILL_FIRST) & (swap_block < LINE_SWITCH);
    end
  end

  assign delay_switch = swap_active & (swap_block == LINE_SWITCH) & (phase == LINE_PHASE);

  // Tap page from the first band read of the switch block
  assign page_switch = swap_active & (swap_block == TAP_SWITCH) & (phase == TAP_PHASE);

  // FIR: shadow history written during the fill, swapped at the switch block
  always_ff @(posedge clk) begin
    if (rst) begin
      fir_shadow_write <= 1'b0;
    end else if (phase == FIR_PHASE) begin
      fir_shadow_write <= swap_active & (swap_block >= FIR_FILL_FIRST) & (swap_block < FIR_SWITCH);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fir_swap <= 1'b0;
    end else begin
      fir_swap <= swap_active & (swap_block == FIR_SWITCH) & (phase == FIR_PHASE);
    end
  end

  // The FIR swap is the last switch of a swap
  assign swap_done = fir_swap;

endmodule
