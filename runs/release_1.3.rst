Release 1.3
===========

Release 1.3 is commit ``5c181e0``, tagged ``v1.3``: the supply ECO of the
run record Supply straps over the tap SRAMs: release 1.3, in two layouts,
on revision 1.1 at 1.125 GHz and on the 1.25 GHz speed grade. It was built
in a clean clone of that commit with ``build/`` empty, on 8 threads, on a
newly set-up machine of the same kind. Releases 1.0, 1.1 and 1.2 are built
and signed off by the same command.

``make signoff`` built 1.0 from the RTL, then two chains side by side: the
ECO of 1.1 on the finished 1.0 database and the supply ECO on 1.1's, and the
grade from 1.1's RTL and the supply ECO on it. All builds took 11 minutes.
It then ran the five whole sign-offs one at a time, each layout's project
checks beside the next sign-off, and compared the integration notes' drop
and power tables with the sign-off runs. It took 129 minutes and ended::

  1.0: SIGNOFF PASS subband_convolver: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  1.1: SIGNOFF PASS subband_convolver_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  1.2: SIGNOFF PASS subband_convolver_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  1.3: figures: ... power_mw=56.402 period_ns=0.889 setup_slack_ns=0.029658 hold_slack_ns=0.013744 ...
  1.3: SIGNOFF PASS subband_convolver_supply: 30 passed; not applicable: antenna, rebuilt, levels, faults
  1.3-1g25: figures: ... power_mw=62.955 period_ns=0.8 setup_slack_ns=0.030697 hold_slack_ns=0.015573 ...
  1.3-1g25: SIGNOFF PASS subband_convolver_1g25_supply: 30 passed; not applicable: antenna, rebuilt, levels, faults
  release figures: doc/release_figures.rst equals the sign-off runs
  1.0: 0 of 9 project checks failed
  revision 1.0: sign-off exit 0, project checks exit 0
  1.1: 0 of 12 project checks failed
  revision 1.1: sign-off exit 0, project checks exit 0
  1.2: 0 of 13 project checks failed
  revision 1.2: sign-off exit 0, project checks exit 0
  1.3: 0 of 13 project checks failed
  revision 1.3: sign-off exit 0, project checks exit 0
  1.3-1g25: 0 of 13 project checks failed
  revision 1.3-1g25: sign-off exit 0, project checks exit 0
  make signoff: 129 min, every release signed off

The ``record`` check passed in every run that has a record (18 of 18 items
in each of 1.1, 1.3 and 1.3 at 1.25 GHz). The sign-offs of the two 1.3
layouts took 20.0 and 24.9 minutes; their ``frozen`` (13 of 13), ``ir``
(2 of 2) and ``goals`` (10 of 10) checks passed. The drop table that the
command compared is that of the recorded runs: 1.16% (VDD) and 1.06% (VSS)
at 1.125 GHz, 1.28% and 1.17% at 1.25 GHz.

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
=================== ======================================== ====================

So 1.0, 1.1 and 1.2 build as before the supply ECO was added, and the two
1.3 layouts are those of runs ``supply_1.3`` and ``supply_1.3_1g25``.

=========================== ======= ======================================= =======================================
project check of 1.3        seconds 1.125 GHz                               1.25 GHz
=========================== ======= ======================================= =======================================
``check_utilization``       5, 6    PASS, 57.77% at the end                 PASS, 57.54% at the end
``check_floorplan_final``   23, 22  PASS, 10,060 of 10,060 scan flops on    PASS, 10,069 of 10,069 scan flops on
                                    nine chains                             nine chains
``check_clock_tree``        131,    PASS, 9.0 ps (clk) and 14.2 ps          PASS, 9.2 ps (clk) and 8.4 ps
                            103     (ring_clk) at most from the mean at SS  (ring_clk) at most from the mean at SS
``check_fanout``            9, 5    PASS, worst 32 loads, 0 flops over 32   PASS, worst 32 loads, 0 flops over 32
``scan_shift``              17, 11  PASS, all nine chains shifted end to    PASS, all nine chains shifted end to
                                    end                                     end
``reset_x_check``           6, 4    PASS, 0 unknown or wrong outputs after  PASS, 0 unknown or wrong outputs after
                                    reset                                   reset
``latency_netlist``         13, 6   PASS on the routed netlist              PASS on the routed netlist
``handoff_figures``         135,    PASS, the integration notes' 1.3        PASS, the integration notes' 1.3
                            122     figures equal the build's               figures equal the build's
``equivalence_final``       57, 55  PASS, 41,934 points proven against      PASS, 41,970 points proven against
                                    revision 1.1's RTL, 0 failed, 0         revision 1.1's RTL, 0 failed, 0
                                    undecided                               undecided
``vt_share_final``          4, 4    PASS, 0.0% SLVT of 48,969 cells         PASS, 12.8% SLVT of 48,694 cells
``pins_match``              4, 4    PASS, outline, 112 pins in order and    PASS, outline, 112 pins in order and
                                    shape and the M7 straps of 1.0's        shape and the M7 straps of 1.0's
                                    abstract                                abstract
``scan_input_hold``         3, 3    PASS, 18.1 ps at FF, nine scan inputs   PASS, 24.4 ps at FF, nine scan inputs
``reset_sweep``             153,    PASS, 70,400 cases, 77,648 answer       PASS, 75,920 cases, 83,648 answer
                            140     takes checked                           takes checked
=========================== ======= ======================================= =======================================

Then ``signoff run signoff/subband_convolver_supply.toml --release`` ran on
that build in 27.0 minutes, with CI running beside it, and ended::

  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  frozen       13 of 13 items passed
  PASS  ir           2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  PASS  goals        10 of 10 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS subband_convolver_supply: 30 passed; not applicable: antenna, rebuilt, levels, faults

and then ``signoff run signoff/subband_convolver_1g25_supply.toml --release``
in 24.8 minutes::

  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  frozen       13 of 13 items passed
  PASS  ir           2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  PASS  goals        10 of 10 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS subband_convolver_1g25_supply: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each report gives the verdict PASS with the release flag set and no check
left unrun. Their figures are those of the recorded runs: at 1.125 GHz a
drop of 8.1 mV (1.16%) on the worse rail, 479 nets rerouted, setup +29.7 ps
and hold +13.7 ps; at 1.25 GHz 8.9 mV (1.28%), 624 nets, +30.7 ps and
+15.6 ps. Releases 1.0, 1.1 and 1.2 were not run with ``--release`` again:
their whole sign-offs passed in the same ``make signoff``, and each build is
the same file as its release.

CI of the same commit (``bash .ci/run`` in a clean clone with an empty
HOME), run beside the first release run, passed 25 steps,
0 failed, in 22.7 minutes.

Not checked, or checked only in part:

- ``antenna`` is not applicable, since the kit has no antenna rules, and
  ``rebuilt``, ``levels`` and ``faults`` have nothing to judge in a
  metal-only ECO.
- The DRC deck ran on 47 of the die's 231 windows, and markers in 14 rules
  that stock blocks break too were not judged. LVS traced metal and vias to
  the cells' pins, since the kit has no LVS deck.
- The drop is static, from the SRAM currents of the power analysis, whose
  SRAM part rests on typical-only views; the kit gives no current limits, so
  the V6 vias under the tap SRAMs (up to 2.5 mA) were not judged.
- The router moved wires of 479 nets (624 in the grade), of which 23 (31)
  were in the way of a new shape and 22 (15) are clock nets; ``[frozen]``
  holds only the layers above M7 unchanged.
- The reset sweep runs with both clocks running, in zero-delay simulation,
  and the netlist simulations map LVT and SLVT cells onto RVT models.
