# Release 2.0, revision 2.0's RTL laid out at 1.125 GHz on the compact outline: all of its sign-off
# configuration but the power window, shared by the sign-off and the whole-workload power run
include = ["signoff/subband_convolver_eight_pages.limits.toml", "signoff/subband_convolver_compact.power.toml"]
design = "build/eight_pages/src/design.json"

# the layout stage judged: finish, or an earlier one while working (-D layout=place)
[vars]
layout = "finish"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port drive and load of the SDC, on every port and in both modes
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports get 40% of their clock's period in both modes
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

# Shift mode keeps the functional port budgets
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "frame_strobe"
modes = ["shift"]
input_ns = [0.0, 0.490]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# Scan flops and chains are put in by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Both resets are asynchronous inputs into reset synchronizers: ring_rst_n in the ring_clk domain,
# and rst_n in the clk domain and, for the ring side's view of the core reset, in the ring_clk domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs into reset_sync; rst_n has one in each clock domain"

# Registers that the layout flow clones from placed timing, so that no data-path flop drives more
# than 32 loads. The check of the final netlist against the synthesized one proves every copy; the
# comparison with the RTL cannot pair the copies and takes what they feed from random runs.
[[retimed]]
registers = ["u_analysis.coefficient", "u_delay_line.main_source", "u_delay_line.shadow_source",
    "u_fft_forward.index_2", "u_fft_forward.index_3", "u_fft_forward.index_4",
    "u_fft_forward.stage_2_i", "u_fft_forward.stage_2_q", "u_fft_forward.twiddle_i", "u_fft_forward.twiddle_q",
    "u_fft_inverse.index_2", "u_fft_inverse.index_4", "u_fft_inverse.index_5",
    "u_fft_inverse.stage_2_i", "u_fft_inverse.stage_2_q", "u_fft_inverse.twiddle_i", "u_fft_inverse.twiddle_q",
    "u_fir.active", "u_fir.imag_tap_i", "u_fir.imag_tap_q", "u_fir.operand_i", "u_fir.operand_q",
    "u_fir.real_tap_i", "u_fir.real_tap_q", "u_ring.tap_field", "u_sequencer.index",
    "u_synthesis.coefficient", "u_tap_store.read_valid"]
reason = "cloned after placement for fanout; make equivalence_final proves the routed netlist equal to the RTL with the copies folded onto their sources, and the copies equal to their sources"

# The core reset as the ring side sees it: the pin through the ring side's own reset synchronizer,
# and the core's reset state through a two-flop sync_cell
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage_2"]
reason = "the core's reset state passes a two-flop sync_cell in the ring domain, which holds the ring side's view of the core reset until the core has left reset"

# The page handshake between the ring side and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_page_control.acknowledge", "u_page_control.armed", "u_ring.request"]
reason = "request, acknowledge and armed each pass a two-flop sync_cell in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.query", "u_ring.next_page", "u_ring.next_delay"]
reason = "held stable while request is high, and taken into the core's pending registers only once the synchronized request shows a new handshake; after either reset the own query is loaded only once request is low"

[[crossing]]
scheme = "qualified"
from = ["u_page_control.answer"]
reason = "loaded in the cycle before acknowledge rises and held while it is high; the ring side takes it only after the synchronized acknowledge"

[files]
synth = "build/eight_pages/flow/synth/subband_convolver.v"
def = "build/eight_pages/flow/$layout.def"
gds = "build/eight_pages/flow/subband_convolver.gds"
