# Metal-only ECO on a finished layout: denser M5 and M6 supply straps over the tap SRAMs, cut down
# to their M4 stripes and up to the M7 straps, and the signal wires in their way rerouted. Cells,
# fill, pins and the M7 straps stay as they are.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings_supply.tcl]
read_db $::env(SUPPLY_START)
set_layer_parasitics
set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [split $signal_layers -] bottom_layer top_layer

set tap_rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_ram_master} { lappend tap_rams $inst }
}
if {![llength $tap_rams]} { error "no $tap_ram_master in the layout" }
set tap_rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tap_rams]

# SUPPLY_SHUFFLE=SEED takes the SRAMs and the crowded nets in a random order, which must not change
# the result
proc shuffled {items} {
    if {![info exists ::env(SUPPLY_SHUFFLE)] || $::env(SUPPLY_SHUFFLE) eq ""} { return $items }
    expr {srand($::env(SUPPLY_SHUFFLE))}
    set keyed [lmap item $items {list [expr {rand()}] $item}]
    lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}
}
set tap_rams [shuffled $tap_rams]

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

# Via of the SRAM grid between a layer and the one above it, as the existing grid uses it over the SRAM
proc grid_via {net bottom area} {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] || ![overlaps $box {*}$area]} continue
            set via [$box getBlockVia]
            if {$via ne "NULL" && [[$via getBottomLayer] getName] eq $bottom} { return $via }
        }
    }
    error "no $bottom via of [$net getName] over the tap SRAMs"
}

# Supply pin stripes of an SRAM on one net, in layout coordinates
proc pin_stripes {inst net_name} {
    set transform [$inst getTransform]
    set stripes {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getName] ne $net_name} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set rect [odb::Rect]
                $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                $transform apply $rect
                lappend stripes [list [[$shape getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    return [lsort -integer -index 2 $stripes]
}

# Straps of a net on one layer that cross an area: {low high centre width} across the strap, and
# its extent along it
proc straps_over {net layer area} {
    set found {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer || ![overlaps $box {*}$area]} continue
            lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $found
}

proc microns {value} { ord::microns_to_dbu $value }

# New straps and cuts of each net, made in sorted order once all are known, and every new shape by
# layer for the search of signal wires in the way
set new_wiring [dict create VDD {} VSS {}]
set new_shapes [dict create]
proc add_box {net layer x0 y0 x1 y1} {
    global new_wiring new_shapes
    dict lappend new_wiring [$net getName] [list box [$layer getName] $x0 $y0 $x1 $y1]
    dict lappend new_shapes [$layer getName] [list $x0 $y0 $x1 $y1]
}
proc add_via {net via x y} {
    global new_wiring new_shapes
    dict lappend new_wiring [$net getName] [list via [$via getName] $x $y]
    foreach box [$via getBoxes] {
        dict lappend new_shapes [[$box getTechLayer] getName] \
            [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
}

# Half the extent of a via's shape on one layer, across x and y
proc via_half {via layer} {
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
            return [list [expr {max(-[$box xMin], [$box xMax])}] [expr {max(-[$box yMin], [$box yMax])}]]
        }
    }
    error "via [$via getName] has no $layer shape"
}

set m5_pitch [microns [dict get $tap_ram_strap_pitch M5]]
set m6_pitch [microns [dict get $tap_ram_strap_pitch M6]]
set M4 [$tech findLayer M4]
set M5 [$tech findLayer M5]
set M6 [$tech findLayer M6]
set counts [dict create]

foreach inst $tap_rams {
    set box [$inst getBBox]
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    # Both nets' M6 straps over the SRAM, old and new, so that no new strap of one lands on the other
    set taken_m6 {}
    foreach net_name {VDD VSS} {
        foreach strap [straps_over [$block findNet $net_name] M6 $area] { lappend taken_m6 [lrange $strap 1 3 ] }
    }
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set via45 [grid_via $net M4 $area]
        set via56 [grid_via $net M5 $area]
        set via67 [grid_via $net M6 $area]
        set stripes [pin_stripes $inst $net_name]
        if {![llength $stripes]} { error "[$inst getName] has no $net_name stripes" }
        set stripe_x0 [lindex $stripes 0 1]
        set stripe_x1 [lindex $stripes 0 3]
        set stripe_y0 [lindex $stripes 0 2]
        set stripe_y1 [lindex $stripes end 4]

        # M5: the grid's straps over the SRAM set the width and the phase of the new ones
        set old_m5 [straps_over $net M5 $area]
        if {![llength $old_m5]} { error "no M5 strap of $net_name over [$inst getName]" }
        lassign [lindex [lsort -integer -index 0 $old_m5] 0] x0 - x1
        set m5_width [expr {$x1 - $x0}]
        set m5_start [expr {($x0 + $x1) / 2}]
        lassign [via_half $via45 M4] m4_half_x
        lassign [via_half $via56 M5] - m5_half_y
        set m5_straps {}
        foreach strap $old_m5 {
            lassign $strap x0 y0 x1 y1
            lappend m5_straps [list [expr {($x0 + $x1) / 2}] $y0 $y1 old]
        }
        set first [expr {$m5_start - (($m5_start - $stripe_x0) / $m5_pitch) * $m5_pitch}]
        for {set x $first} {$x + $m4_half_x <= $stripe_x1} {incr x $m5_pitch} {
            if {$x - $m4_half_x < $stripe_x0} continue
            set exists 0
            foreach strap $m5_straps { if {abs([lindex $strap 0] - $x) < $m5_width} { set exists 1 } }
            if {$exists} continue
            add_box $net $M5 [expr {$x - $m5_width / 2}] $stripe_y0 [expr {$x + $m5_width / 2}] $stripe_y1
            lappend m5_straps [list $x $stripe_y0 $stripe_y1 new]
            dict incr counts M5
            foreach stripe $stripes {
                add_via $net $via45 $x [expr {([lindex $stripe 2] + [lindex $stripe 4]) / 2}]
                dict incr counts V4
            }
        }
        set m5_left [tcl::mathfunc::min {*}[lmap strap $m5_straps {lindex $strap 0}]]
        set m5_right [tcl::mathfunc::max {*}[lmap strap $m5_straps {lindex $strap 0}]]

        # M6: the new straps run across every M5 strap of the net over the SRAM
        set old_m6 [straps_over $net M6 $area]
        if {![llength $old_m6]} { error "no M6 strap of $net_name over [$inst getName]" }
        lassign [lindex [lsort -integer -index 1 $old_m6] 0] - y0 - y1
        set m6_width [expr {$y1 - $y0}]
        set m6_start [expr {($y0 + $y1) / 2}]
        set m6_spacing [$M6 getSpacing]
        set m6_straps {}
        foreach strap $old_m6 {
            lassign $strap x0 y0 x1 y1
            lappend m6_straps [list [expr {($y0 + $y1) / 2}] $x0 $x1 old]
        }
        set m6_x0 [expr {$m5_left - $m5_width / 2}]
        set m6_x1 [expr {$m5_right + $m5_width / 2}]
        set low [expr {[$box yMin] + $m6_width / 2 + $m6_spacing}]
        set high [expr {[$box yMax] - $m6_width / 2 - $m6_spacing}]
        set first [expr {$m6_start - (($m6_start - $low) / $m6_pitch) * $m6_pitch}]
        for {set y $first} {$y <= $high} {incr y $m6_pitch} {
            if {$y < $low} continue
            set y0 [expr {$y - $m6_width / 2}]
            set y1 [expr {$y + $m6_width / 2}]
            set clear 1
            foreach taken $taken_m6 {
                lassign $taken taken_y0 - taken_y1
                if {$y0 < $taken_y1 + $m6_spacing && $taken_y0 < $y1 + $m6_spacing} { set clear 0 }
            }
            if {!$clear} continue
            add_box $net $M6 $m6_x0 $y0 $m6_x1 $y1
            lappend taken_m6 [list $y0 {} $y1]
            lappend m6_straps [list $y $m6_x0 $m6_x1 new]
            dict incr counts M6
            # Up to each M7 strap of the net above it
            foreach strap [straps_over $net M7 [list $m6_x0 $y0 $m6_x1 $y1]] {
                lassign $strap x0 - x1
                add_via $net $via67 [expr {($x0 + $x1) / 2}] $y
                dict incr counts V6
            }
        }

        # M5 to M6 wherever one of the two is new and the cut fits inside both
        lassign [via_half $via56 M6] m6_half_x
        foreach m5 $m5_straps {
            lassign $m5 x m5_y0 m5_y1 m5_kind
            foreach m6 $m6_straps {
                lassign $m6 y m6_x0 m6_x1 m6_kind
                if {$m5_kind eq "old" && $m6_kind eq "old"} continue
                if {$y - $m5_half_y < $m5_y0 || $y + $m5_half_y > $m5_y1} continue
                if {$x - max($m6_half_x, $m5_width / 2) < $m6_x0 || $x + max($m6_half_x, $m5_width / 2) > $m6_x1} continue
                add_via $net $via56 $x $y
                dict incr counts V5
            }
        }
    }
}

foreach net_name {VDD VSS} {
    set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    foreach item [lsort -unique [dict get $new_wiring $net_name]] {
        if {[lindex $item 0] eq "box"} {
            lassign $item - layer x0 y0 x1 y1
            odb::dbSBox_create $wire [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
        } else {
            lassign $item - via x y
            odb::dbSBox_create $wire [$block findVia $via] $x $y STRIPE
        }
    }
}

# Signal wires that a new strap or cut now crowds: their shapes on the same layer within the
# clearance of a new shape
set column [list [tcl::mathfunc::min {*}[lmap inst $tap_rams {[$inst getBBox] xMin}]] \
    [tcl::mathfunc::min {*}[lmap inst $tap_rams {[$inst getBBox] yMin}]] \
    [tcl::mathfunc::max {*}[lmap inst $tap_rams {[$inst getBBox] xMax}]] \
    [tcl::mathfunc::max {*}[lmap inst $tap_rams {[$inst getBBox] yMax}]]]
set clearance [dict create]
dict for {layer boxes} $new_shapes {
    dict set clearance $layer [expr {$supply_clearance_spacings * [[$tech findLayer $layer] getSpacing]}]
}
proc crowds {layer x0 y0 x1 y1} {
    global new_shapes clearance
    if {![dict exists $new_shapes $layer]} { return 0 }
    set margin [dict get $clearance $layer]
    foreach box [dict get $new_shapes $layer] {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 + $margin && $bx0 - $margin < $x1 && $y0 < $by1 + $margin && $by0 - $margin < $y1} { return 1 }
    }
    return 0
}
set crowded {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set bbox [$wire getBBox]
    if {![overlaps $bbox {*}$column]} continue
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set hit 0
    while {!$hit && [$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
            if {[crowds $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} { set hit 1 }
        }
    }
    if {$hit} { lappend crowded [$net getName] }
}
set crowded [shuffled [lsort $crowded]]

# Reroute them: their wires go, and the router routes what has none
global_route -start_incremental
foreach name $crowded {
    odb::dbWire_destroy [[$block findNet $name] getWire]
}
global_route -end_incremental -congestion_report_file $build_dir/reports/supply_congestion.rpt
# A call that leaves violations is followed by another, which goes on from its wires
set report $build_dir/reports/supply_drc.rpt
for {set call 1} {$call <= 4} {incr call} {
    detailed_route -output_drc $report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    set handle [open $report]
    set text [read $handle]
    close $handle
    set violations [regexp -all -line {^\s*violation type:} $text]
    if {$violations == 0 && [string trim $text] ne ""} { error "no violation could be read from $report" }
    puts "supply ECO routing call $call: $violations violations"
    if {$violations == 0} break
}
if {$violations > 0} { error "$violations router violations after the supply ECO, see $report" }

check_power_grid -net VDD
check_power_grid -net VSS

# What changed, for the run record
set handle [open $build_dir/reports/supply_changes.rpt w]
puts $handle "tap SRAMs [llength $tap_rams]: [lmap inst $tap_rams {$inst getName}]"
foreach key {M5 M6 V4 V5 V6} {
    puts $handle "new $key [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]"
}
puts $handle "routing calls $call"
puts $handle "nets rerouted [llength $crowded]"
foreach name $crowded { puts $handle "rerouted $name" }
close $handle

# The finish stage puts the same fill back
remove_fillers
save_stage route
