# Stage settings of release 2.0, revision 2.0 on the compact floorplan, on top of flow/settings_low_power.tcl

# Design and libraries
# Eight pages of taps in the 128-word register file, 33.6 um high instead of 28.0 um. Its column keeps
# its top at the middle of the strip and reaches 16.8 um further south.
set tap_ram_master fakeregfile_128x64

# Register cloning
# The repair after cloning added two loads to a flop that had 32 at cloning (u_fir.operand_q[0][0], 34
# in the routed netlist of the first 2.0 layout), so 2.0 clones every flop over 30 loads and keeps
# the routed netlist within 32
set clone_most_loads 30
