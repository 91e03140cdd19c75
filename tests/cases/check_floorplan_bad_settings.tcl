set core_utilization 0.60
set macro_halo 1.0
set signal_layers M2-M9
set clock_layers M4-M7
