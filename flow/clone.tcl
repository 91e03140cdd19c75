# Register cloning on the placed design, so that no data-path flop drives more than 32 loads, and
# the scan chains stitched again over the copies

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source $build_dir/instances.tcl
read_cell_views
load_stage place

set most_loads [expr {[info exists clone_most_loads] ? $clone_most_loads : 32}]
set block [ord::get_db_block]

# Loads are counted as the leaf pins behind any buffers and inverters, each with the parity of
# inverters between it and the flop's QN. Ports on the way are leaves too.
proc repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
proc inverting {inst} {
    string match INV* [[$inst getMaster] getName]
}
proc fanout_tree {net parity} {
    set leaves {}
    set repeaters {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[repeater $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend repeaters $inst
            lassign [fanout_tree [$output getNet] [expr {$parity ^ [inverting $inst]}]] more_leaves more_repeaters
            lappend leaves {*}$more_leaves
            lappend repeaters {*}$more_repeaters
            continue
        }
        lappend leaves [list iterm $iterm $parity]
    }
    foreach bterm [$net getBTerms] {
        lappend leaves [list bterm $bterm $parity]
    }
    return [list $leaves $repeaters]
}

# A scan input is a load of its own: after the chains are stitched again every flop drives exactly
# one, so cloning counts the functional loads against one less than the limit
proc scan_leaf {leaf} {
    lassign $leaf kind object
    expr {$kind eq "iterm" && [[$object getMTerm] getName] eq "SI"}
}
proc functional_leaves {leaves} {
    lmap leaf $leaves { if {[scan_leaf $leaf]} continue; set leaf }
}

proc leaf_location {leaf} {
    lassign $leaf kind object
    if {$kind eq "bterm"} {
        set box [$object getBBox]
        return [list [$box xCenter] [$box yCenter]]
    }
    return [[$object getInst] getLocation]
}

# Groups of at most $size leaves, by halving the longer side of their bounding box
proc split_leaves {leaves size} {
    if {[llength $leaves] <= $size} { return [list $leaves] }
    set located [lmap leaf $leaves { list {*}[leaf_location $leaf] $leaf }]
    set xs [lmap item $located { lindex $item 0 }]
    set ys [lmap item $located { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width > $height ? 0 : 1}] $located]
    set half [expr {[llength $sorted] / 2}]
    set lower [lmap item [lrange $sorted 0 [expr {$half - 1}]] { lindex $item 2 }]
    set upper [lmap item [lrange $sorted $half end] { lindex $item 2 }]
    return [concat [split_leaves $lower $size] [split_leaves $upper $size]]
}

# Synchronizer stages are no data-path flops, and a copy of one would break the rule that each
# stage feeds only the next
proc synchronizer_flop {inst} {
    global sync_cell_instances
    if {[plain_flop $inst]} { return 1 }
    foreach name $sync_cell_instances {
        if {[string match "*$name.*" [$inst getName]]} { return 1 }
    }
    return 0
}

proc flop_output {inst} {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match DFF* $master]} { return NULL }
    foreach pin {QN Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return NULL
}

# Placed timing before
estimate_parasitics -placement
set report [open $build_dir/reports/clone_fanout.rpt w]
puts $report [format "before: worst slack %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

# Flops over the limit, counting every load or only the functional ones against the limit less
# the one scan load
proc flops_over {limit {count all}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set output [flop_output $inst]
        if {$output eq "NULL" || [synchronizer_flop $inst]} continue
        lassign [fanout_tree [$output getNet] 0] leaves repeaters
        if {$count eq "functional"} {
            if {[llength [functional_leaves $leaves]] > $limit - 1} { lappend found [list $inst $output $leaves $repeaters] }
        } elseif {[llength $leaves] > $limit} {
            lappend found [list $inst $output $leaves $repeaters]
        }
    }
    return $found
}

proc unused_name {base kind} {
    set block [ord::get_db_block]
    set count 1
    while {[$block findInst "${base}_$kind$count"] ne "NULL" || [$block findNet "${base}_$kind$count"] ne "NULL"} { incr count }
    return "${base}_$kind$count"
}

proc group_centre {group} {
    set xs [lmap leaf $group { lindex [leaf_location $leaf] 0 }]
    set ys [lmap leaf $group { lindex [leaf_location $leaf] 1 }]
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# Each flop keeps the group nearest to it, and every other group gets a copy of the flop at its
# centre. The old buffer tree goes, and an inverter heads the inverted leaves of each group;
# repair_design buffers the new nets again.
proc clone_flop {inst output leaves repeaters limit} {
    global inverter_master report
    set block [ord::get_db_block]
    set master [$inst getMaster]
    set inputs {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$iterm isOutputSignal] || [$mterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        lappend inputs [$mterm getName]
    }

    # Leaves that feed the flop's own data input (a hold or toggle loop) stay on the flop itself,
    # so that every copy only follows the original, which the equivalence checker can pair
    set own_loop {}
    set data_driver ""
    set data_net [[$inst findITerm D] getNet]
    if {$data_net ne "NULL"} {
        foreach iterm [$data_net getITerms] {
            if {[$iterm isOutputSignal]} { set data_driver [$iterm getInst] }
        }
    }
    # Scan inputs stay on the flop until the chains are stitched again
    set shared {}
    foreach leaf $leaves {
        lassign $leaf kind object
        if {[scan_leaf $leaf]} {
            lappend own_loop $leaf
        } elseif {$kind eq "iterm" && ([$object getInst] eq $inst || [$object getInst] eq $data_driver)} {
            lappend own_loop $leaf
        } else {
            lappend shared $leaf
        }
    }
    set room [expr {max(1, $limit - 1 - [llength [functional_leaves $own_loop]])}]
    set groups [split_leaves $shared $room]
    set centres [lmap group $groups { group_centre $group }]
    lassign [$inst getLocation] flop_x flop_y
    set nearest 0
    set best ""
    for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $centres $index] x y
        set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {$best eq "" || $distance < $best} { set best $distance; set nearest $index }
    }
    lset groups $nearest [concat [lindex $groups $nearest] $own_loop]

    set own_net [$output getNet]
    foreach leaf $leaves { [lindex $leaf 1] disconnect }
    foreach repeater $repeaters {
        set nets [lmap iterm [$repeater getITerms] { $iterm getNet }]
        odb::dbInst_destroy $repeater
        foreach net $nets {
            if {$net ne "NULL" && $net ne $own_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }

    set copies 0
    set copies_made {}
    for {set index 0} {$index < [llength $groups]} {incr index} {
        if {$index == $nearest} {
            set net $own_net
        } else {
            set name [unused_name [$inst getName] clone]
            set copy [odb::dbInst_create $block $master $name]
            lappend copies_made $copy
            $copy setLocation {*}[lindex $centres $index]
            $copy setPlacementStatus PLACED
            # a Verilog netlist cannot give a net the name of a cell
            set net [odb::dbNet_create $block ${name}_q]
            [$copy findITerm [[$output getMTerm] getName]] connect $net
            incr copies
        }
        set inverted_net ""
        foreach leaf [lindex $groups $index] {
            lassign $leaf kind object parity
            if {!$parity} {
                $object connect $net
                continue
            }
            if {$inverted_net eq ""} {
                set name [unused_name [$inst getName] inverter]
                set inverter [odb::dbInst_create $block $inverter_master $name]
                $inverter setLocation {*}[lindex $centres $index]
                $inverter setPlacementStatus PLACED
                [$inverter findITerm A] connect $net
                set inverted_net [odb::dbNet_create $block ${name}_y]
                [$inverter findITerm Y] connect $inverted_net
            }
            $object connect $inverted_net
        }
    }
    # A copy takes every input of the flop, the scan input too until the chains are stitched again.
    # The inputs are joined last, since the flop's own loop may have moved.
    foreach copy $copies_made {
        foreach pin $inputs { [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet] }
    }
    puts $report "cloned [$inst getName]: [llength $leaves] loads, [llength $groups] groups, $copies copies"
    return $copies
}

# Rounds repeat until no flop is left over, since a copy made before may hang on the tree of a
# later flop
set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
set cloned 0
set copies 0
proc clone_rounds {} {
    global most_loads cloned copies
    foreach round {1 2 3 4 5 6 7 8} {
        set candidates [flops_over $most_loads functional]
        if {![llength $candidates]} break
        # Trees are taken afresh, since a copy made before may hang on the tree of a later flop
        foreach candidate $candidates {
            set inst [lindex $candidate 0]
            set output [flop_output $inst]
            lassign [fanout_tree [$output getNet] 0] leaves repeaters
            if {[llength [functional_leaves $leaves]] <= $most_loads - 1} continue
            incr copies [clone_flop $inst $output $leaves $repeaters $most_loads]
            incr cloned
        }
    }
    global_connect
    detailed_placement
    check_placement
    estimate_parasitics -placement
}
clone_rounds
foreach inst [$block getInsts] {
    set output [flop_output $inst]
    if {$output eq "NULL" || ![synchronizer_flop $inst]} continue
    set count [llength [lindex [fanout_tree [$output getNet] 0] 0]]
    if {$count > $most_loads} { puts $report "synchronizer flop left alone: [$inst getName] with $count loads" }
}

# Electrical repair of the new nets and setup repair as in placement
repair_design
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
check_placement
estimate_parasitics -placement

# Setup repair may move a load between copies of one flop, so a last round takes up any flop that
# it left over the limit, with electrical repair only
if {[llength [flops_over $most_loads functional]]} {
    clone_rounds
    repair_design
    detailed_placement
    check_placement
    estimate_parasitics -placement
}
# Chains over every flop and copy, then electrical repair of the new scan nets
restitch_scan_chains $build_dir/reports/scan_chains_clone.rpt
repair_design
detailed_placement
check_placement
estimate_parasitics -placement

puts $report [format "after: worst slack %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $report "flops cloned $cloned, copies $copies"

# No data-path flop may be left over the limit
set over [flops_over $most_loads]
puts $report "data-path flops over $most_loads loads: [llength $over]"
close $report
if {[llength $over]} { error "[llength $over] flops over $most_loads loads after cloning: [lmap item [lrange $over 0 9] { [lindex $item 0] getName }]" }

# Every signal net that has loads keeps a driver
set undriven {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set loads 0
    set drivers [llength [lsearch -all [lmap bterm [$net getBTerms] { $bterm getIoType }] INPUT]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$loads > 0 && $drivers == 0} { lappend undriven [$net getName] }
}
if {[llength $undriven]} { error "[llength $undriven] nets lost their driver: [lrange $undriven 0 9]" }

check_supply_pins
report_stage clone
save_stage clone
