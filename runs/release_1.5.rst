Release 1.5
===========

Release 1.5 is commit ``184fd1e``, tagged ``v1.5``: revision 1.5, whose SRAM
clocks are gated, on the compact floorplan of release 1.4, described in the
run record Power recovery: release 1.5. It was built in a clean clone of that
commit with ``build/`` empty, on 8 threads. Releases 1.0 to 1.4 are built and
signed off by the same command.

``make signoff`` built 1.0 from the RTL, then three chains side by side: the
ECO of 1.1 on the finished 1.0 database and the supply ECO on 1.1's, the
grade from 1.1's RTL and the supply ECO on it, and the compact layout from
1.1's RTL followed by the low-power layout from 1.5's RTL. All builds took
13 minutes. It then ran the seven whole sign-offs one at a time, each
layout's project checks beside the next sign-off, and compared the
integration notes' drop and power tables with the sign-off runs. It took 153
minutes and ended::

  1.0: SIGNOFF PASS subband_convolver: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  1.1: SIGNOFF PASS subband_convolver_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  1.2: SIGNOFF PASS subband_convolver_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  1.3: SIGNOFF PASS subband_convolver_supply: 30 passed; not applicable: antenna, rebuilt, levels, faults
  1.3-1g25: SIGNOFF PASS subband_convolver_1g25_supply: 30 passed; not applicable: antenna, rebuilt, levels, faults
  1.4: SIGNOFF PASS subband_convolver_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  1.5: figures: ... die_area_um2=17490 ... power_mw=36.704 period_ns=0.889 setup_slack_ns=0.027481 hold_slack_ns=0.015058 ...
  1.5: SIGNOFF PASS subband_convolver_low_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  release figures: doc/release_figures.rst equals the sign-off runs
  1.0: 0 of 9 project checks failed
  1.1: 0 of 12 project checks failed
  1.2: 0 of 13 project checks failed
  1.3: 0 of 13 project checks failed
  1.3-1g25: 0 of 13 project checks failed
  1.4: 0 of 12 project checks failed
  1.5: 0 of 15 project checks failed
  make signoff: 153 min, every release signed off

The sign-off of 1.5 compared its figures with those that run ``low_power_b``
recorded (``record``, 18 of 18 items passed).

Every build was the same file as its recorded one. The flow's change for
1.5 (a list of settings files in ``flow/setup.tcl``, the SRAM clock gates and
the optional leaf slew in ``flow/cts.tcl``) left 1.0 to 1.4 as they were:

=================== ============================================ ====================
layout              file                                         sha256, first 16
=================== ============================================ ====================
1.0                 ``build/flow/finish.def``                    ``9c6797202cb26e40``
1.1                 ``build/eco/flow/eco_edits.tcl``             ``c6236e73e2fa098f``
1.1                 ``build/eco/flow/finish.def``                ``282850b016cbd3e9``
1.2                 ``build/grade/flow/finish.def``              ``20df42ad6cd6ce95``
1.3, 1.125 GHz      ``build/supply/flow/route.def``              ``eed567080980aa22``
1.3, 1.125 GHz      ``build/supply/flow/finish.def``             ``273d3bf63fbea46e``
1.3, 1.25 GHz       ``build/grade_supply/flow/route.def``        ``ffbba08450c3538d``
1.3, 1.25 GHz       ``build/grade_supply/flow/finish.def``       ``565b8d691caffe60``
1.4                 ``build/compact/flow/finish.def``            ``d96fd169aa2d15dc``
1.5                 ``build/low_power/flow/finish.def``          ``5670e462a83f45f6``
=================== ============================================ ====================

The 1.5 file is that of run ``low_power_b``.

=========================== ======= ===============================================
project check of 1.5        seconds result
=========================== ======= ===============================================
``check_utilization``       4       PASS, 64.97% at the start (65.0 +- 0.5),
                                    69.57% at the end (below 75)
``check_floorplan_final``   15      PASS, pin order of every edge equal to 1.0's
``check_clock_tree``        88      PASS, 8.4 ps (clk) at most from the mean at SS
``check_fanout``            6       PASS, worst 32 loads, 0 flops over 32
``scan_shift``              11      PASS, all nine chains shifted end to end
``reset_x_check``           4       PASS, 0 unknown or wrong outputs after reset
``latency_netlist``         6       PASS on the routed netlist, 95 cycles at D = 0
``handoff_figures``         86      PASS, the integration notes' 1.5 figures
                                    equal the build's
``equivalence_final``       62      PASS, 82,051 points proven in 3 jobs, 0
                                    failed, 0 undecided
``vt_share_final``          5       PASS, 0.0% SLVT
``pins_match``              4       PASS, outline, pins and M7 straps equal to 1.4's
``scan_input_hold``         3       PASS, 19.1 ps at FF, nine scan inputs
``reset_sweep``             147     PASS, 70,400 cases on revision 1.5
``setup_margin``            1       PASS, +27.5 ps at SS beyond 27 ps
``sram_gates``              12      PASS, ten gates in each of nine bench runs
=========================== ======= ===============================================

Then ``signoff run signoff/subband_convolver_low_power.toml --release`` ran on
that build in 17 minutes and ended::

  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... die_area_um2=17490 ... power_mw=36.704 period_ns=0.889 setup_slack_ns=0.027481 hold_slack_ns=0.015058 ...
  SIGNOFF PASS subband_convolver_low_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report gives the verdict PASS with the release flag set and no check
left unrun. Its six goals include the power of 36.7 mW against at most
48.0 mW, the die of 17,490 um2 against at most 17,520 um2 and the drop of
5.5 mV (0.79%) on the worse rail against 1.5%. Releases 1.0 to 1.4 were not
run with ``--release`` again: their whole sign-offs passed in the same
``make signoff``, and each build is the same file as the one released.

CI (``bash .ci/run`` in a clean clone of ``184fd1e`` with an empty HOME, on 4
threads beside the release run) passed 38 steps and failed none in 17
minutes, revision 1.5's source, bench, coverage and mutant checks, its
testbench runs and reset sweep, and its flow through global placement with
an early sign-off among them.
