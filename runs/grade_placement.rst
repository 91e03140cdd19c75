First placement of the speed grade at 800 ps
============================================

Run ``grade_a1``: revision 1.1's RTL (``rtl/`` with ``eco/rtl.patch``)
synthesized against ``constraints/func_1g25.sdc`` (clk at 800 ps, the
1.125 GHz port budgets) and placed with the 1.125 GHz stage settings
unchanged, RVT and LVT only. The pins are copied from the 1.125 GHz
floorplan. The build was that of commit ``e79971d`` with ``SYNTH_VT = RVT
LVT`` and none of the stage settings of ``flow/settings_1g25.tcl`` but the
constraints and the pin source.

Synthesis gave 43,853 cells and 9,777.9 um2, against 41,714 cells and
9,579.5 um2 for the same RTL at 889 ps, and its own estimate was 108 ps
short. Placement on estimated wires with an ideal clock then met 800 ps with
21.3 ps to spare. The worst path of each unit, from ``make grade_target
TARGET=unit_paths STAGE=place`` (``flow/unit_paths.tcl``):

============== ========== ================ ==============================================
unit           slack (ps) ends under 50 ps worst endpoint
============== ========== ================ ==============================================
u_fir          21.3       119              ``u_fir.ad[0][23]``
u_synthesis    29.6       11               ``u_synthesis.sum_i[24]``
u_analysis     33.9       32               ``u_analysis.low_q[1][17]``
u_fft_forward  39.8       8                ``u_fft_forward.product_ii_low[15]``
u_fft_inverse  39.9       14               ``u_fft_inverse.product_qq_low[18]``
u_delay_line   95.0       0                ``u_delay_line.bank_enable[0]``
out_valid      132.7      0                port
u_sequencer    139.2      0                ``u_sequencer.index[6][2]``
u_page_control 162.2      0                ``u_page_control.active_page[1]``
============== ========== ================ ==============================================

Every unit below 100 ps of slack is arithmetic: the FIR's complex
multiply-accumulate, the product and sum stages of the two polyphase
filters, and the twiddle products of both FFTs. The FIR path runs from a tap
register through 15 cells (the partial product, three full adders of the
adder tree and the carry logic) into the accumulator, and arrives at
711.7 ps.
None of these paths reaches a macro or a port, and no unit has a long wire
among its worst arcs, so neither the SRAM columns nor the pins limit a unit.

The layout went on to routing with the same settings and reached sign-off
(``build/signoff/subband_convolver_1g25``, 28 passed, failed: record):

============================= ============ ================================
figure                        ``grade_a1`` limit
============================= ============ ================================
setup slack at SS             +22.9 ps     >= 0
hold slack at FF              +1.1 ps      >= 0; scan inputs >= 10 ps
starting utilization          55.01%       54.0 +- 0.5% (project check)
clk insertion, SS mean        210.4 ps
static IR drop                2.86%        3%
power                         62.8 mW
============================= ============ ================================

Three findings set the plan for the grade:

* The larger netlist missed the outline's starting utilization (55.01%, by
  the project's ``check_utilization``), though the outline itself is fixed.
  Synthesis had bought the faster clock with area, upsizing and buffering
  the arithmetic cones in RVT and LVT.
* Setup met, but on a tree of 210 ps, of which the 5% derates take about
  20 ps on the worst paths.
* The worst hold path was a scan input (``scan_in[3]``, 1.1 ps at FF), below
  the 10 ps that the chip's flat timing needs.

The plan that followed is in ``runs/grade_1.2.rst``.
