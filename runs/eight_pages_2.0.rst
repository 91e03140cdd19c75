Eight pages: release 2.0
========================

Release 2.0 is revision 2.0 on the compact floorplan of release 1.4.
Revision 2.0 is revision 1.5 with eight tap pages in three
``fakeregfile_128x64`` macros instead of four pages in 64-word ones
(specification, Eight-page revision, and interface, Revision 2.0). The RTL
is 1.5's with ``eco/eight_pages.patch`` on top, its own testbench is
``eco/eight_pages_tests.patch`` on top of 1.1's, the build is
``build/eight_pages/flow`` (``make eight_pages``), the stage settings are
``flow/settings_eight_pages.tcl`` on top of 1.5's, and the layout is signed
off with ``signoff/subband_convolver_eight_pages.toml``, which includes the
locked limits and judges power while samples stream. The layout signs off
with 62.9 mW a copy while streaming against a goal of 64.0 mW (run
``eight_pages_d`` and the release run).

The plan and its review
-----------------------

The third page bit goes where revision 1.1 ignores a bit: argument bit 0 of
a tap write and argument bit 2 of a swap. DELAY 4 to 7 follow DELAY 3 at
0x08 to 0x0B. STATUS keeps its layout with the low bits of each page field,
and a new PAGES register at 0x03 holds the whole page view (active page,
valid, request, pending page and the eight locks) in one word, so that one
read is consistent in itself. CONFIG gives the page count in bits 7:4. The
tap SRAM column keeps its top at the middle of the strip and reaches
16.8 um further south, and the outline, pins and grid stay those of 1.4.

A reviewer who had only the requirements, the changed sections and the
interface worked the nine cases of the plan through it. The findings are
DR-40 to DR-54 of the design review, none of them a fault of the function.
The ones that changed the plan: all eight locks are set from E1 of a core
reset, before ``recovering`` (DR-40), the consistent-view rule compares the
fields that STATUS shares with PAGES, because a whole reset and recovery fits
between two reads (DR-41), step 5 of the swap sequence waits for
``active_valid`` (DR-42), the tap write's registers keep one load group with
only the write enable on the ring reset (DR-43), the power expectation
counts the 0.72 mW more of the SRAM figure and is compared in one window
(DR-44), and the outline is fixed at 1.4's (DR-45). A first reading, whose
report was cut short, found DR-43, DR-45 and DR-46 as well.

Testbench
---------

Revision 2.0's testbench has twelve runs: every test of 1.1 on the
eight-page map (pages above 3 in the core reset test and the reset sweep),
``pages`` (a walk through all eight pages with every output compared with
the model, refusals on pages 4 to 7, STATUS and PAGES read back to back
across each answer, ring resets meeting a tap write to page 7, band 15, tap
7), ``page_resets`` (each reset alone with page 6 active and a swap to 5
committed) and ``review`` (the review's cases). The model writes 2.0's
vectors into ``tests/eight_pages/vectors``, and ``tests/vectors`` keeps
1.1's. In ``eight_pages_c`` all twelve passed in the sign-off (bench 15 of
15), coverage was 99.48% of lines and 99.40% of branches, and the mutant
draw caught 30 of 30 and 19 of 20 in control logic.

The survivor is the FIR's shadow write stuck at 1, as since 1.0. No bench
case kills it, because none exists at the pins. The shadow line is read
only from the switch block on, and every switch follows a fill of exactly
T - 1 = 4 blocks, whose 64 shifts rewrite all 63 positions. A committed swap
completes (a core reset drops it together with the page, which zeroes the
taps), a strobe during a fill changes nothing, and no request can arm
before the answer. A differential run of the real RTL against the mutant
on the same random stimulus (74 runs, about 19.9 million ``clk`` cycles,
17,059 swaps, 12,020 core resets of which 2,292 inside a swap, 2,910 ring
resets) found no difference on any output pin in any cycle, and the same
harness saw the stuck-at-0 variant at once. ``make shadow_hold`` checks the
rule inside the design instead, and passes on all twelve runs.

Revision 1.1's locked testbench runs unchanged on 2.0 (``make
eight_pages_compatibility``). None of its nine runs passes, and each fails
for a listed reason: every run reads CONFIG at bring-up and expects 0x0005,
where 2.0 gives 0x0085, and every run sends swaps with random values in
argument bits 6:2, which 1.1 ignores and in which 2.0 reads bit 2 as page
bit 2, so one swap in two names a page from 4 to 7 and is refused. Every
error of every run comes after its first such swap, apart from the CONFIG
reads (for example the workload: 1 CONFIG read, then 4,950 errors from the
refused swap to page 4 at 18,823 ns). The review's run repeats 1.1's
sequence with the ignored bits zero and passes, which is the case the
requirements promise.

Runs
----

``eight_pages_a`` (commit ``8e6f628``): the first layout, with only the tap
macro changed in the settings. Its timing and layout checks passed (slack,
electrical, clocks, placement, macros, grid, routing), with +26.5 ps of setup
at SS beyond the uncertainty and +14.2 ps of hold at FF. The outline, pins
and M7 straps equal 1.4's (``pins_match``), and the routed netlist is
equivalent to the RTL. The floorplan check failed on the starting
utilization, which it held to the 65% of the outline setting, and now
checks the 65.9% of the plan on its own.

``eight_pages_b`` (``fec635a``): the whole sign-off with 2.0's testbench
failed on ``sdc``, because the 10% derate of the typical-only SRAM views
named ``fakeregfile_64x64`` and the new macro got the 5% of every cell.
The constraint now covers both register files. Rebuilt with it, release
1.4's ``finish.def`` stayed ``d96fd169aa2d15dc``.

``eight_pages_c`` (``73fae28``): SIGNOFF PASS with 28 passed, recorded with
``--record``, 62.3 mW while streaming, setup +27.1 ps, hold +15.3 ps, scan
input hold 20.0 ps, drop 1.21% on VSS. Two of sixteen project checks
failed. ``handoff_figures`` had no committed copy yet. ``check_fanout``
found ``u_fir.operand_q[0][0]`` with 34 loads: it had 32 at cloning, where
it was left alone, and the repair after cloning reached two more gate
inputs behind it (an AND3 and an OA21 input). 1.4 and 1.5 had cloned it at
33 and 35 loads.

``eight_pages_d`` (``c2fe23f``): 2.0 clones every flop over 30 loads, 369
copies of 291 flops instead of 278 of 220, and the worst flop drives 30
loads. Its timing and layout checks passed with +27.8 ps of setup and
+12.7 ps of hold, and its power 62.9 mW while streaming (0.6 mW more than
``eight_pages_c`` for the copies) and 37.7 mW on the whole workload.

Worst setup path of each unit in ``eight_pages_d`` (``make
eight_pages_target TARGET=unit_paths STAGE=finish``, on the finished
database with the layers' estimated parasitics, so a few picoseconds off
the sign-off's extracted ones):

============ ===== ==============================================================
unit         ps    worst endpoint
============ ===== ==============================================================
synthesis     13.0 ``sum_q[22]`` from ``low_q[2][12]``
analysis      18.0 ``sum_q[17]``
inverse FFT   23.9 ``product_qq_low[15]``
FIR           24.4 ``bd[0][22]``
forward FFT   26.7 ``product_qq_low[20]``
delay line    63.7 ``bank_enable[3]``
sample input  80.7 ``x_q[8]``
sequencer    181.9 the swap gate's enable
page control 195.8 ``strobe``
output       216.7 ``out_i[3]``
tap store    323.1 a copy of ``read_valid``
ring         4989  ``ring_out_data[11]``
============ ===== ==============================================================

The arithmetic limits 2.0 as it limits 1.5, and the page logic is far from
it. The sign-off's worst path of ``eight_pages_c`` was in the inverse FFT
(``twiddle_q[3]`` to ``product_qq_low[18]``, +27.1 ps).

The tap SRAM column
-------------------

Word 2 moved 16.8 um south, beside the inverse FFT. Its read paths into the
FIR's tap registers kept more than 440 ps at SS, and its inputs and gates
their hold at FF (``make sram_paths`` on both builds, ps):

================================= ========================= =========================
path                              1.5 (``low_power_b``)     2.0 (``eight_pages_d``)
================================= ========================= =========================
tap SRAM 0, 1, 2 read, SS setup   475.7, 448.6, 477.3       462.5, 454.6, 446.1
tap SRAM read gates, SS setup     584.6, 574.2, 471.2       457.7, 356.6, 348.3
delay SRAM 0 to 3 read, SS setup  403.1 to 367.3            397.8 to 349.4
tap SRAM inputs, FF hold          22.8, 27.4, 19.0          26.4, 19.4, 23.2
tap SRAM read gates, FF hold      88.5, 90.0, 128.8         128.2, 167.9, 175.0
tap SRAM write gates, FF hold     128.4, 149.9, 95.0        130.6, 142.6, 146.7
delay SRAM inputs, FF hold        21.6 to 19.0              21.2 to 15.4
================================= ========================= =========================

Against release 1.5
-------------------

========================================= =================== ===================
figure                                    1.5                 2.0
========================================= =================== ===================
die                                       59.144 x 295.720 um the same
utilization, start / end                  64.97 / 69.57%      65.97 / 71.07%
routed cells                              48,694              49,041
power, whole workload                     36.7 mW             37.7 mW
power while streaming (18,973-23,498 ns)  61.7 mW             62.9 mW
drop VDD / VSS, whole workload            0.49 / 0.79%        0.53 / 0.81%
drop VDD / VSS, streaming                 1.05 / 1.17%        0.78 / 1.19%
setup at SS beyond 27 ps                  +27.5 ps            +27.8 ps
hold at FF                                +15.1 ps            +12.7 ps
flop fanout, worst                        32                  30
clk insertion at SS, mean and skew        183.9, 15.7 ps      187.8, 20.6 ps
ring_clk registers                        137                 178
frame strobe margins at SS (max, min)     +166.6, +151.9 ps   +238.8, +90.9 ps
========================================= =================== ===================

1.5's whole-workload figures are from its sign-off (``low_power_b``), its
streaming ones from ``make low_power_target TARGET=streaming_power`` in
2.0's window, and 2.0's from ``eight_pages_d`` (sign-off power and drop in
the streaming window, and ``make eight_pages_target TARGET=workload_power``
on the whole workload). Besides the frame strobe, the ring input's setup
at SS is 30.5 ps shorter, the sample output's latest output 23.6 ps
earlier, and the scan ports on ``ring_clk`` up to 34 ps later, all within
their budgets (hand-off figures of both builds). The added ring registers
are the four DELAY registers and the wider page fields, and the copies of
the cloning at 30 loads account for most of the other new cells.

Open
----

- The shadow write mutant survives, and no case at the pins can kill it
  (Testbench).
- Revision 1.1's locked testbench fails on 2.0 in all nine runs, for the
  two listed reasons.
- The per-unit paths are on estimated parasitics. The SRAM views are
  typical-only, so the SRAM paths, the power and the drop are estimates.

Release runs
------------

``make signoff`` in a clean clone of commit ``f80b77b`` with ``build/``
empty, on 8 threads (run ``release_2.0_attempt``), built all eight layouts
in 16 minutes and took 166 minutes in all. Every ``finish.def`` of 1.0 to
1.5 equals its recorded hash, and 2.0's is ``5ee1a3d75df2497e``, the same as
``eight_pages_d``. All eight whole sign-offs passed, 2.0's with::

  2.0: figures: ... power_mw=62.903 period_ns=0.889 setup_slack_ns=0.027827 hold_slack_ns=0.012748 ...
  2.0: SIGNOFF PASS subband_convolver_eight_pages: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  release figures: doc/release_figures.rst equals the sign-off runs

The project checks of 1.0 to 1.5 passed (0 of 9, 12, 13, 13, 13, 12 and 15
failed), but 2.0's ``equivalence_final`` failed, so the run ended with "a
release failed": its first job could not read the folded netlist, since
line 136504 connects ``\u_fft_forward.index_3[1]$_DFF_P__clone1_q``, a net
that the folded netlist does not declare. The cloning at 30 loads copies
``u_fft_forward.index_3[1]`` three times, and a later round copies the
first copy again (``..._clone1_clone1``), which no earlier layout has. At
that commit the folding moved the loads of the copy of a copy onto the
first copy's net, whose declaration it removed with the first copy, so
eight loads were left on an undeclared net. The other fifteen checks of
2.0 passed.

The folding now follows each chain of copies to the register that is
kept, and it writes no netlist in which a pin or an assignment names an
undeclared net (``make check_tests`` folds a test netlist with a copy of a
copy and sees one with an undeclared net refused). On the same 2.0 layout,
``equivalence_final`` passes with 82,693 points proven in 3 jobs, 0 failed,
0 undecided (369 copies of 290 registers folded; 361 of them proved in the
second job and the eight ``twiddle_`` copies in the third). The folded
netlists of 1.0 to 1.5 are the same files as before.

``make signoff`` in a clean clone of commit ``5128fef``, which holds that
change, with ``build/`` empty, on 8 threads (run ``release_2.0_b``), built
all eight layouts in 8 minutes, each ``finish.def`` the same file as in
``release_2.0_attempt``, and took 98 minutes in all. It ended::

  2.0: figures: ... power_mw=62.903 period_ns=0.889 setup_slack_ns=0.027827 hold_slack_ns=0.012748 ...
  2.0: SIGNOFF PASS subband_convolver_eight_pages: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  release figures: doc/release_figures.rst equals the sign-off runs
  2.0: 0 of 16 project checks failed
  revision 2.0: sign-off exit 0, project checks exit 0
  make signoff: 98 min, every release signed off

The other seven sign-offs passed as before (29 or 30 each), and the
project checks of 1.0 to 1.5 passed (0 of 9, 12, 13, 13, 13, 12 and 15
failed). 2.0's project checks in that run:

=========================== ======= ===============================================
project check of 2.0        seconds result
=========================== ======= ===============================================
``check_utilization``       3       PASS, 65.97% at the start (65.9 +- 0.5),
                                    71.07% at the end (below 75)
``check_floorplan_final``   10      PASS, pin order of every edge equal to 1.0's
``check_clock_tree``        46      PASS, 11.4 ps (clk) at most from the mean at SS
``check_fanout``            2       PASS, worst 30 loads, 0 flops over 32
``scan_shift``              4       PASS, all nine chains shifted end to end
``reset_x_check``           2       PASS, 0 unknown or wrong outputs after reset
``latency_netlist``         3       PASS on the routed netlist
``handoff_figures``         40      PASS, the integration notes' 2.0 figures
                                    equal the build's
``equivalence_final``       31      PASS, 82,693 points proven in 3 jobs, 0
                                    failed, 0 undecided
``vt_share_final``          2       PASS, 0.0% SLVT
``pins_match``              2       PASS, outline, pins and M7 straps equal to 1.4's
``scan_input_hold``         1       PASS, 24.5 ps at FF, nine scan inputs
``reset_sweep``             35      PASS, 70,400 cases on revision 2.0
``setup_margin``            1       PASS, +27.8 ps at SS beyond 27 ps
``sram_gates``              10      PASS, ten gates in each of twelve bench runs
``compatibility``           2       PASS, all nine runs of 1.1's locked testbench
                                    fail, each only for listed reasons
=========================== ======= ===============================================

Release 2.0 is not tagged, and ``signoff run
signoff/subband_convolver_eight_pages.toml --release`` has not run on it.
