# Filler, final checks, final database, netlist and parasitics, and the figures at both corners

source [file join [file dirname [info script]] setup.tcl]
read_cell_views

# Slow and fast corners
read_corner_views
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_layer_parasitics

# Cell figures, without the filler
report_stage finish

# Filler
# Plain fillers only, in the implant of each flavor, because decap cells placed after routing can
# break spacing to the M1 wires.
set fillers {}
set physical_only {}
foreach vt $vt_flavors {
    set tag [string range $vt 0 end-2]
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
    lappend physical_only FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag TAPCELL_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supply_pins
check_macros

# Final checks of the wiring
set drc_report $build_dir/reports/finish_drc.rpt
drt::check_drc -output_file $drc_report
set handle [open $drc_report]
set text [read $handle]
close $handle
set violations [regexp -all -line {^\s*violation type:} $text]
if {$violations == 0 && [string trim $text] ne ""} { error "no violation could be read from $drc_report" }
set antenna_violations [check_antennas -report_file $build_dir/reports/finish_antennas.rpt]

# Final database, before extraction
save_stage finish
write_verilog -remove_cells $physical_only $build_dir/finish.v

# Parasitics
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/finish.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/finish.spef
}

# Register clock pins on the paths of the timed ports
proc port_register_clock_pins {} {
    set skipped {clk ring_clk rst_n ring_rst_n scan_en}
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $skipped} { lappend inputs $port }
    }
    set cells [dict create]
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    set found {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[dict exists $cells [get_full_name [get_cells -of_objects $pin]]]} { lappend found $pin }
    }
    return $found
}

# Midway between early and late arrival of the rising clock edge at a pin
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "no rising clock arrival could be read at [get_full_name $pin]: $text"
    }
    list $clock [expr {($early + $late) / 2.0}]
}

# Figures at both corners on the extracted wires
set figures [open $build_dir/reports/finish_figures.rpt w]
foreach corner {slow fast} {
    puts $figures [format "setup_wns_%s_ps %.1f" $corner [sta::worst_slack -max -corner $corner]]
    puts $figures [format "setup_tns_%s_ps %.1f" $corner [sta::total_negative_slack -max -corner $corner]]
    puts $figures [format "hold_wns_%s_ps %.1f" $corner [sta::worst_slack -min -corner $corner]]
    puts $figures [format "hold_tns_%s_ps %.1f" $corner [sta::total_negative_slack -min -corner $corner]]
}
puts $figures "router_violations $violations"
puts $figures "antenna_violations $antenna_violations"

# Port registers against the mean arrival of their clock, which the port budgets count from. The
# target is held here to the smaller of 5% of the period and 30 ps.
set port_pins [port_register_clock_pins]
foreach corner {slow fast} {
    set spread [dict create]
    foreach pin $port_pins {
        lassign [clock_arrival $pin $corner] clock time
        dict lappend spread $clock $time
    }
    dict for {clock times} $spread {
        set mean [mean_clock_arrival $clock $corner]
        set worst 0.0
        foreach time $times { set worst [expr {max($worst, abs($time - $mean))}] }
        set target [expr {min(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
        puts $figures [format "clock_mean_%s_%s_ps %.1f" $clock $corner $mean]
        puts $figures [format "port_register_offset_%s_%s_ps %.1f (%d registers, target %.1f%s)" $clock $corner \
            $worst [llength $times] $target [expr {$worst > $target ? ", missed" : ""}]]
    }
}
close $figures

# Reports
set timing $build_dir/reports/finish_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} > $timing
report_checks -path_delay min -scenes fast -group_path_count 5 >> $timing
report_clock_latency -corner slow >> $timing
report_clock_latency -corner fast >> $timing
report_clock_skew -corner slow >> $timing
report_clock_skew -hold -corner fast >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_wire_length -summary > $build_dir/reports/finish_wire_length.rpt

set handle [open $build_dir/reports/finish_figures.rpt]
puts [read $handle]
close $handle
if {$violations > 0} { error "$violations router violations in the final layout, see $drc_report" }
if {$antenna_violations > 0} { error "$antenna_violations antenna violations in the final layout" }
