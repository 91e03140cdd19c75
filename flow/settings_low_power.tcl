# Stage settings of release 1.5, revision 1.5 on the compact floorplan, on top of flow/settings_compact.tcl

# Clock tree
# Each SRAM clock pin is driven by its clock gate, which takes the place and the drive of the leaf
# buffer copy (BUFx4) that fed the pin's 25 fF
set sram_clock_gate_cell ICGx4_ASAP7_75t_R
