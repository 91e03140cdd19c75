# Floorplan: scan flops, outline from the scan netlist, SRAM columns, pins and taps

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source $build_dir/instances.tcl

read_cell_views
read_timing_views
read_verilog $::env(SYNTH_NETLIST)
link_design $design_top
read_constraints $func_sdc

check_constraints $build_dir/reports/synthesis_constraints.rpt

# Scan flops first, so that the outline counts their area. Their scan inputs stay open until the
# chains are stitched after global placement.
swap_scan_flops

# Outline
# The die is exactly five times as high as it is wide, and the core inside it is sized for the
# starting utilization of standard cells and macros together.
set die_aspect 5
set core_margin 2.16
set block [ord::get_db_block]
set instance_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set instance_area [expr {$instance_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
# A derivative sizes its outline from the area frozen at RTL freeze rather than from the netlist
set outline_area $instance_area
if {[info exists frozen_instance_area]} {
    puts [format "outline: netlist instances %.1f um2, frozen %.1f um2" $instance_area $frozen_instance_area]
    set outline_area $frozen_instance_area
}
set core_area [expr {$outline_area / $core_utilization}]
# (w - 2m)(a w - 2m) = core area, solved for the die width w
set a $die_aspect
set m $core_margin
set b [expr {-2.0 * $m * ($a + 1)}]
set c [expr {4.0 * $m * $m - $core_area}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set die_width [expr {round($die_width * 1000.0 / 4.0) * 4 / 1000.0}]
# From RTL freeze on the outline is fixed; the derived width is only reported against it
if {[info exists frozen_die_width]} {
    puts [format "outline: derived die width %.3f um, frozen %.3f um" $die_width $frozen_die_width]
    set die_width $frozen_die_width
}
set die_height [expr {$a * $die_width}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layer_parasitics

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set core_middle [expr {($core_y0 + $core_y1) / 2.0}]
puts [format "outline: instances %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
    $instance_area $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
    [expr {100.0 * $instance_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]

# Macros by master
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set delay_rams [macros_of $delay_ram_master]
set tap_rams [macros_of $tap_ram_master]
if {![llength $delay_rams] || ![llength $tap_rams]} { error "missing SRAM macros: [llength $delay_rams] delay, [llength $tap_rams] tap" }

# Delay SRAMs: one column flush with the east core edge, centered on the strip, pins facing west
set height [ord::dbu_to_microns [[[lindex $delay_rams 0] getMaster] getHeight]]
set width [ord::dbu_to_microns [[[lindex $delay_rams 0] getMaster] getWidth]]
set column_height [expr {[llength $delay_rams] * $height}]
set macro_stack_gap 0.54

# place_macro snaps each one to the track grid, up or down, so the next one goes a gap below
# where the last one landed
proc stack_macros {macros x top orientation} {
    global macro_stack_gap
    set bottom $top
    foreach inst $macros {
        set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
        set y [expr {$bottom - $height - ($bottom < $top ? $macro_stack_gap : 0.0)}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set bottom [ord::dbu_to_microns [[$inst getBBox] yMin]]
    }
    return $bottom
}
set column_top [expr {$core_middle + $column_height / 2.0}]
set column_bottom [stack_macros $delay_rams [expr {$core_x1 - $width}] $column_top R0]
set delay_column [list [expr {$core_x1 - $width}] $column_bottom $core_x1 $column_top]

# Tap SRAMs: one column flush with the west core edge, its top at the middle of the strip, beside
# the FIR; mirrored so that the pins face east
set width [ord::dbu_to_microns [[[lindex $tap_rams 0] getMaster] getWidth]]
set column_bottom [stack_macros $tap_rams $core_x0 $core_middle MY]
set tap_column [list $core_x0 $column_bottom [expr {$core_x0 + $width}] $core_middle]

# Halos, and channels at the SRAM pins left free for the hold buffers on their inputs
set pin_channel_width 4.0
foreach inst [concat $delay_rams $tap_rams] {
    set halo [ord::microns_to_dbu $macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
    $inst setPlacementStatus FIRM
}
# A soft blockage keeps global placement out of the channel and lets legalization and repair use it
proc pin_channel {x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    $blockage setSoft
}
lassign $delay_column x0 y0 x1 y1
pin_channel [expr {$x0 - $macro_halo - $pin_channel_width}] $y0 [expr {$x0 - $macro_halo}] $y1
lassign $tap_column x0 y0 x1 y1
pin_channel [expr {$x1 + $macro_halo}] $y0 [expr {$x1 + $macro_halo + $pin_channel_width}] $y1

# Pins by interface
# West pins sit just north of the tap SRAM column, whose obstruction covers M1 to M4; the clock
# pin comes first, nearest the middle of the strip.
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    if {![llength $names]} { error "no port matches $patterns" }
    return $names
}
set west_pin_gap 4.0
set west_pin_span 40.0
set west_start [expr {$core_middle + $west_pin_gap}]
set clock_end [expr {$west_start + 2.0}]
set west_end [expr {$west_start + $west_pin_span}]
set_io_pin_constraint -pin_names [ports_matching {clk}] -region left:$west_start-$clock_end
set_io_pin_constraint -pin_names [ports_matching {rst_n ring_clk ring_rst_n frame_strobe ring_in_* ring_out_*}] \
    -region left:$clock_end-$west_end
set_io_pin_constraint -pin_names [ports_matching {in_*}] -region top:*
set_io_pin_constraint -pin_names [ports_matching {out_*}] -region bottom:*
lassign $delay_column x0 y0 x1 y1
set east_north [expr {$y1 + $west_pin_gap}]
set east_south [expr {$y0 - $west_pin_gap}]
set_io_pin_constraint -pin_names [ports_matching {scan_en scan_in*}] -region right:$east_north-[expr {$east_north + $west_pin_span}]
set_io_pin_constraint -pin_names [ports_matching {scan_out*}] -region right:[expr {$east_south - $west_pin_span}]-$east_south
place_pins -hor_layers M4 -ver_layers M5

# A speed grade takes the released block's pins shape for shape, so that either fits the same slot.
# On a smaller outline the north and south pins keep their x, and the west and east pins move with
# the middle of the strip by whole M4 tracks, so that every edge keeps its pins in the same order.
if {[info exists pin_source_def]} {
    set handle [open $pin_source_def]
    set text [read $handle]
    close $handle
    if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_units]} { error "$pin_source_def gives no units" }
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text]} { error "$pin_source_def has no pins" }
    if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> source_width source_height]} {
        error "$pin_source_def has no die area from the origin"
    }
    set scale [expr {double([$block getDbUnitsPerMicron]) / $def_units}]
    set die [$block getDieArea]
    set edge_shift [dict create W {0 0} E [list [expr {[$die xMax] - round($source_width * $scale)}] 0] \
        S {0 0} N [list 0 [expr {[$die yMax] - round($source_height * $scale)}]]]
    if {[info exists pin_source_follow_middle]} {
        set row_heights [lmap {- y} [regexp -all -inline {\nROW \S+ \S+ -?\d+ (-?\d+) } $text] {set y}]
        set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
        set source_middle [expr {([tcl::mathfunc::min {*}$row_heights] + [tcl::mathfunc::max {*}$row_heights] + $row_height / $scale) \
            * $scale / 2.0}]
        set pitch [[[$block getTech] findLayer M4] getPitch]
        set middle_shift [expr {round(([ord::microns_to_dbu $core_middle] - $source_middle) / $pitch) * $pitch}]
        dict set edge_shift W [list 0 $middle_shift]
        dict set edge_shift E [list [lindex [dict get $edge_shift E] 0] $middle_shift]
        puts [format "pins: west and east pins move by %.3f um" [ord::dbu_to_microns $middle_shift]]
    }
    set copied 0
    foreach entry [regexp -all -inline {\- \S+ \+ NET[^;]*;} $pins_text] {
        if {![regexp {^- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ PLACED \( (-?\d+) (-?\d+) \) N ;$} \
                $entry -> name layer_name x0 y0 x1 y1 x y]} {
            error "cannot read the pin entry '$entry' of $pin_source_def"
        }
        set distances [list W $x E [expr {$source_width - $x}] S $y N [expr {$source_height - $y}]]
        set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        lassign [dict get $edge_shift $edge] shift_x shift_y
        set x [expr {round($x * $scale) + $shift_x}]
        set y [expr {round($y * $scale) + $shift_y}]
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "$pin_source_def has pin $name, which the design lacks" }
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        set layer [[$block getTech] findLayer $layer_name]
        odb::dbBox_create $bpin $layer [expr {$x + round($x0 * $scale)}] [expr {$y + round($y0 * $scale)}] \
            [expr {$x + round($x1 * $scale)}] [expr {$y + round($y1 * $scale)}]
        $bpin setPlacementStatus PLACED
        incr copied
    }
    if {$copied != [llength [$block getBTerms]]} {
        error "$pin_source_def places $copied pins, the design has [llength [$block getBTerms]]"
    }
    puts "pins: $copied copied from $pin_source_def"

    # A pin beside an SRAM column would sit on the column's M1 to M4 obstruction
    foreach {edge column} [list W $tap_column E $delay_column] {
        lassign $column - low - high
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [lindex [$bpin getBoxes] 0]
                set at_edge [expr {$edge eq "W" ? [$box xMin] <= [$die xMin] : [$box xMax] >= [$die xMax]}]
                set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
                if {$at_edge && $y >= $low - $macro_halo && $y <= $high + $macro_halo} {
                    error "pin [$bterm getName] at $y um lies beside the SRAM column from $low to $high um"
                }
            }
        }
    }
}

# Taps, closer than the kit's 30 um rule
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

check_macros

report_stage floorplan
save_stage floorplan
