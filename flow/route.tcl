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
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin 20

# Scan inputs
# A speed grade's faster cells leave the scan inputs, timed from the mean clock arrival with no
# external delay, short of the hold that flat chip timing needs. Delay cells go in front of each
# chain's first flop until its hold slack at the fast corner reaches the setting.
if {$scan_input_hold > 0} {
    source [file join [file dirname [info script]] scan.tcl]
    set block [ord::get_db_block]
    set hold_cell HB1xp67_ASAP7_75t_R
    unset_dont_use $hold_cell
    set chain_count [tcl::mathop::+ {*}[dict values $scan_chains]]
    set report [open $build_dir/reports/route_scan_hold.rpt w]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set net [scan_head_net $block "$scan_in_port\[$chain\]"]
        set heads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend heads $iterm }
        }
        if {[llength $heads] != 1} { error "scan input $chain reaches [llength $heads] pins, not one chain head" }
        set head [lindex $heads 0]
        set name [[$head getInst] getName]
        set pin [get_pins [string map {[ \\[ ] \\]} "$name/[[$head getMTerm] getName]"]]
        set before [get_property $pin slack_min]
        set added 0
        while {[get_property $pin slack_min] < $scan_input_hold && $added < 6} {
            incr added
            set label scan_hold_${chain}_$added
            lassign [[$head getInst] getLocation] x y
            insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name $label -net_name $label \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            estimate_parasitics -global_routing
        }
        puts $report [format "scan_in\[%d\] %s: hold %.1f ps, %d delay cells, %.1f ps" $chain $name $before $added \
            [get_property $pin slack_min]]
    }
    close $report
    set_dont_use $hold_cell
}
repair_design -slew_margin 10 -cap_margin 10

# Scan enable tree
# Case analysis holds scan_en constant in both modes, so no repair sees the slew on its tree. With
# the case lifted for one more repair, the tree meets the same limits as every other net.
if {$repair_scan_enable} {
    unset_case_analysis [get_ports $scan_enable_port]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports $scan_enable_port]
}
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
