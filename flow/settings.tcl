# Layout settings of subband_convolver that several stages or checks share

# Design and libraries
set design_top $::env(DESIGN_TOP)
set build_dir $::env(FLOW_BUILD)
set thread_count $::env(FLOW_THREADS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_flavors {RVT LVT}
set delay_ram_master fakeram_256x64
set tap_ram_master fakeregfile_64x64
set func_sdc constraints/func.sdc
# Repair keeps to the cells that synthesis may use; scan flops and clock gates come only from scan and RTL
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG*}

# Floorplan
set core_utilization 0.54
# Die width fixed at RTL freeze from the scan netlist of the frozen RTL; the height is five times it
set frozen_die_width 64.628
set macro_halo 1.0

# Power grid
# Pitch in um of each net's M7 straps, which are the block's supply pins
set m7_strap_pitch 10.8

# Global placement
set place_density 0.66

# Clock tree and its repair
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_setup_margin 0

# Routing
set route_setup_margin 0
set scan_input_hold 0
set repair_scan_enable 0
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
set scan_chains {clk 8 ring_clk 1}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
