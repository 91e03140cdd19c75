# Arcs of one hold path at SS, from a routed netlist and its SPEF, in OpenSTA
#
#   HOLD_NETLIST=final.v HOLD_SPEF=SS.spef HOLD_ENDPOINT=pin sta -no_splash -exit scripts/hold_path_arcs.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sdc [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : "$root/constraints/func.sdc"}]

# SS libraries of the kit, without the warnings on their output pin timing groups
suppress_msg 1212
foreach vt {RVT LVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $libraries/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $libraries/fakeram_256x64.lib
read_liberty $libraries/fakeregfile_64x64.lib

read_verilog $::env(HOLD_NETLIST)
link_design subband_convolver
read_spef $::env(HOLD_SPEF)

# Constraints as sign-off applies them. The SDC helper takes the port
# references from the clock tree only once it is told the tree is built.
set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] { set_propagated_clock $clock }
set_operating_conditions -analysis_type on_chip_variation

report_checks -path_delay min -to [get_pins $::env(HOLD_ENDPOINT)] -format full_clock_expanded \
  -fields {slew cap input_pin net fanout} -digits 2
