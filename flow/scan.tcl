# Scan insertion by database edits: swap flops for scan flops, then stitch chains by location

# Plain flops whose instance path lies in a reset synchronizer stay as they are. The list of those
# instances comes from the RTL ($reset_sync_instances, written by make).
proc plain_flop {inst} {
    global reset_sync_instances
    foreach name $reset_sync_instances {
        if {[string match "*$name.*" [$inst getName]]} { return 1 }
    }
    return 0
}

proc swap_scan_flops {} {
    global scan_enable_port
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [$block findNet $scan_enable_port]
    if {$scan_enable eq "NULL"} { error "no net $scan_enable_port" }
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive flavor]} continue
        if {[plain_flop $inst]} { incr kept; continue }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        if {$scan_master eq "NULL"} { error "no scan twin for $name" }
        # The scan flop has more pins, so swapMaster refuses it: rebuild the instance under its name
        set inst_name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan_master $inst_name]
        foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
        [$inst findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan swap: $swapped flops swapped, $kept left plain in reset synchronizers"
    if {$swapped == 0} { error "no flop was swapped" }
}

# The port that clocks a pin, followed back through buffers, inverters and clock gates
proc clock_source {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm ""
        foreach pin {CLK A} {
            set found [$inst findITerm $pin]
            if {$found ne "NULL"} { set iterm $found; break }
        }
        if {$iterm eq ""} { return "" }
    }
    return ""
}

# A synchronizer's first stage feeds the data pin of another flop of the same instance
proc first_sync_stage {inst} {
    global sync_cell_instances
    set name [$inst getName]
    set prefix ""
    foreach sync $sync_cell_instances {
        if {[regexp "^(.*$sync)\\." $name -> found]} { set prefix $found }
    }
    if {$prefix eq ""} { return 0 }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { return 0 }
    set reached [list $net]
    foreach iterm [$net getITerms] {
        set reader [$iterm getInst]
        if {[string match INV* [[$reader getMaster] getName]]} { lappend reached [[$reader findITerm Y] getNet] }
    }
    foreach next $reached {
        if {$next eq "NULL"} continue
        foreach iterm [$next getITerms] {
            set reader [$iterm getInst]
            if {$reader ne $inst && [[$iterm getMTerm] getName] eq "D" && [string match "$prefix.*" [$reader getName]]} {
                return 1
            }
        }
    }
    return 0
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Chains of one clock run from north to south in side-by-side columns of equal flop count. Scan
# flops of ASAP7 have only QN, so every chain inverts.
proc scan_chain_orders {} {
    global scan_chains
    set block [ord::get_db_block]
    set flops [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set source [clock_source [$inst findITerm CLK]]
        if {![dict exists $scan_chains $source]} { error "scan flop [$inst getName] is clocked by '$source', which has no chain" }
        lassign [$inst getLocation] x y
        dict lappend flops $source [list $inst $x $y]
    }
    set orders {}
    dict for {clock count} $scan_chains {
        if {![dict exists $flops $clock]} { error "no scan flop on $clock" }
        set by_x [lsort -integer -index 1 [dict get $flops $clock]]
        set total [llength $by_x]
        for {set column 0} {$column < $count} {incr column} {
            set first [expr {$column * $total / $count}]
            set last [expr {($column + 1) * $total / $count - 1}]
            set members [lsort -integer -decreasing -index 2 [lrange $by_x $first $last]]
            set order [lmap member $members { lindex $member 0 }]
            # A chain must not end on a synchronizer's first stage: move it to the head
            while {[first_sync_stage [lindex $order end]]} {
                set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
            }
            lappend orders [list $clock $order]
        }
    }
    return $orders
}

# Each flop's SI joins the QN net of the one before it, from the head net on
proc link_scan_chain {block order head} {
    set previous $head
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $previous
        }
    }
    return $previous
}

proc stitch_scan_chains {report} {
    global scan_in_port scan_out_port
    set block [ord::get_db_block]
    set handle [open $report w]
    set chain 0
    foreach item [scan_chain_orders] {
        lassign $item clock order
        set previous [link_scan_chain $block $order [port_net $block "$scan_in_port\[$chain\]"]]
        set out [$block findBTerm "$scan_out_port\[$chain\]"]
        set tied [$out getNet]
        $out disconnect
        $out connect $previous
        if {$tied ne "NULL"} { remove_idle_driver $tied }
        puts $handle "chain $chain clock $clock flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
        incr chain
    }
    close $handle
    puts "scan stitch: $chain chains"
}

proc buffer_cell {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# The net behind a scan input port and the port buffers that repair put after it
proc scan_head_net {block port} {
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL"} { error "scan input $port is not connected" }
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![buffer_cell $inst] || [[$inst findITerm Y] getNet] eq "NULL"} break
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

# The pin that the chain's last QN must drive: the input of the buffer chain ahead of a scan
# output port, or the port itself
proc scan_tail_pin {block port} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} { return [list bterm $bterm] }
    set pin [list bterm $bterm]
    while {1} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
        }
        incr loads [llength [$net getBTerms]]
        if {$driver eq "" || $loads != 1 || ![buffer_cell [$driver getInst]]} break
        set input [[$driver getInst] findITerm A]
        set pin [list iterm $input]
        set net [$input getNet]
        if {$net eq "NULL"} break
    }
    return $pin
}

# Repeaters whose output no longer reaches anything go, with their nets
proc remove_idle_repeaters {} {
    set block [ord::get_db_block]
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            set net [$output getNet]
            if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} continue
            set input_net [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 0 && [llength [$input_net getBTerms]] == 0} {
                odb::dbNet_destroy $input_net
            }
            incr removed
            set changed 1
        }
    }
    return $removed
}

# Chains are stitched again once registers have been cloned, so that every copy is a chain stage
# of its own. The port buffers at both ends stay.
proc restitch_scan_chains {report} {
    global scan_in_port scan_out_port
    set block [ord::get_db_block]
    set handle [open $report w]
    set chain 0
    foreach item [scan_chain_orders] {
        lassign $item clock order
        set head [scan_head_net $block "$scan_in_port\[$chain\]"]
        lassign [scan_tail_pin $block "$scan_out_port\[$chain\]"] kind tail
        set previous [link_scan_chain $block $order $head]
        $tail disconnect
        $tail connect $previous
        puts $handle "chain $chain clock $clock flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
        incr chain
    }
    close $handle
    set removed [remove_idle_repeaters]
    puts "scan restitch: $chain chains, $removed idle repeaters removed"
}

# The tie cell that held a scan output low goes once nothing reads it
proc remove_idle_driver {net} {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} return
    foreach inst $drivers {
        if {[llength [lsearch -all -inline -not [lmap iterm [$inst getITerms] { $iterm getNet }] NULL]] <= 1} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
