Release 1.4
===========

Release 1.4 is commit ``db1ba52``, tagged ``v1.4``: the compact layout of
revision 1.1 at 1.125 GHz, described in the run record Compact layout:
release 1.4. It was built in a clean clone of that commit with ``build/``
empty, on 8 threads. Releases 1.0 to 1.3 are built and signed off by the same
command.

``make signoff`` built 1.0 from the RTL, then three chains side by side: the
ECO of 1.1 on the finished 1.0 database and the supply ECO on 1.1's, the
grade from 1.1's RTL and the supply ECO on it, and the compact layout from
1.1's RTL. All builds took 17 minutes. It then ran the six whole sign-offs
one at a time, each layout's project checks beside the next sign-off, and
compared the integration notes' drop and power tables with the sign-off
runs. It took 127 minutes and ended::

  1.0: SIGNOFF PASS subband_convolver: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  1.1: SIGNOFF PASS subband_convolver_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  1.2: SIGNOFF PASS subband_convolver_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  1.3: SIGNOFF PASS subband_convolver_supply: 30 passed; not applicable: antenna, rebuilt, levels, faults
  1.3-1g25: SIGNOFF PASS subband_convolver_1g25_supply: 30 passed; not applicable: antenna, rebuilt, levels, faults
  1.4: figures: ... die_area_um2=17490 core_area_um2=15968 cell_area_um2=7611 wire_length_um=2.2102e+05 power_mw=56.505 ...
  1.4: SIGNOFF PASS subband_convolver_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  release figures: doc/release_figures.rst equals the sign-off runs
  1.0: 0 of 9 project checks failed
  1.1: 0 of 12 project checks failed
  1.2: 0 of 13 project checks failed
  1.3: 0 of 13 project checks failed
  1.3-1g25: 0 of 13 project checks failed
  1.4: 0 of 12 project checks failed
  make signoff: 127 min, every release signed off

The compact sign-off's ``record`` check compared its figures with those that
run ``compact_c`` recorded and passed 18 of 18 items.

Every build was the same file as its recorded one:

=================== ======================================== ====================
layout              file                                     sha256, first 16
=================== ======================================== ====================
1.0                 ``build/flow/finish.def``                ``9c6797202cb26e40``
1.1                 ``build/eco/flow/eco_edits.tcl``         ``c6236e73e2fa098f``
1.1                 ``build/eco/flow/finish.def``            ``282850b016cbd3e9``
1.2                 ``build/grade/flow/finish.def``          ``20df42ad6cd6ce95``
1.3, 1.125 GHz      ``build/supply/flow/route.def``          ``eed567080980aa22``
1.3, 1.125 GHz      ``build/supply/flow/finish.def``         ``273d3bf63fbea46e``
1.3, 1.25 GHz       ``build/grade_supply/flow/route.def``    ``ffbba08450c3538d``
1.3, 1.25 GHz       ``build/grade_supply/flow/finish.def``   ``565b8d691caffe60``
1.4                 ``build/compact/flow/finish.def``        ``d96fd169aa2d15dc``
=================== ======================================== ====================

So 1.0 to 1.3 build as before the compact layout was added, and the compact
layout is that of run ``compact_c``.

=========================== ======= ===============================================
project check of 1.4        seconds result
=========================== ======= ===============================================
``check_utilization``       7       PASS, 64.90% at the start (65.0 +- 0.5),
                                    69.65% at the end (below 75)
``check_floorplan_final``   17      PASS, pin order of every edge equal to 1.0's,
                                    10,056 of 10,056 scan flops on nine chains
``check_clock_tree``        88      PASS, 16.4 ps (clk) at most from the mean at SS
``check_fanout``            8       PASS, worst 32 loads, 0 flops over 32
``scan_shift``              12      PASS, all nine chains shifted end to end
``reset_x_check``           5       PASS, 0 unknown or wrong outputs after reset
``latency_netlist``         6       PASS on the routed netlist
``handoff_figures``         98      PASS, the integration notes' 1.4 figures
                                    equal the build's
``equivalence_final``       53      PASS, 81,901 points proven in 3 jobs, 0
                                    failed, 0 undecided
``vt_share_final``          4       PASS, 0.0% SLVT of 49,402 cells
``scan_input_hold``         2       PASS, 26.9 ps at FF, nine scan inputs
``reset_sweep``             83      PASS, 70,400 cases, 77,648 answer takes
                                    checked
=========================== ======= ===============================================

Then ``signoff run signoff/subband_convolver_compact.toml --release`` ran on
that build in 15 minutes and ended::

  PASS  coverage     3 of 3 items passed, 117 s
  PASS  slack        42 of 42 items passed, 261 s
  PASS  mutants      2 of 2 items passed, 377 s
  PASS  drc          3 of 3 items passed, 630 s
  PASS  ir           2 of 2 items passed, 702 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... die_area_um2=17490 ... power_mw=56.505 period_ns=0.889 setup_slack_ns=0.025599 hold_slack_ns=0.016239 ...
  SIGNOFF PASS subband_convolver_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report gives the verdict PASS with the release flag set and no check
left unrun. Its figures are those of the recorded run ``compact_c``: a die of
17,490 um2 against the goal of at most 17,520 um2, a drop of 8.0 mV (1.14%)
on the worse rail against 1.5%, setup +25.6 ps at SS and hold +16.2 ps at FF.
Releases 1.0 to 1.3 were not run with ``--release`` again: their whole
sign-offs passed in the same ``make signoff``, and each build is the same
file as the one released.

CI (``bash .ci/run`` in a clean clone of ``db1ba52`` with an empty HOME, on 4
threads beside the release run) passed 29 steps and failed none in 19.7
minutes, the compact layout's flow through global placement and its early
sign-off among them.
