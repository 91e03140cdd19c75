Release 1.2
===========

Release 1.2 is commit ``c5436d4``, tagged ``v1.2``: the 1.25 GHz speed grade
of revision 1.1. It was built in a clean clone of that commit with
``build/`` empty, on 8 threads. Releases 1.0 and 1.1 are built and signed off
by the same command.

``make signoff`` rebuilt revision 1.0 from the RTL to its hand-off views and
ran its whole sign-off and its nine project checks, then the ECO of 1.1 on
the finished 1.0 database with its sign-off and twelve project checks, then
the speed grade from 1.1's RTL with the sign-off of
``signoff/subband_convolver_1g25.toml`` and its thirteen project checks. It
took 100.3 minutes and ended::

  SIGNOFF PASS subband_convolver: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  0 of 9 project checks failed
  revision 1.0: sign-off exit 0, project checks exit 0
  ...
  SIGNOFF PASS subband_convolver_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  0 of 12 project checks failed
  revision 1.1: sign-off exit 0, project checks exit 0
  ...
  figures: ... power_mw=62.954 period_ns=0.8 setup_slack_ns=0.030697 hold_slack_ns=0.015572 ...
  SIGNOFF PASS subband_convolver_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  0 of 13 project checks failed
  revision 1.2: sign-off exit 0, project checks exit 0
  make signoff: revision 1.0 exit 0, revision 1.1 exit 0, release 1.2 (1.25 GHz) exit 0

Every figure of the three sign-off runs equalled its recorded run, and the
``record`` check passed in each. The builds were the same files as those of
the recorded runs: 1.0's ``finish.def`` sha256 ``9c6797202cb26e40``, the
ECO's ``eco_edits.tcl`` ``c6236e73e2fa098f`` and ``finish.def``
``282850b016cbd3e9`` (the cone rounds took four rounds here and five in the
recorded run), and the grade's ``finish.def`` ``20df42ad6cd6ce95``, the same
as its builds at 8 and at 4 threads in ``build/grade``.

=========================== ======= ========================================================
project check of 1.2        time    result
=========================== ======= ========================================================
``check_utilization``       8 s     PASS, 53.96% at the start, 57.54% at the end
``check_floorplan_final``   25 s    PASS, 10,069 of 10,069 scan flops on nine chains
``check_clock_tree``        140 s   PASS, 9.2 ps (clk) at most from the mean at SS
``check_fanout``            8 s     PASS, worst 32 loads, 0 flops over 32
``scan_shift``              15 s    PASS, all nine chains shifted end to end
``reset_x_check``           10 s    PASS, 0 unknown or wrong outputs after reset
``latency_netlist``         21 s    PASS, 95 and 2,127 cycles at D = 0 and 127
``handoff_figures``         150 s   PASS, the integration notes' 1.2 figures equal the build's
``equivalence_final``       58 s    PASS, 41,970 points proven against revision 1.1's RTL,
                                    0 failed, 0 undecided
``vt_share_final``          5 s     PASS, 12.8% SLVT of 48,694 routed cells
``pins_match``              5 s     PASS, outline, 112 pins in order and shape and the M7
                                    straps of 1.0's abstract
``scan_input_hold``         3 s     PASS, 24.4 ps at FF, all nine scan inputs
``reset_sweep``             138 s   PASS, 75,920 cases, 83,648 answer takes checked at 0.8 ns
=========================== ======= ========================================================

Then ``signoff run signoff/subband_convolver_1g25.toml --release`` ran on that
build in 29.3 minutes and ended::

  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  PASS  goals        5 of 5 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS subband_convolver_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives the verdict PASS with the release flag set and no check
left unrun. Releases 1.0 and 1.1 were not run with ``--release`` again: their
whole sign-offs passed in the same ``make signoff``, 1.0's build is the same
file as its release, and 1.1's configuration is that of its release, with
the layout of ``runs/eco_1.1.rst``.

CI of the same commit (``bash .ci/run`` in a clean clone with an empty
HOME), run beside the release, passed 23 steps, 0 failed, in 18.4 minutes.

Not checked, or checked only in part:

- ``antenna`` is not applicable, since the kit has no antenna rules, and
  ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge in
  the grade.
- The DRC deck ran on 47 of the die's 231 windows, and markers in 14 rules
  that stock blocks break too were not judged. LVS traced metal and vias to
  the cells' pins, since the kit has no LVS deck.
- The SRAMs' timing, power and drop figures are estimates from typical-only
  views, at the SRAM powers that the grade's limits scale to the faster
  clock. The drop of 2.86% is the block's own.
- The reset sweep runs with both clocks running, in zero-delay simulation,
  and the netlist simulations map LVT and SLVT cells onto RVT models.
