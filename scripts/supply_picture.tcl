# Picture of the supply straps over the tap SRAM column, drawn by OpenROAD from the DEF

set platform_dir $::env(FLOW_HOME)/platforms/asap7
file delete $::env(LAYOUT_PICTURE)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef]] { read_lef $lef }
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_def $::env(LAYOUT_DEF)

# The column of tap SRAMs with a margin of logic on the east side
set block [ord::get_db_block]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $boxes]} { error "no tap SRAM in $::env(LAYOUT_DEF)" }
set x0 [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]]
set y0 [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]]
set x1 [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]]
set y1 [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]

# Supply straps and cuts from M4 to M7 over the SRAMs; signal wires, the rails and the cells' own
# shapes are hidden
set options {}
foreach layer {M1 V1 M2 V2 M3 V3} { lappend options [list Layers/$layer false] }
foreach kind {Signal Clock Reset Tie\ off Scan Analog} { lappend options [list Nets/$kind false] }
lappend options {{Instances/Physical/Fill cell} false}
set arguments {}
foreach option $options { lappend arguments -display_option $option }
save_image -area [list [expr {$x0 - 2}] [expr {$y0 - 2}] [expr {$x1 + 6}] [expr {$y1 + 2}]] -resolution 0.04 \
    {*}$arguments $::env(LAYOUT_PICTURE)
if {![file exists $::env(LAYOUT_PICTURE)] || [file size $::env(LAYOUT_PICTURE)] == 0} {
    error "no picture was written to $::env(LAYOUT_PICTURE)"
}
