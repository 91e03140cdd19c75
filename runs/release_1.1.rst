Release 1.1
===========

Release 1.1 is commit ``52c11ca``, tagged ``v1.1``. It was built in a clean
clone of that commit with ``build/`` empty, on 8 threads. Release 1.0
(``b9ffa41``, tag ``v1.0``) is built and signed off by the same command,
since 1.1 is an ECO on its routed database.

``make signoff`` rebuilt revision 1.0 from the RTL to the GDS and its
hand-off views, ran its whole sign-off and its nine project checks, then
applied the patches of ``eco/`` to a copy of the sources, ran the ECO on the
finished 1.0 database, built the 1.1 views, and ran the whole sign-off of
``signoff/subband_convolver_eco.toml`` and the twelve project checks of 1.1.
It took 66.6 minutes and ended::

  SIGNOFF PASS subband_convolver: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  0 of 9 project checks failed
  revision 1.0: sign-off exit 0, project checks exit 0
  ...
  PASS  frozen       7 of 7 items passed
  PASS  goals        10 of 10 items passed
  PASS  record       18 of 18 items passed
  figures: ... power_mw=56.402 period_ns=0.889 setup_slack_ns=0.029715 hold_slack_ns=0.013991 ...
  SIGNOFF PASS subband_convolver_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  0 of 12 project checks failed
  revision 1.1: sign-off exit 0, project checks exit 0
  make signoff: revision 1.0 exit 0, revision 1.1 exit 0

The figures of 1.0 equalled those of its release, and those of 1.1 the
recorded run of the ECO (``eco_1.1.rst``): the ECO stage again added 289
cells, removed 90 and rerouted the same nets.

=========================== ======= ========================================================
project check of 1.1        time    result
=========================== ======= ========================================================
``check_utilization``       6 s     PASS, die 5:1 as frozen, 57.77% at the end
``check_floorplan_final``   21 s    PASS, 10,060 of 10,060 scan flops on nine chains
``check_clock_tree``        80 s    PASS, 9.0 ps (clk) and 14.4 ps (ring_clk) at most from
                                    the mean at SS
``check_fanout``            7 s     PASS, worst 32 loads, 0 flops over 32
``scan_shift``              12 s    PASS, all nine chains shifted end to end, chain 8 of
                                    133 stages
``reset_x_check``           6 s     PASS, 0 unknown or wrong outputs after reset
``latency_netlist``         7 s     PASS, 95 and 2,127 cycles at D = 0 and 127
``handoff_figures``         104 s   PASS, the integration notes' 1.1 figures equal the build's
``equivalence_final``       50 s    PASS, 41,934 points proven against the patched RTL,
                                    0 failed, 0 undecided
``eco_frozen``              3 s     PASS, the ``[frozen]`` table equals the ECO's changes
``hold_compare``            7 s     PASS, scan inputs 18.3 ps at FF (2.7 before), no other
                                    endpoint over 1 ps worse below 50 ps
``reset_sweep``             97 s    PASS, 70,400 cases, 77,648 answer takes checked
=========================== ======= ========================================================

Then ``signoff run signoff/subband_convolver_eco.toml --release`` ran on that
build in 21 minutes and ended::

  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  frozen       7 of 7 items passed
  PASS  goals        10 of 10 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS subband_convolver_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report gives the verdict PASS with the release flag set and no check
left unrun. Every figure equalled that of the recorded run of the ECO:
setup +29.7 ps at SS, hold +14.0 ps at FF, 56.4 mW, 41,714 synthesized
cells. Release 1.0 was not run with ``--release`` again, since its
configuration, RTL and build are unchanged and its whole sign-off passed in
the same ``make signoff``.

Not checked, or checked only in part:

- ``antenna`` is not applicable, since the kit has no antenna rules, and
  ``rebuilt``, ``levels`` and ``faults`` have nothing to judge.
- The DRC deck ran on 47 of the die's 231 windows, and markers in 14 rules
  that stock blocks break too were not judged. LVS traced metal and vias to
  the cells' pins, since the kit has no LVS deck.
- Sign-off's RTL comparison leaves 1,446 of 31,417 points to random cycles.
  The project's equivalence check proves them, taking each register copy to
  power up like its source.
- The reset sweep runs with both clocks running, in zero-delay simulation,
  and the ECO's hold rule holds with slack above 50 ps counted as 50 ps
  (``eco_1.1.rst``). The SRAMs' timing, power and drop figures are
  estimates from typical-only views, and the mutant survivor stays open as
  the README lists.
