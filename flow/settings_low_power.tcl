# Stage settings of release 1.5, revision 1.5 on the compact floorplan, on top of flow/settings_compact.tcl

# Clock tree
# Leaf slew that the tree builder aimed at in release 1.4 (ps). Left to itself it aims at 37.5 ps for
# this netlist, and the tree comes out 26 ps later than 1.4's, which moves the port timing of the views.
set cts_leaf_slew 35.7
# Each SRAM clock pin is driven by its clock gate, which takes the place and the drive of the leaf
# buffer copy (BUFx4) that fed the pin's 25 fF
set sram_clock_gate_cell ICGx4_ASAP7_75t_R
