# Electrical repair and detailed placement, then the placed timing at SS

source [file join [file dirname [info script]] setup.tcl]
load_stage global_place

estimate_parasitics -placement

# A buffer at every data port, so that no port meets logic directly and each port's load and
# drive are one known cell
buffer_ports -inputs -outputs
repair_design

# Setup repair by sizing and buffering before the tree, so that the tree starts from a placement
# that meets the clock on estimated wires
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"

detailed_placement
global_connect
optimize_mirroring
check_placement -verbose
check_macros
check_supply_pins
check_constraints $build_dir/reports/place_constraints.rpt

# Placed timing, slow corner with the SDC's derates and uncertainty
estimate_parasitics -placement
set timing $build_dir/reports/place_timing.rpt
report_worst_slack -max > $timing
report_wns >> $timing
report_tns >> $timing
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} >> $timing
report_checks -path_delay min -group_path_count 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

report_stage place
save_stage place
write_verilog $build_dir/place.v
