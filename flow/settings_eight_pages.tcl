# Stage settings of release 2.0, revision 2.0 on the compact floorplan, on top of flow/settings_low_power.tcl

# Design and libraries
# Eight pages of taps in the 128-word register file, 33.6 um high instead of 28.0 um. Its column keeps
# its top at the middle of the strip and reaches 16.8 um further south.
set tap_ram_master fakeregfile_128x64
