# Picture of the final layout for the README, drawn by OpenROAD from the DEF

set platform_dir $::env(FLOW_HOME)/platforms/asap7
file delete $::env(LAYOUT_PICTURE)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef]] { read_lef $lef }
foreach macro $::env(MACRO_MASTERS) { read_lef $platform_dir/lef/$macro.lef }
read_def $::env(LAYOUT_DEF)

# About 1300 pixels for the 325 um of the strip, north up, fill cells hidden.
# The supply grid and M7 are hidden as well, because their straps and the few long M7 signal runs
# would otherwise cover the cells and the M1 to M6 routing.
save_image -resolution 0.25 \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Layers/M7} false} \
    $::env(LAYOUT_PICTURE)
if {![file exists $::env(LAYOUT_PICTURE)] || [file size $::env(LAYOUT_PICTURE)] == 0} {
    error "no picture was written to $::env(LAYOUT_PICTURE)"
}
