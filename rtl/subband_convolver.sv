// Subband multipath convolver, top level
module subband_convolver #(
  parameter int OWN_TAPS = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               ring_clk,
  input  logic               ring_rst_n,
  input  logic               in_valid,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  output logic               out_valid,
  output logic signed [13:0] out_i,
  output logic signed [13:0] out_q,
  input  logic               frame_strobe,
  input  logic               ring_in_valid,
  input  logic [15:0]        ring_in_data,
  output logic               ring_out_valid,
  output logic [15:0]        ring_out_data,
  input  logic               scan_en,
  // Scan chains are stitched in the layout flow, so the RTL leaves scan_in open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]         scan_out
);

  localparam int TAP_WIDTH = 20 * (OWN_TAPS + 2);

  // Resets
  logic rst;
  logic ring_rst;

  // Sequencer and page control
  logic strobe;
  logic strobe_on_grid;
  logic strobe_off_grid;
  logic commit;
  logic delay_switch;
  logic page_switch;
  logic swap_done;
  logic active_valid;
  logic [1:0] active_page;
  logic [6:0] active_delay;
  logic [6:0] pending_delay;
  logic pass;
  logic [3:0] analysis_branch;
  logic [3:0] forward_position;
  logic [3:0] line_slot;
  logic line_start;
  logic line_shadow;
  logic [3:0] fir_slot;
  logic fir_shadow_write;
  logic fir_swap;
  logic tap_read_enable;
  logic [5:0] tap_read_address;
  logic [3:0] inverse_slot;
  logic [3:0] synthesis_branch;
  logic output_valid;

  // Handshake and tap writes between the ring and the core
  logic request;
  logic query;
  logic [1:0] next_page;
  logic [6:0] next_delay;
  logic acknowledge;
  logic armed;
  logic [4:0] answer;
  logic [2:0] tap_write_enable;
  logic [5:0] tap_write_address;
  logic [63:0] tap_write_data;
  logic [63:0] tap_write_mask;

  // Sample path
  logic signed [11:0] x_i;
  logic signed [11:0] x_q;
  logic signed [13:0] u_i;
  logic signed [13:0] u_q;
  logic signed [13:0] band_i;
  logic signed [13:0] band_q;
  logic signed [13:0] z_i;
  logic signed [13:0] z_q;
  logic signed [13:0] shadow_i;
  logic signed [13:0] shadow_q;
  logic [TAP_WIDTH-1:0] taps;
  logic signed [13:0] fir_i;
  logic signed [13:0] fir_q;
  logic signed [14:0] w_i;
  logic signed [14:0] w_q;
  logic signed [13:0] y_i;
  logic signed [13:0] y_q;

  assign scan_out = '0;

  // Reset synchronizers
  reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .rst(rst)
  );

  reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .reset_n(ring_rst_n),
    .rst(ring_rst)
  );

  // Control
  sequencer #(
    .OWN_TAPS(OWN_TAPS)
  ) u_sequencer (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .strobe(strobe),
    .commit(commit),
    .active_valid(active_valid),
    .active_page(active_page),
    .strobe_on_grid(strobe_on_grid),
    .strobe_off_grid(strobe_off_grid),
    .delay_switch(delay_switch),
    .page_switch(page_switch),
    .swap_done(swap_done),
    .pass(pass),
    .analysis_branch(analysis_branch),
    .forward_position(forward_position),
    .line_slot(line_slot),
    .line_start(line_start),
    .line_shadow(line_shadow),
    .fir_slot(fir_slot),
    .fir_shadow_write(fir_shadow_write),
    .fir_swap(fir_swap),
    .tap_read_enable(tap_read_enable),
    .tap_read_address(tap_read_address),
    .inverse_slot(inverse_slot),
    .synthesis_branch(synthesis_branch),
    .output_valid(output_valid)
  );

  page_control u_page_control (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .frame_strobe(frame_strobe),
    .request(request),
    .query(query),
    .next_page(next_page),
    .next_delay(next_delay),
    .strobe_on_grid(strobe_on_grid),
    .strobe_off_grid(strobe_off_grid),
    .delay_switch(delay_switch),
    .page_switch(page_switch),
    .swap_done(swap_done),
    .strobe(strobe),
    .commit(commit),
    .active_valid(active_valid),
    .active_page(active_page),
    .active_delay(active_delay),
    .pending_delay(pending_delay),
    .acknowledge(acknowledge),
    .armed(armed),
    .answer(answer)
  );

  ring_interface #(
    .OWN_TAPS(OWN_TAPS)
  ) u_ring (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .test_enable(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .request(request),
    .query(query),
    .next_page(next_page),
    .next_delay(next_delay),
    .acknowledge(acknowledge),
    .armed(armed),
    .answer(answer),
    .tap_write_enable(tap_write_enable),
    .tap_write_address(tap_write_address),
    .tap_write_data(tap_write_data),
    .tap_write_mask(tap_write_mask)
  );

  // Analysis bank
  sample_input u_sample_input (
    .clk(clk),
    .pass(pass),
    .in_valid(in_valid),
    .in_i(in_i),
    .in_q(in_q),
    .x_i(x_i),
    .x_q(x_q)
  );

  analysis_filter u_analysis (
    .clk(clk),
    .branch(analysis_branch),
    .x_i(x_i),
    .x_q(x_q),
    .u_i(u_i),
    .u_q(u_q)
  );

  fft16_forward u_fft_forward (
    .clk(clk),
    .position(forward_position),
    .in_i(u_i),
    .in_q(u_q),
    .out_i(band_i),
    .out_q(band_q)
  );

  // Bulk delay and subband FIR
  delay_line u_delay_line (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .slot(line_slot),
    .in_i(band_i),
    .in_q(band_q),
    .start(line_start),
    .delay(active_delay),
    .shadow(line_shadow),
    .shadow_delay(pending_delay),
    .out_i(z_i),
    .out_q(z_q),
    .shadow_i(shadow_i),
    .shadow_q(shadow_q)
  );

  tap_store #(
    .OWN_TAPS(OWN_TAPS)
  ) u_tap_store (
    .clk(clk),
    .rst(rst),
    .read_enable(tap_read_enable),
    .read_address(tap_read_address),
    .ring_clk(ring_clk),
    .write_enable(tap_write_enable),
    .write_address(tap_write_address),
    .write_data(tap_write_data),
    .write_mask(tap_write_mask),
    .taps(taps)
  );

  subband_fir #(
    .OWN_TAPS(OWN_TAPS)
  ) u_fir (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .slot(fir_slot),
    .z_i(z_i),
    .z_q(z_q),
    .shadow_i(shadow_i),
    .shadow_q(shadow_q),
    .taps(taps),
    .shadow_write(fir_shadow_write),
    .swap(fir_swap),
    .y_i(fir_i),
    .y_q(fir_q)
  );

  // Synthesis bank
  fft16_inverse u_fft_inverse (
    .clk(clk),
    .slot(inverse_slot),
    .in_i(fir_i),
    .in_q(fir_q),
    .out_i(w_i),
    .out_q(w_q)
  );

  synthesis_filter u_synthesis (
    .clk(clk),
    .branch(synthesis_branch),
    .w_i(w_i),
    .w_q(w_q),
    .y_i(y_i),
    .y_q(y_q)
  );

  output_stage u_output (
    .clk(clk),
    .rst(rst),
    .valid(output_valid),
    .y_i(y_i),
    .y_q(y_q),
    .out_valid(out_valid),
    .out_i(out_i),
    .out_q(out_q)
  );

endmodule
