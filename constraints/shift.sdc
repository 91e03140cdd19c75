# Scan shift mode of subband_convolver (ps, fF)

set clk_period 10000
set clk_setup_uncertainty 300
set clk_hold_uncertainty 8
set ring_period 10000
set ring_setup_uncertainty 300
set ring_hold_uncertainty 8
set scan_enable 1

source [file join [file dirname [info script]] common.sdc]
