# Libraries, constraints and checks that every stage uses

source [file join [file dirname [info script]] settings.tcl]
# A layout's own stage settings go on top, in the order given
if {[info exists ::env(FLOW_SETTINGS)]} {
    foreach settings_file $::env(FLOW_SETTINGS) { source $settings_file }
}
set_thread_count $thread_count
file mkdir $build_dir/reports

proc read_cell_views {} {
    global platform_dir vt_flavors delay_ram_master tap_ram_master
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_flavors {
        set tag [string range $vt 0 end-2]
        read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/$delay_ram_master.lef
    read_lef $platform_dir/lef/$tap_ram_master.lef
}

# Slow corner only: placement is judged at SS
proc read_timing_views {} {
    global platform_dir vt_flavors delay_ram_master tap_ram_master dont_use_cells
    foreach vt $vt_flavors {
        foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
            read_liberty $lib
        }
    }
    read_liberty $platform_dir/lib/NLDM/$delay_ram_master.lib
    read_liberty $platform_dir/lib/NLDM/$tap_ram_master.lib
    set_dont_use $dont_use_cells
}

# Both corners for the stages from the clock tree on. The SRAMs have a typical view only, which
# both corners share, and the SDC derates it.
proc read_corner_views {} {
    global platform_dir vt_flavors delay_ram_master tap_ram_master dont_use_cells
    define_corners slow fast
    foreach {corner tag} {slow SS fast FF} {
        foreach vt $vt_flavors {
            foreach part {AO_*_211120 INVBUF_*_220122 OA_*_211120 SEQ_*_220123 SIMPLE_*_211120} {
                set pattern asap7sc7p5t_[string map [list * ${vt}_${tag}_nldm] $part].lib*
                foreach lib [glob $platform_dir/lib/NLDM/$pattern] { read_liberty -corner $corner $lib }
            }
        }
        read_liberty -corner $corner $platform_dir/lib/NLDM/$delay_ram_master.lib
        read_liberty -corner $corner $platform_dir/lib/NLDM/$tap_ram_master.lib
    }
    set_dont_use $dont_use_cells
}

proc load_stage {name} {
    global build_dir func_sdc
    read_timing_views
    read_db $build_dir/$name.odb
    read_constraints $func_sdc
    set_layer_parasitics
}

# An object query in the constraints that finds nothing is an error here, not a warning, so that a
# stale name in the SDC stops the flow
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint query 'QUERY $args' matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} { error "reading $file: $message" }
}

proc set_layer_parasitics {} {
    global platform_dir signal_layers clock_layers
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Stops the stage on any constraint gap: unconstrained endpoints, ports without delay, unclocked registers
proc check_constraints {report} {
    check_setup -verbose > $report
    set handle [open $report]
    set text [string trim [read $handle]]
    close $handle
    if {$text ne ""} { error "constraint check failed, see $report:\n$text" }
}

# Every supply pin of every instance must sit on VDD or VSS
proc check_supply_pins {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} { error "[llength $open] supply pins are not connected: [lrange $open 0 9]" }
}

# Macros lie inside the core, placed and fixed, and apart from each other
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {![$inst isPlaced]} { error "macro [$inst getName] is not placed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro [$inst getName] lies outside the core"
        }
        foreach other $boxes {
            lassign $other name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                error "macros [$inst getName] and $name overlap"
            }
        }
        lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

proc report_stage {name} {
    global build_dir
    set report $build_dir/reports/$name.rpt
    file mkdir [file dirname $report]
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set cell_area 0.0
    set tap_area 0.0
    set counts [dict create cells 0 macros 0 taps 0 flops 0 scan_flops 0 buffers 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        set master_name [$master getName]
        if {[$master isBlock]} {
            dict incr counts macros
        } elseif {[string match TAPCELL* $master_name]} {
            dict incr counts taps
            set tap_area [expr {$tap_area + $area}]
        } else {
            dict incr counts cells
            if {[string match SDFH* $master_name]} { dict incr counts scan_flops }
            if {[string match DFF* $master_name] || [string match SDF* $master_name]} { dict incr counts flops }
            if {[string match BUF* $master_name] || [string match HB* $master_name]} { dict incr counts buffers }
        }
    }
    set handle [open $report w]
    puts $handle "stage $name"
    dict for {key value} $counts { puts $handle "$key $value" }
    puts $handle [format "core_area_um2 %.1f" $core_area]
    puts $handle [format "instance_area_um2 %.1f" $cell_area]
    puts $handle [format "utilization_pct %.2f" [expr {100.0 * ($cell_area - $tap_area) / $core_area}]]
    puts $handle [format "utilization_with_taps_pct %.2f" [expr {100.0 * $cell_area / $core_area}]]
    close $handle
    set handle [open $report]
    puts [read $handle]
    close $handle
}
