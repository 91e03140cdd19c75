Speed grade at 1.25 GHz: Vt, clock tree and closure
=====================================================

The grade is revision 1.1's RTL built afresh at 800 ps in ``build/grade``,
with ``constraints/func_1g25.sdc``, the stage settings of
``flow/settings_1g25.tcl`` on top of the 1.125 GHz ones, and the sign-off
configuration ``signoff/subband_convolver_1g25.toml``. The first placement
and its worst paths by unit are in ``runs/grade_placement.rst`` (run
``grade_a1``).

Vt and clock tree plan
----------------------

The worst paths of ``grade_a1`` are the arithmetic cones of five units, and
synthesis had met 800 ps there by upsizing RVT and LVT cells, which cost the
starting utilization (55.01%). SLVT belongs on exactly those cones. Synthesis
picks a cell's Vt where it times the cone, and counts the leakier twin as 4%
larger, so it takes SLVT only where the clock asks for it. Vt swaps in repair
were left to the stock moves, among all three flavors.

The clock tree of ``grade_a1`` had a mean insertion of 210 ps at SS. With the
tree built from SLVT buffers, the same tree settings give about 40 ps less,
and the derates take less from every path between two leaves. The SRAM clock
pins stay on register leaves as in 1.0.

Two smaller settings went in with the tree: setup repair after the tree and
on the global routes aims at 10 ps instead of 0, since sign-off of
``grade_a1`` read 5 ps more than the flow on the worst path, and every
chain's first flop gets delay cells until its hold at FF on the global
routes reaches 25 ps.

================================ ========== ========== ========== ==========
figure                           grade_a1   grade_a2   grade_a3   grade_a4
================================ ========== ========== ========== ==========
SLVT in synthesis                no         yes        yes        yes
SLVT clock buffers, margins      no         no         yes        yes
scan enable tree repaired        no         no         no         yes
synthesized cells                43,853     41,690     41,690     41,690
starting utilization             55.01%     53.96%     53.96%     53.96%
placement WNS, estimated (ps)    +21.3      +11.0      +11.0      +11.0
clk insertion, SS mean (ps)      210.4      193.0      169.4      169.1
flow setup at SS, extracted (ps) +17.2      +5.0       +22.6      +23.4
flow hold at FF, extracted (ps)  +5.8       +14.0      +14.8      +15.7
SLVT share, routed netlist       0.0%       10.1%      12.8%      12.8%
sign-off setup at SS (ps)        +22.9      not run    +29.9      +30.7
sign-off hold at FF (ps)         +1.1       not run    +15.7      +15.6
scan input hold at FF (ps)       +1.1       not run    +24.4      +24.4
================================ ========== ========== ========== ==========

``grade_a2`` put SLVT into synthesis alone: 15.4% of the synthesized cells
are SLVT, the netlist is as large as 1.1's at 889 ps and the starting
utilization is back at 53.96%. Its tree was no shorter, and the flow's
setup slack fell to +5.0 ps, so it was not signed off. ``grade_a3`` added
the SLVT tree and the margins. The tree came down to 169 ps, and sign-off
read +29.9 ps of setup at SS, as much as 1.1 has at 889 ps.

Closure
-------

Sign-off of ``grade_a3`` failed one check besides the missing record row:

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 48 pins over; worst rebuffer223/A 0.3738 ns (at most 0.32)

All 48 pins lie on the scan enable tree (``scan_en`` through ``rebuffer2``
and ``rebuffer3`` to the scan flops' SE pins). Both modes hold ``scan_en``
constant by case analysis, so the flow's repairs never saw a slew on that
tree, while sign-off checks it. The route stage now repairs the design once
more with that case lifted (``repair_scan_enable``), which resized four cells
and added six buffers on five nets. ``grade_a4`` then passed the electrical
check (``signoff run ... --only electrical``, 13 of 13).

Sign-off
--------

One whole run of ``signoff/subband_convolver_1g25.toml`` with ``--record``
on ``grade_a4`` (commit ``fb6ae18``) ended::

  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        5 of 5 items passed
  figures: ... power_mw=62.954 period_ns=0.8 setup_slack_ns=0.030697 hold_slack_ns=0.015572 ...
  SIGNOFF PASS subband_convolver_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================== ============================= =============================
figure                              1.1 at 889 ps                 1.2 at 800 ps
=================================== ============================= =============================
setup, func at SS (ps)              +29.7                         +30.7
setup path                          ``u_fir.imag_tap_q[6][0]`` to ``u_analysis.high_q[0][3]`` to
                                    ``u_fir.ad[6][22]``           ``u_analysis.sum_q[19]``
hold, FF (ps)                       +14.0                         +15.6
scan input hold, FF (ps)            +18.2                         +24.4
setup, shift at SS (ns)             +5.05                         +5.08
clk insertion at SS, mean (ps)      195                           171
clock skew (ps)                     18.7                          16.9
synthesized cells                   41,714                        41,690
routed cells (RVT, LVT, SLVT)       35,301, 13,668, 0             30,659, 11,793, 6,242
SLVT share                          0%                            12.8%
cell area (um2)                     7,580                         7,537
wire length (mm)                    225                           222
static IR drop (%)                  2.59                          2.86
power on the workload (mW)          56.4                          63.0
leakage (mW)                        0.92                          1.00
=================================== ============================= =============================

The power rises with the clock, and 38.2 of the 63.0 mW are the SRAMs',
whose figures the limits scale to the faster access rate (2.23 mW for each
``fakeram_256x64`` and 1.34 mW for each ``fakeregfile_64x64`` in the drop
analysis). The drop rose from 2.59% to 2.86% with them and stays under the
3% of a rail, so the grid of 1.0 is kept as it is.

Project checks
--------------

``make grade_target TARGET=project_checks`` on the same build ran the
thirteen checks of the grade, and none failed::

  PASS  check_utilization: 53.96% at the start, 57.54% final
  PASS  check_clock_tree: worst register 9.2 ps from the mean at SS (1.15% of 800 ps)
  PASS  flop_fanout: worst 32 loads, 0 flops over 32
  PASS  shift_simulation: scan_en high, both clocks at 100 MHz, BENCH PASS
  PASS  latency_netlist: 95 cycles pin to pin at D = 0, 2127 at D = 127
  PASS  equivalence_final: 41970 points proven, 0 failed, 0 undecided in 2 jobs
  PASS  slvt_share: 12.8% of 48694 cells
  PASS  pins_match: 0 of 5 items failed
  PASS  scan_input_hold: worst 24.4 ps at FF (scan_in[1])
  PASS  reset_sweep: 75920 cases, 83648 answer takes checked

The reset check, the floorplan and scan check of the finished layout and
the hand-off figures passed as well (``doc/handoff_figures_1.2.rst``). The
reset sweep runs the cases of 1.1 at the grade's period of 0.8 ns against
``ring_clk``'s 10 ns, so its windows are longer and it has 5,520 more
cases. ``pins_match`` compares the grade's abstract with 1.0's: the outline,
the 112 signal pins in order and shape, and the six VDD and six VSS straps
on M7, each covered.

Not checked, or open
--------------------

- The SRAMs have typical views only, so the power, the drop and the paths
  through the SRAMs are estimates, at the SRAM powers that the limits scale
  to the faster clock. The drop of 2.86% leaves 0.14% of the 3% to the
  chip.
- Vt was left to synthesis and to the stock repair moves, with no pass that
  swaps cells back to RVT where slack allows. Leakage is 1.0 mW of 63.0 mW,
  so such a pass would gain little.
- The netlist simulations map SLVT and LVT cells onto RVT models and check
  function only.

The 1.0 build
-------------

The flow scripts that 1.0 shares with the grade now read their Vt flavors,
clock buffers, setup margins, pin source, scan input hold and scan enable
repair from the settings, with 1.0's values as defaults. 1.0 was rebuilt
from synthesis with the final scripts: every stage's DEF is the same file as
before (``finish.def`` sha256 ``9c6797202cb26e40``), checked by ``cmp``
against a copy of the earlier build.

Repeatability
-------------

The grade was built twice from the same inputs, in ``build/grade`` at 8
threads and in a separate folder at 4 threads
(``make REVISION=1.2 BUILD=build/grepeat4/flow
DESIGN=build/grade/src/design.json THREADS=4 backend``). Synthesis and
every layout stage's DEF came out the same file in both.
