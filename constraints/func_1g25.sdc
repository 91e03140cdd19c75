# Functional mode of subband_convolver, 1.25 GHz speed grade (ps, fF)

set clk_period 800
set clk_setup_uncertainty 27
set clk_hold_uncertainty 8
set ring_period 10000
set ring_setup_uncertainty 300
set ring_hold_uncertainty 8
set scan_enable 0

source [file join [file dirname [info script]] common.sdc]
