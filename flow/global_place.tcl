# Global placement, timing driven, with the scan chains stitched by the first placement

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source $build_dir/instances.tcl
load_stage pdn

global_placement -timing_driven -density $place_density

# Chains by location, then a second pass that takes the new scan wires into account
stitch_scan_chains $build_dir/reports/scan_chains.rpt
global_placement -timing_driven -density $place_density -incremental
global_connect
check_supply_pins

check_constraints $build_dir/reports/global_place_constraints.rpt
estimate_parasitics -placement
report_stage global_place
report_worst_slack -max > $build_dir/reports/global_place_timing.rpt
report_wns >> $build_dir/reports/global_place_timing.rpt
report_tns >> $build_dir/reports/global_place_timing.rpt
save_stage global_place
