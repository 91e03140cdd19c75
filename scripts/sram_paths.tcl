# Worst setup at SS or hold at FF of the SRAM read paths, SRAM inputs and SRAM clock gates, one corner a session
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tag $::env(CORNER)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach t {R L SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${t}_1x_220121a.lef }
foreach master $::env(MACRO_MASTERS) { read_lef $platform_dir/lef/$master.lef }
foreach vt {RVT LVT SLVT} {
    foreach part {AO_*_211120 INVBUF_*_220122 OA_*_211120 SEQ_*_220123 SIMPLE_*_211120} {
        set pattern asap7sc7p5t_[string map [list * ${vt}_${tag}_nldm] $part].lib*
        foreach lib [glob -nocomplain $platform_dir/lib/NLDM/$pattern] { read_liberty $lib }
    }
}
foreach master $::env(MACRO_MASTERS) { read_liberty $platform_dir/lib/NLDM/$master.lib }
read_def $::env(DEF)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
proc worst {label args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $paths]} { puts "$label: no path"; return }
    set path [lindex $paths 0]
    puts [format "%s: %.1f ps at %s" $label [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
}
if {$tag eq "SS"} {
    for {set word 0} {$word < 3} {incr word} {
        worst "tap SRAM $word read, setup" -through [get_pins u_tap_store.u_word$word.u_macro/rdata_out*] -path_delay max
        worst "tap SRAM $word read gate, setup" -to [get_pins u_tap_store.u_word$word.u_read_gate.u_icg/ENA] -path_delay max
    }
    for {set bank 0} {$bank < 4} {incr bank} {
        worst "delay SRAM $bank read, setup" -through [get_pins u_delay_line.u_bank$bank.u_macro/rd_out*] -path_delay max
    }
} else {
    for {set word 0} {$word < 3} {incr word} {
        worst "tap SRAM $word inputs, hold" -to [get_pins u_tap_store.u_word$word.u_macro/*] -path_delay min
        worst "tap SRAM $word read gate, hold" -to [get_pins u_tap_store.u_word$word.u_read_gate.u_icg/ENA] -path_delay min
        worst "tap SRAM $word write gate, hold" -to [get_pins u_tap_store.u_word$word.u_write_gate.u_icg/ENA] -path_delay min
    }
    for {set bank 0} {$bank < 4} {incr bank} {
        worst "delay SRAM $bank inputs, hold" -to [get_pins u_delay_line.u_bank$bank.u_macro/*] -path_delay min
    }
}
