# Worst setup paths of each top-level unit at a saved stage, on estimated wires at SS

source [file join [file dirname [info script]] setup.tcl]
set stage $::env(UNIT_PATHS_STAGE)
if {$stage in {floorplan pdn global_place place clone}} {
    load_stage $stage
    estimate_parasitics -placement
} else {
    read_cell_views
    read_corner_views
    read_db $build_dir/$stage.odb
    set ::clock_tree_built 1
    read_constraints $func_sdc
    set_propagated_clock [all_clocks]
    set_layer_parasitics
    estimate_parasitics -placement
}

# Endpoints by unit: the instance path up to the first dot, or the port bus
set worst [dict create]
set near [dict create]
set near_slack 50.0
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [$path_end pin]]
    set unit [lindex [split $pin .\[] 0]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
        dict set worst $unit [list $slack $path_end]
    }
    if {$slack < $near_slack} { dict incr near $unit }
}

set report $build_dir/reports/unit_paths_$stage.rpt
set handle [open $report w]
puts $handle [format "%-26s %10s %14s  %s" unit slack_ps "ends_under_50" "worst endpoint"]
set units [lsort -real -index 1 [lmap unit [dict keys $worst] {list $unit [lindex [dict get $worst $unit] 0]}]]
foreach item $units {
    lassign $item unit slack
    set count [expr {[dict exists $near $unit] ? [dict get $near $unit] : 0}]
    puts $handle [format "%-26s %10.1f %14d  %s" $unit $slack $count [get_full_name [[lindex [dict get $worst $unit] 1] pin]]]
}
close $handle

# The worst path of each unit in full
foreach item $units {
    set pin [[lindex [dict get $worst [lindex $item 0]] 1] pin]
    report_checks -path_delay max -to $pin -fields {fanout capacitance slew} -digits 1 >> $report
}
