# Hold slack of every register and macro input of the ECO's start layout, on its extracted wires

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_corners.tcl]
read_cell_views
read_eco_corner_views
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_layer_parasitics
foreach corner {slow typical fast} { read_spef -corner $corner $::env(ECO_START_SPEF) }

set handle [open $build_dir/eco_start_hold.tsv w]
foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < 1e6} { puts $handle "[get_full_name $pin]\t$slack" }
}
close $handle
