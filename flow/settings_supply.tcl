# Supply straps that the metal-only ECO adds over the tap SRAMs of a finished layout

# Pitch in um of each net's straps over a tap SRAM, on the layers that the SRAM grid already uses.
# The grid's own 5.4 um gives a tap SRAM two M5 straps a net and its worst drop; 1.08 puts one on
# every fifth M5 track pair, and 2.7 halves the M6 pitch so that the M5 straps reach the M7 strap
# above the SRAM more often.
set tap_ram_strap_pitch {M5 1.08 M6 2.7}

# Signal wires that come closer to a new strap or cut than this many times the layer's minimum
# spacing are rerouted
set supply_clearance_spacings 2
