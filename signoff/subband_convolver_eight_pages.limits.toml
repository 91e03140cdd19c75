# Festoon-SBC subband convolver, eight-page derivative: the specification's sign-off limits.
# Revision 1.5 with eight tap pages, on the outline, pins and grid of the compact derivative.
kind = "block"
kit = "asap7"

# ceiling at twice the planned 51,000 standard cells
cells = 102000

[limits]
ir_drop_pct = 3

# M8 and M9 carry the chip's grid over the macro
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power for the drop analysis
[power]
macro_mw.fakeram_256x64 = 2.0
# the 128-word regfile at the 1.2 mW of the 64-word one, scaled by its area (275.188 against
# 229.324 um2 in its Liberty view)
macro_mw.fakeregfile_128x64 = 1.44

# core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# ring clock, functional, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# sample input bus
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.400]

# frame strobe from the chip's timing block
[[timing.port]]
name = "frame_strobe"
modes = ["func"]
input_ns = [0.0, 0.490]

# sample output bus
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.355]

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

# one output sample every core cycle, across a page swap
[[goal]]
figure = "bench_output_samples_per_cycle"
min = 1.0

# register stages beyond the bank delay and the programmed delay: frozen at 33, as in the
# 1.125 GHz block (latency B + 16 D + P with B = 62, P = 33)
[[goal]]
figure = "bench_pipeline_stages"
min = 33
max = 33

# outline of the derivative: five times as high as wide, at 65% starting utilization with the
# 10,384 um2 of standard cells and SRAMs that fixed the 1.125 GHz outline at 54%
[[goal]]
figure = "die_area_um2"
max = 17520

# the block's own static drop leaves the chip at least half of the 3% on each rail
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# power of one copy while samples stream, in the workload's window in which a page is active and
# the delay line runs (1.5 draws 62.0 mW there), SRAM power included
[[goal]]
figure = "power_mw"
max = 64.0
