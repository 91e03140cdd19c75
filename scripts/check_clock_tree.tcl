# Clock insertion delay and skew of the finished layout at every register and SRAM clock pin

set failures 0
proc item {name passed detail {examples {}}} {
    global failures
    if {[llength $examples]} { append detail ", such as [lrange $examples 0 3]" }
    puts [format "%s  %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} { incr failures }
}

proc input_file {variable} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        error "$variable names no readable file"
    }
    return $::env($variable)
}

# Rising-edge arrival at a clock pin, midway between early and late, as {clock time}
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [list $clock [expr {($early + $late) / 2.0}]]
    }
    return {}
}

proc net_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    expr {[llength $net] == 1 && $net ne "NULL" ? $net : ""}
}

proc summary {times} {
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]
}

proc run_check {} {
    global failures
    set def [input_file CLOCK_TREE_DEF]
    set spef [input_file CLOCK_TREE_SPEF]
    set sdc [input_file CLOCK_TREE_SDC]
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
    set macro_masters $::env(MACRO_MASTERS)

    # Views
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach tag {R L SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
    foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
    define_corners slow fast
    foreach {corner tag} {slow SS fast FF} {
        foreach vt {RVT LVT SLVT} {
            foreach part {AO_*_211120 INVBUF_*_220122 OA_*_211120 SEQ_*_220123 SIMPLE_*_211120} {
                set pattern asap7sc7p5t_[string map [list * ${vt}_${tag}_nldm] $part].lib*
                set libs [glob -nocomplain $platform_dir/lib/NLDM/$pattern]
                if {![llength $libs]} { error "no Liberty file matches $pattern" }
                foreach lib $libs { read_liberty -corner $corner $lib }
            }
        }
        foreach master $macro_masters { read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib }
    }
    read_def $def
    read_sdc $sdc
    foreach corner {slow fast} { read_spef -corner $corner $spef }
    set_propagated_clock [all_clocks]

    puts "clock tree of $def"

    # Clock pins of the SRAMs and of every edge-triggered register
    set block [ord::get_db_block]
    set sram_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name {clk rclk wclk} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend sram_pins [get_pins "[$inst getName]/$name"] }
        }
    }
    set sram_names [lmap pin $sram_pins { get_full_name $pin }]
    set register_pins {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[get_full_name $pin] ni $sram_names} { lappend register_pins $pin }
    }
    if {![llength $register_pins]} { error "no register in $def" }
    puts "      [llength $register_pins] register clock pins, [llength $sram_pins] SRAM clock pins"

    # Clock nets, from every sink back through the tree's buffers, inverters and clock gates
    set clock_nets [dict create]
    foreach sink [concat $register_pins $sram_pins] {
        set pin $sink
        for {set depth 0} {$depth < 64} {incr depth} {
            set net [net_of $pin]
            if {$net eq "" || [dict exists $clock_nets [get_full_name $net]]} break
            dict set clock_nets [get_full_name $net] 1
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} break
            set cell [get_cells -of_objects $driver]
            set pin [get_pins -quiet -of_objects $cell -filter "direction == input && (name == A || name == CLK)"]
            if {[llength $pin] != 1} break
        }
    }
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set unannotated {}
    foreach line [split $annotation "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> driver]} continue
        set pin [get_pins -quiet $driver]
        if {[llength $pin] != 1} continue
        set net [net_of $pin]
        if {$net ne "" && [dict exists $clock_nets [get_full_name $net]]} { lappend unannotated [get_full_name $net] }
    }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
        error "the parasitic annotation report could not be read"
    }
    item clock_nets_annotated [expr {![llength $unannotated]}] \
        "[llength $unannotated] of [dict size $clock_nets] clock nets without parasitics ($unannotated_count drivers in all)" $unannotated

    # Registers on the paths of the timed ports; clocks, resets and the scan enable lead to none
    set skipped {rst_n ring_rst_n scan_en}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend skipped [get_full_name $source] }
    }
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $skipped} { lappend inputs $port }
    }
    set ends {}
    if {[llength $inputs]} { lappend ends {*}[get_fanout -from $inputs -endpoints_only -flat] }
    if {[llength [all_outputs]]} { lappend ends {*}[get_fanin -to [all_outputs] -startpoints_only -flat] }
    set port_cells [dict create]
    foreach end $ends {
        set cell [get_cells -quiet -of_objects $end]
        if {[llength $cell] == 1 && $cell ne "NULL"} { dict set port_cells [get_full_name $cell] 1 }
    }

    foreach corner {slow fast} {
        puts ""
        puts "corner $corner"
        set times [dict create]
        set port_times [dict create]
        set unclocked {}
        foreach pin $register_pins {
            set arrival [clock_arrival $pin $corner]
            if {![llength $arrival]} { lappend unclocked [get_full_name $pin]; continue }
            lassign $arrival clock time
            dict lappend times $clock $time
            if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} { dict lappend port_times $clock $time }
        }
        item registers_clocked_$corner [expr {![llength $unclocked]}] \
            "[llength $unclocked] of [llength $register_pins] registers without a rising clock arrival" $unclocked

        set sram_arrivals {}
        set sram_missing {}
        foreach pin $sram_pins {
            set arrival [clock_arrival $pin $corner]
            if {![llength $arrival]} { lappend sram_missing [get_full_name $pin]; continue }
            lappend sram_arrivals [list [get_full_name $pin] {*}$arrival]
        }
        item sram_pins_clocked_$corner [expr {![llength $sram_missing]}] \
            "[llength $sram_missing] of [llength $sram_pins] SRAM clock pins without a rising clock arrival" $sram_missing

        # Every register of a clock within 5% of the period or 30 ps of the clock's mean arrival. Sign-off
        # holds the port registers alone to this, so here they are only reported.
        dict for {clock values} $times {
            lassign [summary $values] low mean high
            set period [get_property [get_clocks $clock] period]
            set worst [tcl::mathfunc::max {*}[lmap time $values { expr {abs($time - $mean)} }]]
            set limit [expr {max(0.05 * $period, 30.0)}]
            puts [format "      %s %s: insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps over %d registers" \
                $clock $corner $low $mean $high [expr {$high - $low}] [llength $values]]
            item register_spread_${clock}_$corner [expr {$worst <= $limit}] \
                [format "worst %.1f ps from the mean (%.2f%% of %.0f ps), limit 5%% or 30 ps" $worst [expr {100.0 * $worst / $period}] $period]
            if {[dict exists $port_times $clock]} {
                set port_values [dict get $port_times $clock]
                set port_worst [tcl::mathfunc::max {*}[lmap time $port_values { expr {abs($time - $mean)} }]]
                puts [format "      %s %s: %d port registers, worst %.1f ps from the mean (%.2f%% of the period)" \
                    $clock $corner [llength $port_values] $port_worst [expr {100.0 * $port_worst / $period}]]
            }
            foreach sram $sram_arrivals {
                lassign $sram name sram_clock time
                if {$sram_clock ne $clock} continue
                puts [format "      %s %s: SRAM pin %s at %.1f ps, %+.1f ps from the mean (estimate, typical-only SRAM view)" \
                    $clock $corner $name $time [expr {$time - $mean}]]
            }
        }
        if {![dict size $times]} { error "no register has a clock arrival at $corner" }

        # The timer's own figures
        report_clock_latency -scene $corner
        report_clock_skew -scene $corner
    }
}

if {[catch run_check message]} {
    # A check that cannot run fails, apart from a missed target
    puts "ERROR  the check could not run: $message"
    puts stderr $::errorInfo
    exit 2
}
puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
