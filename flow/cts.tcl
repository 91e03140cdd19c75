# Clock trees, then setup and hold repair on the built trees at both corners

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_cell_views

# Slow and fast corners
read_corner_views
read_db $build_dir/clone.odb
read_constraints $func_sdc
set_layer_parasitics
# The platform's clock wire estimate (51 ohm/um) is well above M5's 19, on which the trunks run
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# SRAM clock pins off the trees
# The tree builder would put the seven SRAMs on a macro tree of their own, clocked well before the
# flops next to them. Their clock pins come off here and go onto a register leaf near each after
# the tree is built. Where a clock gate drives the pin alone, the gate's clock input comes off
# instead, and the gate goes where the leaf buffer copy would.
proc sram_clock_gate {iterm} {
    set net [$iterm getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} { return NULL }
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal] && [string match ICG* [[[$candidate getInst] getMaster] getName]]} {
            return [$candidate getInst]
        }
    }
    return NULL
}
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set clock [clock_source $iterm]
        if {$clock eq ""} { error "[$inst getName]/$pin is reached by no clock port" }
        set gate [sram_clock_gate $iterm]
        lappend sram_clocks [list $iterm $clock $gate]
        if {$gate eq "NULL"} {
            $iterm disconnect
        } else {
            [$gate findITerm CLK] disconnect
        }
    }
}
puts "SRAM clock pins taken off the trees: [llength $sram_clocks]"

# Trees
# The clock pin sits mid-height on the west edge, so the core tree runs a trunk north and south
# along the strip and branches across it. The ring tree serves the ring interface and the tap
# SRAMs' write ports near the west edge. Skew is bounded, since the port registers at both ends
# of the strip are timed against the mean arrival.
estimate_parasitics -placement
set tree_options {}
if {[info exists cts_leaf_slew]} { lappend tree_options -max_slew $cts_leaf_slew }
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew 25 -apply_ndr root_only {*}$tree_options
repair_clock_nets

# SRAM clock pins back on the register tree
# Each SRAM clock pin gets its own copy of the nearest leaf buffer, fed from that buffer's input, so
# that it is clocked with the registers around it. Its 25 fF on the leaf net itself would slow the
# whole leaf. Leaves behind a clock gate or an odd count of inverters are passed over.
proc ungated_source {iterm} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [expr {$inverted ? "" : [$bterm getName]}] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match BUF* $master]} {
            return ""
        }
        set iterm [$inst findITerm A]
    }
    return ""
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
set leaf_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set clock [ungated_source $clock_pin]
    if {$clock ne ""} { dict lappend leaf_flops $clock $clock_pin }
}
set report [open $build_dir/reports/cts_sram_clocks.rpt w]
foreach item $sram_clocks {
    lassign $item iterm clock gate
    set macro [[$iterm getInst] getName]
    if {![dict exists $leaf_flops $clock]} { error "no ungated register leaf of $clock for $macro" }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "$macro/[[$iterm getMTerm] getName] has no pin shape" }
    set nearest ""
    foreach clock_pin [dict get $leaf_flops $clock] {
        lassign [[$clock_pin getInst] getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$nearest eq "" || $distance < $best} { set nearest $clock_pin; set best $distance }
    }
    set leaf [net_driver [$nearest getNet]]
    if {$leaf eq "NULL"} { error "the leaf of [[$nearest getInst] getName] has no driver" }
    set leaf_driver [$leaf getInst]
    set parent [[$leaf_driver findITerm A] getNet]
    lassign [$leaf_driver getLocation] leaf_x leaf_y
    if {$gate ne "NULL"} {
        $gate swapMaster [[ord::get_db] findMaster $sram_clock_gate_cell]
        $gate setLocation [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]
        $gate setPlacementStatus PLACED
        [$gate findITerm CLK] connect $parent
        puts $report [format "%s/%s on %s: gate %s (%s) fed beside leaf %s of %s, %.1f um from %s" $macro \
            [[$iterm getMTerm] getName] $clock [$gate getName] $sram_clock_gate_cell [[$nearest getNet] getName] \
            [$leaf_driver getName] [ord::dbu_to_microns $best] [[$nearest getInst] getName]]
        continue
    }
    set name [string map {\\ "" [ _ ] _ . _} $macro]_[[$iterm getMTerm] getName]
    set copy [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_$name]
    $copy setLocation [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $parent
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$copy findITerm Y] connect $net
    $iterm connect $net
    puts $report [format "%s/%s on %s: copy of %s (%s) beside leaf %s, %.1f um from %s" $macro \
        [[$iterm getMTerm] getName] $clock [$leaf_driver getName] [[$leaf_driver getMaster] getName] \
        [[$nearest getNet] getName] [ord::dbu_to_microns $best] [[$nearest getInst] getName]]
}
close $report
global_connect
detailed_placement

# Constraints again on the built tree, so that the port budgets count from the mean arrival
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree before repair
set clock_report $build_dir/reports/cts_clocks.rpt
report_clock_latency -corner slow > $clock_report
report_clock_latency -corner fast >> $clock_report
report_clock_skew >> $clock_report

# Setup, then hold at both corners
# The fakeram inputs need about 50 ps of hold, which the hold buffers in the pin channels give.
# A hold margin of 15 ps covers the difference between these estimates and extracted wires.
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin 15
detailed_placement
check_placement
global_connect
check_supply_pins
check_constraints $build_dir/reports/cts_constraints.rpt

# Tree and timing after repair
estimate_parasitics -placement
set handle [open $clock_report a]
puts $handle "\nafter repair"
close $handle
report_clock_skew >> $clock_report
report_clock_skew -hold >> $clock_report
set timing $build_dir/reports/cts_timing.rpt
set handle [open $timing w]
foreach corner {slow fast} {
    puts $handle [format "%s: setup wns %.1f tns %.1f, hold wns %.1f ps" $corner [sta::worst_slack -max -corner $corner] \
        [sta::total_negative_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    foreach clock {clk ring_clk} {
        puts $handle [format "%s: mean arrival of %s %.1f ps" $corner $clock [mean_clock_arrival $clock $corner]]
    }
}
close $handle
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} >> $timing
report_checks -path_delay min -scenes fast -group_path_count 5 >> $timing

report_stage cts
save_stage cts
