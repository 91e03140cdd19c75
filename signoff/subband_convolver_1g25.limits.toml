# Festoon-SBC subband convolver, 1.25 GHz speed grade: the specification's sign-off limits.
# Same function, latency, outline and pins as the 1.125 GHz block; only the core clock is faster.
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

# SRAM power for the drop analysis: the 1.125 GHz figures of 2.0 and 1.2 mW scaled to the faster
# access rate and rounded up
[power]
macro_mw.fakeram_256x64 = 2.23
macro_mw.fakeregfile_64x64 = 1.34

# core clock, functional, 1.25 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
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

# Port budgets keep their absolute values: the external delays are mostly the chip's wires to
# the receive path, the combiner and the timing block, which a faster clock does not shorten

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

# the outline of the 1.125 GHz block, so that either grade fills the same slot of the column
[[goal]]
figure = "die_area_um2"
min = 20883
max = 20885
