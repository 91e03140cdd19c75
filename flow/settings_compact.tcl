# Stage settings of the compact derivative of revision 1.1, on top of flow/settings.tcl

# Floorplan
# The outline comes from the standard cells and SRAMs frozen at RTL freeze, at 65% instead of 54%
set core_utilization 0.65
set frozen_instance_area 10384.0
unset frozen_die_width
# Pins of the 1.125 GHz block in the same order on every edge, the west and east ones moved with the
# middle of the strip
set pin_source_def build/flow/floorplan.def
set pin_source_follow_middle 1

# Power grid
# Six pairs of M7 straps instead of five, so that two of each net lie over the delay SRAM column as in
# the 1.125 GHz block
set m7_strap_pitch 9.6
# The straps over the tap SRAMs that release 1.3 added by an ECO, as part of the grid: pitch in um of
# each net's straps
set tap_ram_strap_pitch {M5 1.08 M6 2.7}

# Global placement
# The middle band beside the SRAM columns would otherwise fill beyond 74%
set place_density 0.74

# Routing
# Hold slack at FF on the global routes for each chain's first flop, as in the speed grade, so that
# sign-off keeps the scan inputs' 10 ps and more
set scan_input_hold 25
# The scan enable tree gets a repair of its own, since on the narrower core its slew passes the limit
set repair_scan_enable 1
