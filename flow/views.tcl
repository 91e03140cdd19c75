# Hand-off views of the final layout: the abstract, netlist, parasitics and constraints, or the
# timing model of one corner ($VIEW_KIND is abstract, slow or fast)

source [file join [file dirname [info script]] setup.tcl]
read_cell_views

set kind $::env(VIEW_KIND)
set views_dir $build_dir/views
file mkdir $views_dir
set top_name $design_top

# Constraints for the timing models
# The models are written from a copy of the functional SDC without its set_driving_cell lines,
# because the model would otherwise count the driving cell of the clock port into every arc and
# give the chip better hold than the block has.
set model_sdc_dir $views_dir/model_sdc
file mkdir $model_sdc_dir
set removed 0
foreach sdc [glob [file dirname $func_sdc]/*.sdc] {
    set handle [open $sdc]
    set lines [split [read $handle] "\n"]
    close $handle
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    incr removed [expr {[llength $lines] - [llength $kept]}]
    set handle [open $model_sdc_dir/[file tail $sdc] w]
    puts -nonewline $handle [join $kept "\n"]
    close $handle
}
if {!$removed} { error "the constraints have no set_driving_cell line to leave out" }
set model_sdc $model_sdc_dir/[file tail $func_sdc]

switch $kind {
    abstract {
        read_timing_views
        read_db $build_dir/finish.odb
        set ::clock_tree_built 1
        read_constraints $func_sdc
        set_propagated_clock [all_clocks]
        set_layer_parasitics

        # Abstract: wires and cells as merged obstructions, which leave the M7 supply straps open
        # to the chip's vias from M8
        write_abstract_lef $views_dir/$top_name.lef

        # Routed netlist without the physical-only cells
        set physical_only {}
        foreach vt $vt_flavors {
            set tag [string range $vt 0 end-2]
            lappend physical_only FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag TAPCELL_ASAP7_75t_$tag
        }
        write_verilog -remove_cells $physical_only $views_dir/$top_name.v
        set handle [open $views_dir/$top_name.v]
        set netlist [read $handle]
        close $handle
        if {[regexp {\m(FILLER|TAPCELL)\w*_ASAP7} $netlist]} { error "physical-only cells are left in $views_dir/$top_name.v" }

        # Parasitics and the constraints as the tree left them
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $views_dir/$top_name.spef
        write_sdc $views_dir/$top_name.sdc

        # The abstract must carry both supplies as M7 pins
        set handle [open $views_dir/$top_name.lef]
        set lef [read $handle]
        close $handle
        foreach supply {VDD VSS} {
            if {![regexp "PIN $supply\\s.*?LAYER M7 ;.*?END $supply" $lef]} { error "$supply has no M7 pin in the abstract" }
        }
        if {[regexp {LAYER M[89] ;} $lef]} { error "the abstract has shapes on M8 or M9" }
    }
    slow -
    fast {
        # Only this corner's views are loaded, so that no delay of the other corner leaks in
        set tag [dict get {slow SS fast FF} $kind]
        foreach vt $vt_flavors {
            foreach part {AO_*_211120 INVBUF_*_220122 OA_*_211120 SEQ_*_220123 SIMPLE_*_211120} {
                set pattern asap7sc7p5t_[string map [list * ${vt}_${tag}_nldm] $part].lib*
                foreach lib [glob $platform_dir/lib/NLDM/$pattern] { read_liberty $lib }
            }
        }
        read_liberty $platform_dir/lib/NLDM/$delay_ram_master.lib
        read_liberty $platform_dir/lib/NLDM/$tap_ram_master.lib
        read_db $build_dir/finish.odb
        set ::clock_tree_built 1
        read_constraints $model_sdc
        set_propagated_clock [all_clocks]
        set_layer_parasitics
        read_spef $views_dir/$top_name.spef
        write_timing_model -library_name ${top_name}_$kind $views_dir/${top_name}_$kind.lib
        puts [format "%s: setup wns %.1f ps, hold wns %.1f ps" $kind [sta::worst_slack -max] [sta::worst_slack -min]]
    }
    default {
        error "VIEW_KIND must be abstract, slow or fast, not '$kind'"
    }
}
