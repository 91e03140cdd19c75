# Global routing with repair on the routes, antenna check, detailed routing

source [file join [file dirname [info script]] setup.tcl]
read_cell_views

# Slow and fast corners
read_corner_views
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_layer_parasitics

# Layers
# Signals stay on M7 and below, since M8 and M9 belong to the chip's grid. M2 and M3 lose most of
# their room to the rails, the cell pins and the tap SRAMs' obstruction, so they get the larger cut.
lassign [split $signal_layers -] bottom_layer top_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# Global route, which stops on any overflow left
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt -verbose

# Repair on the global routes, at both corners
estimate_parasitics -global_routing
global_route -start_incremental
# Slews grow from the global-route estimate to the extracted wires, so repair keeps a margin
# under the Liberty limits, and runs again after hold repair for the new buffers' loads
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 20
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/route_congestion_repair.rpt
check_placement
global_connect
check_supply_pins

# Timing on the global routes
set timing $build_dir/reports/route_timing.rpt
estimate_parasitics -global_routing
set handle [open $timing w]
foreach corner {slow fast} {
    puts $handle [format "global route %s: setup wns %.1f tns %.1f, hold wns %.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}
close $handle

# Antennas
# The kit's technology LEF has no antenna rules, so nothing is expected here. The kit has no diode
# cell either, so a violation would be bridged on a higher layer.
set antenna_violations [check_antennas -report_file $build_dir/reports/route_antennas.rpt]
if {$antenna_violations > 0} { repair_antennas -jumper_only }

# Detailed route
set drc_report $build_dir/reports/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Router violations
# An empty report means a clean route, and a report whose markers can't be counted stops the stage.
set handle [open $drc_report]
set text [read $handle]
close $handle
set violations [regexp -all -line {^\s*violation type:} $text]
if {$violations == 0 && [string trim $text] ne ""} { error "no violation could be read from $drc_report" }
set handle [open $timing a]
puts $handle "router violations $violations"
close $handle

report_stage route
save_stage route
