# Clock-pin power of every register and SRAM on the sign-off workload, in OpenROAD
#
#   POWER_LIBS="lib ..." POWER_ODB=final.odb POWER_SPEF=TT.spef POWER_ACTIVITY=activity.tcl \
#   POWER_SDC=ports.sdc POWER_TABLE=clock_pins.tsv \
#   openroad -no_init -no_splash -threads 4 -exit scripts/power_clock_pins.tcl

proc input_file {variable} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        error "$variable names no readable file"
    }
    return $::env($variable)
}

proc instance_row {instance} {
    sta::instance_power $instance [sta::cmd_scene]
}

set libraries $::env(POWER_LIBS)
set odb [input_file POWER_ODB]
set spef [input_file POWER_SPEF]
set activity [input_file POWER_ACTIVITY]
set ports_sdc [input_file POWER_SDC]
set table_file $::env(POWER_TABLE)

# Design and parasitics
suppress_msg 1212
foreach library $libraries {
    if {![file readable $library]} { error "no Liberty file $library" }
    read_liberty $library
}
read_db $odb
set handle [open $spef]
while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $handle
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Port loads and drives, in the units that the sign-off reads them in
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_sdc

# Workload activity: {density duty} by pin name, hierarchy and pin separated by dots
namespace eval ::so {}
set handle [open $activity]
set pairs 0
while {[gets $handle line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} {
        eval $line
        incr pairs
    }
}
close $handle
if {!$pairs} { error "$activity sets no pin activity" }

proc activity_name {object} {
    string map {\\ {} / .} [get_full_name $object]
}

# Registers and SRAMs, and the pins of theirs that are not clocks
set sequential {}
set still_pins {}
foreach instance [sta::network_leaf_instances] {
    set cell [$instance liberty_cell]
    if {$cell eq "NULL"} continue
    set clock_ports {}
    set register 0
    foreach port [get_lib_pins -quiet -of_objects $cell] {
        if {[get_property $port is_register_clock]} { set register 1 }
        if {[get_property $port is_clock]} { lappend clock_ports [get_name $port] }
    }
    if {$register} {
        set kind register
    } elseif {[get_property $cell is_memory]} {
        set kind sram
    } else {
        continue
    }
    lappend sequential [list $instance $kind [lsort $clock_ports]]
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[get_name [$pin port]] ni $clock_ports} { dict set still_pins [activity_name $pin] 1 }
    }
}
puts "registers and SRAMs: [llength $sequential], pins held still: [dict size $still_pins]"

# A pin held still keeps its workload duty, so that the state-dependent power tables of the flops
# see the same probabilities. What is left on a register or SRAM is the internal power of its clock pins.
proc annotate {still} {
    global still_pins
    set count 0
    foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity \
                                   [get_ports *] sta::set_power_input_port_activity] {
        foreach object $objects {
            set name [activity_name $object]
            if {![info exists ::so::activity($name)]} continue
            lassign $::so::activity($name) density duty
            if {$still && [dict exists $still_pins $name]} { set density 0 }
            $setter $object $density $duty
            incr count
        }
    }
    return $count
}

# Workload power, as the sign-off computes it
puts "annotated pins: [annotate 0]"
set total 0.0
foreach instance [sta::network_leaf_instances] {
    set total [expr {$total + [lindex [instance_row $instance] 3]}]
}
set workload {}
foreach item $sequential {
    dict set workload [lindex $item 0] [instance_row [lindex $item 0]]
}
puts [format "workload total %.6f mW" [expr {$total * 1e3}]]

# Clock pins only
annotate 1
set handle [open $table_file w]
puts $handle [join {instance cell kind clock_pins internal_w switching_w leakage_w total_w clock_pin_w} \t]
set clock_total 0.0
foreach item $sequential {
    lassign $item instance kind clock_ports
    lassign [instance_row $instance] internal switching leakage
    set clock_total [expr {$clock_total + $internal}]
    puts $handle [join [list [string map {\\ {}} [get_full_name $instance]] [get_name [$instance liberty_cell]] \
                             $kind [join $clock_ports ,] {*}[dict get $workload $instance] $internal] \t]
}
puts $handle "# workload_total_w\t$total"
close $handle
puts [format "clock pins %.6f mW" [expr {$clock_total * 1e3}]]
