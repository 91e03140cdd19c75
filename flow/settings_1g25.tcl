# Stage settings of the 1.25 GHz speed grade, on top of flow/settings.tcl

set func_sdc constraints/func_1g25.sdc

# Floorplan
# Pins exactly as in the 1.125 GHz block
set pin_source_def build/flow/floorplan.def

# Design and libraries
# Synthesis puts SLVT on the cones that need it; repair may swap among all three
set vt_flavors {RVT LVT SLVT}

# Clock tree and its repair
# SLVT clock buffers cut the insertion delay, and with it what the 5% derates take from the paths
# that the tree's two sides do not share
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_setup_margin 10

# Routing
set route_setup_margin 10
# Hold slack at FF on the global routes for each chain's first flop, so that sign-off keeps the
# scan inputs' 10 ps and more
set scan_input_hold 25
# The scan enable tree gets a repair of its own
set repair_scan_enable 1
