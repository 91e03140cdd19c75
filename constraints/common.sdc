# Clocks, ports and crossings shared by the func and shift modes

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $clk_hold_uncertainty [get_clocks clk]

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup $ring_setup_uncertainty [get_clocks ring_clk]
set_clock_uncertainty -hold $ring_hold_uncertainty [get_clocks ring_clk]

# Mode: scan_en selects shift (1) or functional capture (0) in every scan flop and clock gate
set_case_analysis $scan_enable [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get a 10% derate at every corner
set typical_only_macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_*x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only_macros
set_timing_derate -late 1.10 -cell_delay $typical_only_macros

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]
set scan_budget [expr {0.4 * $clk_period}]
set ring_scan_budget [expr {0.4 * $ring_period}]

# clk: sample input
set sample_inputs [get_ports {in_valid in_i[*] in_q[*]}]
set_input_delay {*}$clk_reference -max 400 $sample_inputs
set_input_delay {*}$clk_reference -min 0 $sample_inputs

# clk: frame strobe
set_input_delay {*}$clk_reference -max 490 [get_ports frame_strobe]
set_input_delay {*}$clk_reference -min 0 [get_ports frame_strobe]

# clk: sample output
set sample_outputs [get_ports {out_valid out_i[*] out_q[*]}]
set_output_delay {*}$clk_reference -max 355 $sample_outputs
set_output_delay {*}$clk_reference -min 0 $sample_outputs

# clk: scan chains 0 to 7
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_reference -max $scan_budget $core_scan_in
set_input_delay {*}$clk_reference -min 0 $core_scan_in
set_output_delay {*}$clk_reference -max $scan_budget $core_scan_out
set_output_delay {*}$clk_reference -min 0 $core_scan_out

# ring_clk: register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_reference -max 4000 $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max 4000 $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# ring_clk: scan chain 8
set_input_delay {*}$ring_reference -max $ring_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring_reference -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_reference -max $ring_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_reference -min 0 [get_ports {scan_out[8]}]

# Resets
# rst_n and ring_rst_n are asynchronous and reach only reset synchronizers: ring_rst_n its own in
# ring_clk, rst_n the core's in clk and, from revision 1.1 on, a second one in ring_clk that gives
# the ring side its view of the core reset. The input delay of 0 only names the domain. The max
# delay bounds the assertion to one period of that clock, and there is no hold check because the
# synchronizers take care of the release.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# The clocks are asynchronous. Every path between them ends on a synchronizer's first stage or on
# qualified data (next page and delay held while request is high, answer register held while
# acknowledge is high), so we bound the data delay to one ring_clk period, which the handshake
# covers, and drop the hold check, which has no meaning between unrelated edges.
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
