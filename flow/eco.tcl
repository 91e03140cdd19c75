# Functional ECO on the released routed block: the changed registers' cones from the resynthesized
# RTL, hold margin on the scan inputs, placement of the new cells alone and routing of the touched nets

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source $build_dir/instances.tcl
read_cell_views

# Slow, typical and fast corners. The timer works on the wires that this stage extracts, and the
# start layout's slack comes from a session of its own (flow/eco_start.tcl).
source [file join [file dirname [info script]] eco_corners.tcl]
read_eco_corner_views
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_layer_parasitics
set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

proc pin_of {inst_name pin_name} {
    get_pins [string map {[ \\[ ] \\]} "$inst_name/$pin_name"]
}

# Names as the timer prints them, without the database's escapes
proc plain_name {name} {
    string map [list "\\" ""] $name
}

proc hold_slack {inst_name pin_name} {
    get_property [pin_of $inst_name $pin_name] slack_min
}

# The edits: new cells by name, then rewired pins by cell and pin. Cells and nets are created in
# this order, and placement, routing and the hold rounds follow the database's order, so the file's
# own order must not reach them.
set instance_edits {}
set rewire_edits {}
set handle [open $::env(ECO_EDITS)]
foreach line [split [read $handle] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    switch [lindex $line 0] {
        instance { lappend instance_edits $line }
        rewire { lappend rewire_edits $line }
        default { error "unknown edit: $line" }
    }
}
close $handle
set edits [concat [lsort -index 1 $instance_edits] [lsort -index 1 [lsort -index 2 $rewire_edits]]]

# Hold targets, from the start layout's slack at every register and macro input. No endpoint may
# end more than a picosecond worse than it started, up to a ceiling far above the few picoseconds
# that flat chip timing takes from a block. The ceiling is 50 ps at sign-off, and 60 ps here
# because this timer reads up to 6 ps more hold slack than sign-off's on the same paths. The pins
# of new registers get the routing stage's margin, and the first flop of each scan chain gains the
# margin that flat chip timing needs.
set hold_margin 20.0
set hold_ceiling 60.0
set hold_allowance 0.5
set scan_hold_raise 12.0
set start_hold [dict create]
set handle [open $::env(ECO_START_HOLD)]
foreach line [split [string trim [read $handle]] "\n"] {
    lassign [split $line "\t"] name slack
    dict set start_hold $name $slack
}
close $handle
if {[dict size $start_hold] == 0} { error "no start hold slack in $::env(ECO_START_HOLD)" }
set hold_targets [dict create]
set chain_count [tcl::mathop::+ {*}[dict values $scan_chains]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set head_net [scan_head_net $block "$scan_in_port\[$chain\]"]
    set head_pins {}
    foreach iterm [$head_net getITerms] {
        if {[$iterm isInputSignal]} { lappend head_pins $iterm }
    }
    if {[llength $head_pins] != 1} { error "scan input $chain reaches [llength $head_pins] pins, not one chain head" }
    set head_name [plain_name [[[lindex $head_pins 0] getInst] getName]]
    dict set hold_targets [list $head_name SI] [expr {[dict get $start_hold $head_name/SI] + $scan_hold_raise}]
}

# Start cells and their placement status, which detailed placement must leave alone
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

proc place_new_cells {} {
    global block start_status
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]] && [$inst isPlaced]} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_status $name]} { $inst setPlacementStatus [dict get $start_status $name] }
    }
}

set touched [dict create]
proc touch {net} {
    global touched
    dict set touched [$net getName] 1
}

# Reroutes the touched nets alone: their wires go, and the router routes what has none
set rerouted [dict create]
proc route_touched {round} {
    global block touched rerouted build_dir bottom_layer top_layer
    dict for {name value} $touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        dict set rerouted $name 1
    }
    set touched [dict create]
    global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion_$round.rpt
    set report $build_dir/reports/eco_drc_$round.rpt
    detailed_route -output_drc $report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    set handle [open $report]
    set text [read $handle]
    close $handle
    set violations [regexp -all -line {^\s*violation type:} $text]
    if {$violations == 0 && [string trim $text] ne ""} { error "no violation could be read from $report" }
    if {$violations > 0} { error "$violations router violations after ECO round $round, see $report" }
}

remove_fillers
global_route -start_incremental

# Net of an edit reference: a new net, a pin of a start cell, a port behind its buffers, or the
# leaf clock net of the reset synchronizer that already runs on that clock
set clock_references [dict create clk {u_core_reset_sync.stage_1$_DFF_PN0_} ring_clk {u_ring_reset_sync.stage_1$_DFF_PN0_}]
proc edit_net {reference} {
    global block clock_references
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "edit names the missing cell $name" }
            set net [[$inst findITerm $pin] getNet]
        }
        port {
            set net [scan_head_net $block $name]
        }
        clock {
            set inst [$block findInst [dict get $clock_references $name]]
            set net [[$inst findITerm CLK] getNet]
        }
        default { error "unknown edit reference $reference" }
    }
    if {$net eq "NULL"} { error "edit reference $reference has no net" }
    return $net
}

proc plain_flop_name {name} {
    global reset_sync_instances
    foreach instance $reset_sync_instances {
        if {[string match "$instance.*" $name]} { return 1 }
    }
    return 0
}

# Cones of the changed registers, and the registers that the patch adds. New flops outside the
# reset synchronizers are scan flops, as after the floorplan.
set new_cells {}
set new_scan_flops {}
set rewired {}
set old_nets {}
foreach line $edits {
    set kind [lindex $line 0]
    if {$kind eq "instance"} {
        lassign $line kind name master_name pins
        set scan_flop [expr {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> drive flavor] && ![plain_flop_name $name]}]
        if {$scan_flop} { set master_name SDFHx${drive}_ASAP7_75t_$flavor }
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} { error "no cell $master_name for $name" }
        set inst [odb::dbInst_create $block $master $name]
        foreach {pin reference} $pins {
            set net [edit_net $reference]
            [$inst findITerm $pin] connect $net
            touch $net
            if {[$master isSequential] && [lindex $reference 0] ne "clock" && [[$inst findITerm $pin] isInputSignal]} {
                dict set hold_targets [list $name $pin] $hold_margin
            }
        }
        lappend new_cells $inst
        if {$scan_flop} { lappend new_scan_flops $inst }
    } elseif {$kind eq "rewire"} {
        lassign $line kind name pin reference
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "no cell $name to rewire" }
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        set net [edit_net $reference]
        $iterm disconnect
        $iterm connect $net
        touch $net
        if {$old ne "NULL"} {
            touch $old
            lappend old_nets $old
        }
        lappend rewired "$name/$pin"
    } else {
        error "unknown edit: $line"
    }
}

# Sweep the gates that drive nothing now, back from the rewired pins
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { return 0 }
        }
    }
    return 1
}
set removed {}
set pending $old_nets
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
        if {![drives_nothing $inst]} continue
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
        }
        lappend removed "[$inst getName] [$master getName]"
        odb::dbInst_destroy $inst
        foreach input $inputs {
            touch $input
            lappend pending $input
        }
    }
}
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}

# New cells start at the centre of what they connect to, and take legal sites next to it while
# every start cell is locked
proc connected_centre {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK"} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} continue
            lassign [$other_inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend xs [$box xMin]
                lappend ys [$box yMin]
            }
        }
    }
    if {![llength $xs]} { return {} }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}
set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} { dict set placed [$inst getName] 1 }
}
set unplaced $new_cells
for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
    set left {}
    foreach inst $unplaced {
        set centre [connected_centre $inst $placed]
        if {![llength $centre]} {
            lappend left $inst
            continue
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
    set unplaced $left
}
if {[llength $unplaced]} { error "[llength $unplaced] new cells connect to nothing placed" }
place_new_cells

# New scan flops join their clock's chain ahead of the nearest chain flop that has no copies, so
# that no copy is left on a scan input that its original no longer takes
proc nearest_chain_flop {inst} {
    global block start_status
    set source [clock_source [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach other [$block getInsts] {
        if {![string match SDFH* [[$other getMaster] getName]] || ![dict exists $start_status [$other getName]]} continue
        if {[clock_source [$other findITerm CLK]] ne $source} continue
        set readers 0
        foreach iterm [[[$other findITerm SI] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { incr readers }
        }
        if {$readers != 1} continue
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no chain flop on the clock of [$inst getName]" }
    return $best
}
set stitched {}
foreach inst $new_scan_flops {
    set target [nearest_chain_flop $inst]
    set target_name [plain_name [$target getName]]
    set target_si [$target findITerm SI]
    dict set hold_targets [list [plain_name [$inst getName]] SI] $hold_margin
    set previous [$target_si getNet]
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect [[$target findITerm SE] getNet]
    set out [[$inst findITerm QN] getNet]
    $target_si disconnect
    $target_si connect $out
    foreach net [list $previous $out [[$target findITerm SE] getNet]] { touch $net }
    lappend stitched "[$inst getName] ahead of $target_name"
}
check_placement
global_connect
check_supply_pins
route_touched 0

# Delay cells ahead of each pin whose hold slack on the extracted wires is short of its target. The
# platform bars the delay cells from repair, so the one used here is let in by name.
set hold_cell HB1xp67_ASAP7_75t_R
unset_dont_use $hold_cell
set hold_cells {}
set padded [dict create]
for {set round 1} {$round <= 12} {incr round} {
    # The wires go through a SPEF file as in the finish stage, so that the slack compares with the
    # start layout's on equal terms
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/eco_round.spef
    foreach corner {slow typical fast} { read_spef -corner $corner $build_dir/eco_round.spef }
    dict for {name start} $start_hold {
        set split [string last / $name]
        set key [list [string range $name 0 [expr {$split - 1}]] [string range $name [expr {$split + 1}] end]]
        if {[dict exists $hold_targets $key]} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {![llength $pin]} continue
        set floor [expr {min($start, $hold_ceiling) - $hold_allowance}]
        if {[get_property $pin slack_min] < $floor} { dict set hold_targets $key $floor }
    }
    set short {}
    dict for {key target} $hold_targets {
        lassign $key name pin
        if {[hold_slack $name $pin] < $target} { lappend short $key }
    }
    puts "ECO hold round $round: [llength $short] of [dict size $hold_targets] pins short of their targets"
    if {![llength $short]} break
    set short [lsort -index 0 [lsort -index 1 $short]]
    global_route -start_incremental
    foreach key $short {
        lassign $key name pin
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set count [expr {[dict exists $padded $key] ? [dict get $padded $key] + 1 : 1}]
        dict set padded $key $count
        set label "hold_[regsub -all {[^A-Za-z0-9]+} ${name}_$pin _]_$count"
        set cell [insert_buffer -buffer_cell $hold_cell -load_pins [pin_of $name $pin] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $label -net_name $label]
        set cell_inst [$block findInst [get_full_name $cell]]
        lappend hold_cells $cell_inst
        foreach iterm [$cell_inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { touch [$iterm getNet] }
        }
    }
    place_new_cells
    check_placement
    global_connect
    route_touched $round
}
if {[llength $short]} { error "[llength $short] pins short of their hold targets after the last round: [lrange $short 0 9]" }

set handle [open $build_dir/reports/eco_hold.rpt w]
dict for {key target} $hold_targets {
    lassign $key name pin
    set cells [expr {[dict exists $padded $key] ? [dict get $padded $key] : 0}]
    puts $handle [format "%-60s %-6s target %7.1f extracted %7.1f delay cells %d" $name $pin $target [hold_slack $name $pin] $cells]
}
close $handle

# Chains traced from each scan input, in the form of the report written when they were stitched
proc repeated_nets {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![buffer_cell $inst]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend found $out }
        }
    }
    return $found
}

proc trace_chain {chain} {
    global block scan_in_port scan_out_port
    set net [scan_head_net $block "$scan_in_port\[$chain\]"]
    lassign [scan_tail_pin $block "$scan_out_port\[$chain\]"] kind tail
    set tail_net [$tail getNet]
    set stages {}
    while {1} {
        set next ""
        foreach candidate [repeated_nets $net] {
            foreach iterm [$candidate getITerms] {
                if {[[$iterm getMTerm] getName] ne "SI"} continue
                set inst [$iterm getInst]
                set out [[$inst findITerm QN] getNet]
                if {$out eq "NULL"} continue
                foreach reached [repeated_nets $out] {
                    if {$reached eq $tail_net} { set next $inst }
                    foreach reader [$reached getITerms] {
                        if {[[$reader getMTerm] getName] eq "SI"} { set next $inst }
                    }
                }
            }
        }
        if {$next eq ""} break
        lappend stages $next
        if {[llength $stages] > 20000} { error "scan chain $chain does not end" }
        set net [[$next findITerm QN] getNet]
    }
    if {[lsearch -exact [repeated_nets $net] $tail_net] < 0} { error "scan chain $chain stops after [llength $stages] stages" }
    list [clock_source [[lindex $stages 0] findITerm CLK]] $stages
}
set handle [open $build_dir/reports/scan_chains_eco.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [trace_chain $chain] clock stages
    puts $handle "chain $chain clock $clock flops [llength $stages] first [[lindex $stages 0] getName] last [[lindex $stages end] getName]"
}
close $handle

# What the ECO changed
set handle [open $build_dir/reports/eco_changes.rpt w]
puts $handle "cells_added [expr {[llength $new_cells] + [llength $hold_cells]}] ([llength $new_cells] of the changed cones and new registers, [llength $hold_cells] hold delay cells)"
puts $handle "cells_removed [llength $removed]"
puts $handle "pins_rewired [llength $rewired]"
puts $handle "flops_stitched [llength $stitched]"
puts $handle "nets_rerouted [dict size $rerouted]"
foreach inst $new_cells { puts $handle "added [$inst getName] [[$inst getMaster] getName]" }
foreach inst $hold_cells { puts $handle "added [$inst getName] [[$inst getMaster] getName]" }
foreach entry $removed { puts $handle "removed $entry" }
foreach entry $rewired { puts $handle "rewired $entry" }
foreach entry $stitched { puts $handle "stitched $entry" }
close $handle

report_stage route
save_stage route
