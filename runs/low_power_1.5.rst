Power recovery: release 1.5
===========================

Release 1.5 is revision 1.5 on the compact floorplan of release 1.4.
Revision 1.5 is revision 1.1 with a clock gate in front of each of the ten
SRAM clock pins, opened by the register that the macro samples as that
port's enable (specification, Scan and clock gating and Low-power revision).
The build is ``build/low_power/flow`` (``make low_power``), the RTL is 1.1's
with ``eco/low_power.patch`` on top, the stage settings are
``flow/settings_low_power.tcl`` on top of ``flow/settings_compact.tcl``, and
the layout is signed off with ``signoff/subband_convolver_low_power.toml``,
which includes the locked limits. The copy draws 36.7 mW on the workload
against 56.5 mW in 1.4 and the goal of 48.0 mW (run ``low_power_b``).

Where the power of 1.4 goes
---------------------------

The tables come from the whole sign-off of 1.4 (``make compact_target
TARGET=power_breakdown``, which runs ``scripts/power_clock_pins.tcl`` and
``scripts/power_breakdown.py`` on ``build/signoff/subband_convolver_compact``).
Clock pins are the internal power left on a register or SRAM when every
other pin of it is held still, in a power run of the same database,
parasitics and activity. The fixed SRAM figure is the 2.0 mW a delay SRAM
and 1.2 mW a tap SRAM that the limits add to the Liberty figures. The logic
cells of the flat netlist are counted in the unit of the registers and SRAMs
that they feed.

================================= ======= =====
kind                              1.4, mW share
================================= ======= =====
SRAM clock pins                    21.988 38.9%
SRAM data pins and SRAM leakage     0.949  1.7%
fixed SRAM figure of the limits    11.600 20.5%
register clock pins                10.642 18.8%
register data                       2.006  3.6%
clock gates                         0.011  0.0%
clock tree buffers and inverters    4.987  8.8%
data logic                          4.302  7.6%
standard cell leakage               0.021  0.0%
total                              56.505
================================= ======= =====

====================== ===== ====== ========= ====== ===== =====
unit                   cells total  registers clock  logic SRAMs
====================== ===== ====== ========= ====== ===== =====
delay line              1090 21.016     0.031 12.406 0.031 8.548
tap store                 69 13.896     0.000  9.895 0.001 4.001
FIR                    20260  6.225     0.770  4.485 0.970
clock tree               885  4.988            4.988
synthesis filter        5476  2.918     0.319  1.824 0.775
analysis filter         4320  2.383     0.275  1.496 0.612
inverse FFT             5065  2.093     0.247  1.222 0.624
forward FFT             4721  2.021     0.249  1.136 0.636
flow buffers            6641  0.590                  0.590
sequencer and the rest   882  0.375     0.120  0.178 0.077
====================== ===== ====== ========= ====== ===== =====

Two thirds of the copy is clock. The seven SRAM clock pins alone take
22.0 mW, because their views charge 1.345 pJ on each clock edge with or
without an access. The workload streams samples only in its last 3.9 us of
23.5 us, after the taps have been loaded over the ring, so the delay SRAMs
are enabled in 4.4% of the cycles (``ce_in``), the tap read ports in 19.3%
(``ren_in``) and the tap write ports in 5.4% of the ``ring_clk`` cycles.
The datapath registers take their clock in every cycle, and 5,883 flops in
130 groups see less than 0.1 data toggle a cycle on the workload, because
the datapath idles for 81% of it.

Candidates
~~~~~~~~~~

=================================== ============ ============ ====================================== =========
candidate                           workload, mW streaming,   risk                                   decision
                                                 mW
=================================== ============ ============ ====================================== =========
gate each delay SRAM clock by its   -11.6        -9.1         later SRAM clock (read path setup,     taken
bank enable                                                   input hold), 4 gates, enable not
                                                              testable through the SRAM
gate each tap SRAM read clock by    -7.3         0            as above, one enable for three gates   taken
the read enable
gate each tap SRAM write clock by   -0.8         -0.8         none beyond the above, on ``ring_clk`` taken
its write enable
gate the datapath registers while   up to -6     0            the flush rule and start-up change     left out
no page is active                                             (registers hold instead of passing
                                                              zeros), latency cases, locked bench
fewer, larger clock leaves          about -0.1   about -0.1   skew and port timing against 1.4       left out
downsizing after routing            under -1     under -1     setup margin, new hold misses          left out
=================================== ============ ============ ====================================== =========

The three SRAM gates are predicted to bring the copy to about 37 mW, well
under the goal, and none of them touches a datapath register. A gate on the
idle datapath would save nothing while samples stream, and it would change
what the registers hold during start-up and flush, which the bench (locked
for this job) and the flush rule depend on. The clock tree and sizing
candidates are small against the margin, and each costs setup margin or
skew that a chip timed for 1.4 relies on, so they were left out. The FIR's
history line 0 (1,764 flops, 2.08 mW) is already behind its gate and shifts
in every cycle because it is the active line.

Plan and review
---------------

The specification was changed first (Delay line, Tap store, Scan and clock
gating, Clocking, Low-power revision). One reviewer who had only the
requirements and those sections worked the cases of the change: first access
after each reset, core and ring reset alone in mid-traffic, the swap with
its shadow reads, D = 0, scan shift with the gates open, a tap write in the
cycle a ring reset starts, the enable timing at SS and FF, the read into the
window register, and the drop and power at the new activity. The gating logic
held in every case. The nine findings are DR-31 to DR-39 in the design
review. Four changed the plan or the project: the SRAM gate check bound into
the wrappers (DR-35), the power and drop of the streaming window beside the
workload's (DR-36), the withdrawn claim on where the enables hang (DR-33),
and the statements on the SRAM models, on reads at D = 0 and on the
synchronous clear of the enables (DR-34, DR-38, DR-39).

Runs
----

Both runs are the compact flow from synthesis on 8 threads, and both routed
without overflow at the end of the global route (tightest gcell 96%) and
without a router violation. Each SRAM gate's clock pin comes off the tree
while it is built and is then fed from the input of the register leaf buffer
nearest the SRAM pin, halfway between them, as an ICGx4
(``reports/cts_sram_clocks.rpt``)::

  u_delay_line.u_bank0.u_macro/clk on clk: gate u_delay_line.u_bank0.u_gate.u_icg (ICGx4_ASAP7_75t_R) fed beside leaf clknet_leaf_16_clk of clkbuf_leaf_16_clk, 3.0 um from u_fft_forward.out_i\[7\]$_DFF_P_

``low_power_a``: the tree builder's own leaf slew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off (commit ``d0e430b``, with ``--record``) ended in SIGNOFF
PASS with 28 passed at 36.8 mW, +23.0 ps of setup at SS and +14.1 ps of hold
at FF, and all 15 project checks passed. The first sign-off of the same
layout, before the record row existed, failed on ``record`` alone. But the
tree builder had aimed the leaves of ``clk`` at 37.5 ps instead of the
35.7 ps of 1.4 and built 438 leaf buffers instead of 806 (Tools page). The
mean insertion at SS came out at 211.2 ps against 184.9 ps in 1.4, and
``ring_clk`` 24 ps later too. The port timing of the views then moved by up
to 45 ps against 1.4's, within the budgets. A chip floorplanned for 1.4
would also be timed against 1.4's views, so we gave the tree 1.4's leaf slew
(``cts_leaf_slew`` in ``flow/settings_low_power.tcl``).

``low_power_b``: the leaf slew of 1.4, the release layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``-max_slew 35.7`` the tree has 433 leaf buffers and a mean insertion
of 183.9 ps at SS, 1 ps from 1.4's, with 15.7 ps of skew. Placement ended
at +9.4 ps on estimated wires and the flow at +22.0 ps after routing (13.0
in ``low_power_a``). The whole sign-off (commit ``e658b4f``, with
``--record``) ended in SIGNOFF PASS with 28 passed, and all 15 project checks
of 1.5 passed::

  figures: ... cell_area_um2=7597 wire_length_um=2.2208e+05 power_mw=36.704 period_ns=0.889 setup_slack_ns=0.027481 hold_slack_ns=0.015058 ...
  SIGNOFF PASS subband_convolver_low_power: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================ ============== ============== ===========================
figure                           1.4            1.5            limit or goal
================================ ============== ============== ===========================
power on the workload            56.5 mW        36.7 mW        at most 48.0 mW
of which SRAMs (estimate)        34.5 mW        14.9 mW
of which standard cells          22.0 mW        21.8 mW
setup at SS                      +25.6 ps       +27.5 ps       at least +10 ps
hold at FF                       +16.2 ps       +15.1 ps       >= 0
scan input hold at FF            26.9 ps        19.1 ps        at least 10 ps
drop, VDD / VSS (workload)       1.11% / 1.14%  0.49% / 0.79%  at most 1.5%
die                              17,490 um2     17,490 um2     at most 17,520 um2
utilization, start / end         64.90 / 69.65% 64.97 / 69.57% 65 +- 0.5%, below 75%
cells after routing              49,402         48,879
clk insertion at SS, mean        184.9 ps       183.9 ps
clk skew at SS                   22.1 ps        15.7 ps
port registers from the mean     4.1 ps         2.8 ps         30 ps
================================ ============== ============== ===========================

The power comes down by 19.8 mW, all but 0.1 mW of it at the SRAM clock
pins (``make low_power_target TARGET=power_breakdown``):

================================= ====== ====== =======
kind, mW                          1.4    1.5    change
================================= ====== ====== =======
SRAM clock pins (estimate)        21.988  2.331 -19.657
SRAM data pins and SRAM leakage    0.949  0.940  -0.009
fixed SRAM figure of the limits   11.600 11.600   0
register clock pins               10.642 10.670  +0.028
register data                      2.006  2.028  +0.022
clock gates                        0.011  0.026  +0.015
clock tree buffers and inverters   4.987  4.820  -0.167
data logic                         4.302  4.268  -0.034
standard cell leakage              0.021  0.021   0
total                             56.505 36.704 -19.801
================================= ====== ====== =======

======================= ====== ====== =======
unit, mW                1.4    1.5    change
======================= ====== ====== =======
delay line              21.016  9.439 -11.577
tap store               13.896  5.826  -8.070
FIR                      6.225  6.269  +0.044
clock tree               4.988  4.822  -0.166
synthesis filter         2.918  2.928  +0.010
analysis filter          2.383  2.390  +0.007
inverse FFT              2.093  2.087  -0.006
forward FFT              2.021  2.013  -0.008
flow buffers             0.590  0.548  -0.042
sequencer and the rest   0.375  0.383  +0.008
======================= ====== ====== =======

The saving at the SRAMs, 19.7 mW, rests on their typical-only views, which
charge a clock edge the same with or without an access, and is an estimate.
The standard cells save 0.13 mW, mostly in the clock tree, whose 433 leaves
drive more registers each than 1.4's 806. The ten gates add 0.015 mW on their
clock inputs. The delay SRAMs now see 1,160 edges each on the workload
instead of 26,432, and the tap read ports 5,090 (``make sram_gates``, run
``workload``).

Streaming window
~~~~~~~~~~~~~~~~

The same layouts in the workload's streaming window, from 19.1 to 22.9 us,
where a page is active and samples stream (``make compact_target
TARGET=steady_power`` and ``make low_power_target TARGET=steady_power``,
which run the sign-off's power and drop checks on that window):

===================== ========= ========= ================ ================
layout                workload  streaming drop, workload   drop, streaming
===================== ========= ========= ================ ================
1.4                   56.5 mW   72.4 mW   7.75 / 7.96 mV   7.79 / 8.00 mV
1.5, ``low_power_a``  36.8 mW   62.1 mW   4.04 / 5.58 mV   7.35 / 8.35 mV
1.5, ``low_power_b``  36.7 mW   62.0 mW   3.42 / 5.50 mV   7.35 / 8.27 mV
===================== ========= ========= ================ ================

While samples stream, the tap read ports run in every cycle and the datapath
toggles, so the copy draws 62.0 mW, 14% less than 1.4's 72.4 mW and above
the 48.0 mW that the goal sets for the workload. The drop is given as VDD /
VSS. On the workload the drop of 1.5 falls to 0.79%, but while streaming it
is 1.18% on VSS, because the datapath's cells then draw their full
current. A chip should plan the drop on the streaming figure (integration
notes, Power).

SRAM clocks and paths
~~~~~~~~~~~~~~~~~~~~~

Own timing runs on the sign-off's databases and parasitics, one corner a
session, reproduce the sign-off's worst slacks at SS and FF in both
releases. The gate in front of an SRAM pin is slower than the buffer copy
that it replaced (71 to 73 ps at SS against 63 to 65 ps for the BUFx4 copy,
and the write gates 27 to 31 ps slower than 1.4's BUFx8 copies), so the
SRAM clocks arrive later against the registers, as DR-31 expected
(``low_power_b``, midway between early and late):

============================= ================ ================
SS, against the register mean 1.4              1.5
============================= ================ ================
delay SRAM ``clk``            +26.3 to +29.2   +41.3 to +45.9
tap SRAM ``rclk``             +27.5 to +29.4   +42.7 to +43.0
tap SRAM ``wclk``             +23.6 to +32.1   +55.4 to +69.6
============================= ================ ================

The later SRAM clock costs the read paths at SS a little and the SRAM inputs
at FF a few picoseconds. The worst path out of a delay SRAM goes into a
window register at +364.1 ps (1.4: +375.8 ps), and the worst out of a tap
SRAM into a FIR tap register at +443.8 ps (1.4: +465.1 ps). At FF the worst
SRAM input is a delay SRAM data input at +15.1 ps (``u_bank2``), the block's
worst hold, where 1.4's SRAM inputs ended at +18.1 ps. The repair put 492
hold buffers on the SRAM input nets against 381 in 1.4, and 4,489 in the
whole layout against 4,859. The clock-gating checks of the ten gates pass
with +448.7 ps of setup at SS at least and +87.0 ps of hold at FF at least,
``active_valid`` feeding three of them (DR-33). The port registers stay
within 2.8 ps of the mean at SS (``make check_clock_tree``).

Worst path of each unit
~~~~~~~~~~~~~~~~~~~~~~~

Setup at SS on the sign-off's database and parasitics, in ps, for 1.4 and
both runs of 1.5. The compact record of 1.4 did not give these.

============ ====== ======= ======= ===================================================
unit         1.4    1.5 (a) 1.5 (b) worst path of 1.5 (b)
============ ====== ======= ======= ===================================================
FIR            25.6    23.0    27.5 ``imag_tap_q[1][1]`` to ``ad[1][17]``, 22 cells
synthesis      35.6    27.6    32.9 ``coefficient[2][7]`` to ``high_q[2][19]``
analysis       26.9    30.6    34.0 ``line_i[32][0]`` to ``low_i[2][15]``
inverse FFT    36.1    42.7    34.2 ``twiddle_i[8]`` to ``product_ii_high[18]``
forward FFT    27.6    38.6    36.6 ``twiddle_i[8]`` to ``product_ii_high[18]``
delay line     87.3    87.6    78.7 ``age[0]`` to ``bank_enable[3]``
sample input  124.6   132.2   108.9 ``in_valid`` to ``x_i[4]``
page control  173.1   184.3   129.4 ``frame_strobe`` to ``strobe``
sequencer     240.2   213.1   254.1 ``phase[0]`` to the swap gate's enable
output        314.6   220.4   269.9 core reset synchronizer to ``out_i[8]``
tap store     363.6   319.7   363.4 core reset synchronizer to a copy of ``read_valid``
ring         5085.9  4961.0  4968.0 ``ring_in_data[12]`` to ``ring_out_data[11]``
============ ====== ======= ======= ===================================================

The worst path of 1.4 was ``u_fir.real_tap_i[3][1]`` to ``u_fir.ac[3][19]``
(18 cells), and the analysis filter's ``high_q[0][3]`` to ``sum_q[17]``
followed at 26.9 ps. The multipliers of the FIR, the filters and the FFTs
limit both layouts. The delay line and the SRAMs have 78 ps and more.

Clock tree
~~~~~~~~~~

1.4's larger skew at SS, 22.1 ps against 16.9 ps in 1.3, comes from the 30
registers behind five small clock gates of the page control (answer, delay
and pending) and the sequencer (block and swap). In 1.4 each of these gates
hangs on a level-4 buffer of its own, so its registers sit six levels deep
at 194.9 to 201.3 ps, 10 to 16 ps after the mean. In 1.3 the same gates hang
on level-3 buffers, their registers sit five levels deep like all others, and
they arrive within -4.8 and +2.4 ps of the mean. Without those 30 registers
1.4's tree spans 11.1 ps, less than 1.3's 16.8 ps. The late registers lie
17 to 62 um from the clock pin, so distance is not the cause. The tree of
``low_power_b`` has 15.7 ps of skew.

Checks of 1.5
-------------

``make low_power_target TARGET=project_checks`` on the build of
``low_power_b``::

  PASS  check_utilization, check_floorplan_final, check_clock_tree, check_fanout,
        scan_shift, reset_x_check, latency_netlist, handoff_figures,
        equivalence_final, vt_share_final, pins_match, scan_input_hold,
        reset_sweep, setup_margin, sram_gates
  0 of 15 project checks failed

- ``pins_match`` compares the abstract with 1.4's: outline, pin order, pin
  shapes and the M7 straps of both nets are equal. ``make power_sources``
  found the feed points equal to ``signoff/subband_convolver_compact.power.toml``.
- ``setup_margin`` reads the sign-off's slack at SS: +27.5 ps with 27 ps of
  uncertainty, at least 10 ps asked. It fails on a bad input with 6.2 ps.
- ``sram_gates`` runs the nine bench runs with ``tests/sram_gate_check.sv``
  bound into the SRAM wrappers. Every gated edge came with its enable, and
  each gate passed exactly as many edges as its enable asked for. On a copy
  of the RTL with a delay SRAM gate held open it fails in the first cycle.
- ``latency_netlist`` finds P = 33 on the routed netlist, the bench
  ``workload`` run 33 on the RTL.
- ``equivalence_final`` proves the routed netlist equal to revision 1.5's
  RTL (82,051 points in three jobs), with the copies of the FFTs' twiddle
  registers in a job of their own as in 1.4. ``reset_sweep`` ran 70,400
  cases on revision 1.5.
- SLVT share 0%, flop fanout 32, scan input hold 19.1 ps at FF.

The sign-off's mutants (``mutants``) passed with the one known survivor, the
FIR's shadow write stuck at 1. The mutant draw set aside 15 mutants as
changing only an SRAM's idle pins, unused reads or scan mode, among them a
delay SRAM gate's enable stuck at 1 (``low_power_a``), and caught a gated
clock stuck at 0. ``make sram_gates`` catches a gate held
open, but the sign-off's bench does not, and it stays locked for this job.

Releases 1.0 to 1.4
~~~~~~~~~~~~~~~~~~~

The flow change touches ``flow/setup.tcl`` (a list of settings files) and
``flow/cts.tcl`` (a gate in front of an SRAM pin comes off the tree in the
pin's place). Neither changes a layout without such gates. The compact layout
of 1.4 built again after the change gave the same ``finish.def``
(``d96fd169aa2d15dc``). In the release run (run record Release 1.5) every
layout of 1.0 to 1.4 was the same file as its recorded one, and 1.5's
``finish.def`` (``5670e462a83f45f6``) was that of ``low_power_b``.

Open
----

- The saving lies in the SRAM views' charge for a disabled clock edge, so it
  is an estimate, and a real macro may save less or more.
- While samples stream the copy draws 62.0 mW, above the 48.0 mW goal,
  which the limits set for the workload.
- No test sees an SRAM gate held open on the routed netlist, since the check
  binds into the wrappers, and the sign-off's bench does not see it at all.
  The stuck-at faults of the gates' enables cannot be seen through the SRAMs.
- The gates make the SRAM clocks 13 to 20 ps later against the registers at
  SS (32 to 38 ps on the write ports), which costs 3 ps of hold at the SRAM
  inputs at FF and 111 more hold buffers on them than in 1.4.
