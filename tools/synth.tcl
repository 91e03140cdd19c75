# Synthesis for the layout flow, with the folder, threads, top and RTL files from make

set rtl_files [lassign $argv out_dir threads top]
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM

set_thread_count $threads

# Slow corner, RVT first so that flops and clock buffers come from it; macros last. A speed grade
# may add SLVT (SYNTH_VT) and give its own constraints (SYNTH_SDC).
set vt_flavors [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : {RVT LVT}}]
set sdc_file [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/func.sdc"}]
foreach vt $vt_flavors {
    read_liberty [lsort [glob $libs/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
foreach macro $::env(MACRO_MASTERS) { read_liberty $libs/$macro.lib }

# Flops must map to DFFHQNx*, which have a scan twin (SDFH*) for the swap after floorplan.
# Barred also: the platform's small drives, latches and the scan cells themselves.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep every register of the RTL under its name, in its own polarity, so that the
# equivalence checker and sign-off's RTL comparison pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$rtl_files

read_sdc -read_dir /opt/signoff -read_dir constraints $sdc_file

# Clock gates of the RTL stay, also those that are always enabled
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
write_netlist $out_dir/$top.v
