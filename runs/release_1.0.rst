Release 1.0
===========

Release 1.0 is commit ``b9ffa41``, tagged ``v1.0``. It was built in a clean
clone of that commit with ``build/`` empty, on 8 threads.

``make signoff`` rebuilt the block from the RTL to the GDS and every hand-off
view (LEF, Liberty at SS and FF, routed netlist, SPEF, SDC), ran the whole
sign-off and then the project's checks. It took 31.8 minutes and ended::

  PASS  record       18 of 18 items passed
  figures: ... power_mw=56.402 period_ns=0.889 setup_slack_ns=0.029727 hold_slack_ns=0.002656 ...
  SIGNOFF PASS subband_convolver: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  0 of 9 project checks failed
  sign-off exit 0, project checks exit 0

=========================== ======= ========================================================
project check               time    result
=========================== ======= ========================================================
``check_utilization``       6 s     PASS, 54.08% at the start, die 5:1
``check_floorplan_final``   23 s    PASS, 10,056 of 10,056 scan flops on nine chains
``check_clock_tree``        100 s   PASS, clk insertion 187 to 204 ps at SS, 9.0 ps at most
                                    from the mean
``check_fanout``            7 s     PASS, worst 32 loads, 0 flops over 32
``scan_shift``              11 s    PASS, all nine chains shifted end to end
``reset_x_check``           7 s     PASS, 0 unknown or wrong outputs after reset
``latency_netlist``         7 s     PASS, 95 and 2,127 cycles at D = 0 and 127
``handoff_figures``         92 s    PASS, the integration notes' figures equal the build's
``equivalence_final``       43 s    PASS, 41,910 points proven, 0 failed, 0 undecided
=========================== ======= ========================================================

Then ``signoff run signoff/subband_convolver.toml --release`` ran on that
build in 20 minutes and ended::

  PASS  rtl          7 of 7 items passed
  PASS  goals        5 of 5 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS subband_convolver: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives the verdict PASS with the release flag set and no check
left unrun. Every figure equalled that of the recorded run of ``50eac21``
(``signoff_closure.rst``): setup +29.7 ps at SS, hold +2.7 ps at FF, 56.4 mW,
48,790 placed cells.

Nothing failed. Not checked, or checked only in part:

- ``antenna`` is not applicable, since the kit has no antenna rules, and
  ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge.
- The DRC deck ran on 47 of the die's 231 windows, and 20,898 markers in 14
  rules that stock blocks break too were not judged. LVS traced metal and
  vias to the cells' pins, since the kit has no LVS deck.
- Sign-off's RTL comparison leaves 1,442 of 31,399 points to random cycles.
  The project's equivalence check proves them, taking each register copy to
  power up like its source.
- The SRAMs' timing, power and drop figures are estimates from typical-only
  views, and the mutant survivor and DR-17 stay open as the README lists.
