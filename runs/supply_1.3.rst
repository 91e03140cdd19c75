Supply straps over the tap SRAMs: release 1.3
==============================================

Release 1.3 is a metal-only ECO of two finished layouts: revision 1.1 at
1.125 GHz (``build/eco/flow``) and the 1.25 GHz speed grade of release 1.2
(``build/grade/flow``). It adds supply straps and vias over the three tap
SRAMs (``fakeregfile_64x64``), so that the block's own static drop leaves
the chip at least half of the 3% of each rail. The stage is
``flow/supply.tcl`` with the pitches of ``flow/settings_supply.tcl``, and the
results are signed off with ``signoff/subband_convolver_supply.toml`` and
``signoff/subband_convolver_1g25_supply.toml``.

Cause
-----

The drop maps of the 1.1 and 1.2 sign-off runs (``ir/VDD.voltage.csv``,
``ir/VSS.voltage.csv`` and the wire currents in ``ir/*.current.csv``), read
by ``scripts/drop_map.py``, put the worst node of each rail at a tap SRAM.
Each tap SRAM draws 6.61 mA at 1.125 GHz (4.63 mW in the power analysis)
and 7.29 mA in the grade, a little less than a delay SRAM (7.37 mA), on a
third of the area. Its current reaches its M4 stripes through only two M5
straps of each net, which is what the grid's 5.4 um pitch leaves on an
8.36 um wide SRAM, and through the one M7 strap of each net above it:

================================ ============================ ============================
1.1, run ``eco_1.1_sorted``      VDD                          VSS
================================ ============================ ============================
``u_tap_store.u_word1``          15.5 mV (2.21%)              18.1 mV (2.59%)
``u_tap_store.u_word2``          14.2 mV                      13.9 mV
``u_tap_store.u_word0``          12.3 mV                      13.4 mV
worst delay SRAM                 5.4 mV (``u_bank3``)         4.9 mV (``u_bank0``)
worst cell                       4.0 mV                       5.2 mV (0.74%)
vias under ``u_word1``           V4 36, V5 10, V6 5           V4 34, V5 8, V6 4
current in one via at most       V5 0.98 mA, V6 1.85 mA       V5 1.26 mA, V6 2.20 mA
vias under a delay SRAM          V4 159 to 162, V5 32, V6 16  V4 212 to 216, V5 28, V6 14
================================ ============================ ============================

The grade's maps (run ``grade_a4``) read the same picture at 10% more
current: 17.1 mV on VDD and 20.0 mV (2.86%) on VSS at ``u_word1``, 6.0 mV at
the worst delay SRAM and 5.9 mV at the worst cell.

Before the layout was touched, the candidate grids were compared in the
router's own drop analysis on 1.1's finished database, with the SRAM
currents of the sign-off run. It read the tap SRAMs about a third higher
than sign-off (21.3 mV at ``u_word1`` on VDD), so it served for comparison
only. Making one layer ideal at a time gave back 9.5 mV for M5, 8.4 mV for
M7, 2.9 mV for M6 and 0.5 to 1.6 mV for each of M4, V4, V5 and V6. The M7
straps are the block's supply pins and stay. More M5 straps alone brought
the worst tap SRAM to 14.5 mV (1.08 um pitch) and 12.9 mV (0.54 um); with
M6 straps at half the pitch as well, which give the M5 straps more places
to meet the M7 strap above the SRAM, it fell to 8.6 mV, about the level of
the delay SRAMs. A finer M5 or M6 pitch gained less than 1.5 mV more, so
the ECO takes 1.08 um and 2.7 um.

Fix
---

The stage reads the finished database, finds the tap SRAMs by their master
and the grid's straps and vias over them by query, and adds for each SRAM
and net:

- M5 straps of the grid's width (0.12 um) at 1.08 um, in the grid's phase,
  over the whole height of the SRAM's stripes, each with a V4 via to every
  M4 stripe of its net;
- M6 straps of the grid's width (0.288 um) at 2.7 um, between the grid's
  own, across every M5 strap of the net, each with a V6 via to the M7 strap
  above;
- V5 vias wherever an M5 and an M6 strap of the net cross and one of them
  is new.

That is 36 M5 straps, 34 M6 straps, 666 V4, 368 V5 and 34 V6 vias in all,
the same on both layouts. The shapes are made in sorted order once all are
known. Signal nets with a shape within twice the layer's minimum spacing of
a new shape lose their wires, and the router routes them again from an
incremental global route. Fill and every cell stay in place. On the grade,
the first detailed route call left 16 violations in dense logic north of
the SRAM column, and a second call closed them.

The pictures show the supply grid from M4 to M7 over the tap SRAM column
before (``runs/supply_1.3_straps_before.png``) and after
(``runs/supply_1.3_straps.png``) the ECO, with signal wiring hidden:

.. image:: supply_1.3_straps_before.png
   :width: 120

.. image:: supply_1.3_straps.png
   :width: 120

Results
-------

Runs ``supply_1.3`` and ``supply_1.3_1g25``, both at commit ``6f858ec``.

======================================== =================== =================== =================== ===================
figure                                   1.1                 1.3, 1.125 GHz      1.2 (grade)         1.3, 1.25 GHz
======================================== =================== =================== =================== ===================
drop VDD, worst                          15.5 mV (2.21%)     8.1 mV (1.16%)      17.1 mV (2.44%)     8.9 mV (1.28%)
drop VSS, worst                          18.1 mV (2.59%)     7.4 mV (1.06%)      20.0 mV (2.86%)     8.2 mV (1.17%)
worst node                               ``u_word1``         ``u_word1`` (VDD)   ``u_word1``         ``u_word1`` (VDD)
setup at SS                              +29.7 ps            +29.7 ps            +30.7 ps            +30.7 ps
hold at FF                               +14.0 ps            +13.7 ps            +15.6 ps            +15.6 ps
scan input hold at FF                    18.2 ps             18.1 ps             24.4 ps             24.4 ps
nets in the way of a new shape           none                23                  none                31
nets rerouted (sign-off's count)         550 (the 1.1 ECO)   479                 none                624
cells added, removed, moved, resized     269, 90, 0, 0       0, 0, 0, 0          none                0, 0, 0, 0
power on the workload                    56.4 mW             56.4 mW             63.0 mW             63.0 mW
======================================== =================== =================== =================== ===================

The rerouted nets changed wires and vias on every layer from V1 to M7. At
1.125 GHz, of the 482 nets whose wiring in the DEF differs (sign-off counts
479 rerouted), M2 changed in 430, M3 in 439, M4 in 292, M5 in 148, M6 in
59, M7 in 26 and the V1 cuts in 258; in the grade 625 nets differ (624).
M1 wires, M8 and M9 are untouched. The router moves
neighbours of the nets it reroutes, and some of them are clock nets: 22
clock nets at 1.125 GHz and 15 in the grade took other wires, none of them
buffers or sinks. This shows in the hand-off figures by a few picoseconds:
at 1.125 GHz the mean ``ring_clk`` insertion at SS went from 121.1 to
121.3 ps and the worst frame strobe setup time of the model from -15.7 to
-20.6 ps, with 224.8 ps left of its budget; in the grade the ``ring_clk``
spread at SS went from 8.4 to 12.9 ps. The regenerated figures are
``doc/handoff_figures_1.3.rst`` and ``doc/handoff_figures_1.3_1g25.rst``.

The sign-off reports end::

  PASS  frozen       13 of 13 items passed, 524 s
  PASS  ir           2 of 2 items passed, 938 s
  PASS  goals        10 of 10 items passed, 0 s
  SIGNOFF PASS subband_convolver_supply: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and those of the grade::

  PASS  frozen       13 of 13 items passed, 538 s
  PASS  ir           2 of 2 items passed, 1097 s
  PASS  goals        10 of 10 items passed, 0 s
  SIGNOFF PASS subband_convolver_1g25_supply: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both were run with ``--record``. The figures that the two runs share with
their bases (setup, hold, power, cell area) are those of the bases to the
tenth of a picosecond and of a milliwatt but for hold at 1.125 GHz, which
lost 0.2 ps at FF. The worst nodes after the ECO, from the same drop maps:

================================ ============================ ============================
1.3 at 1.125 GHz                 VDD                          VSS
================================ ============================ ============================
``u_tap_store.u_word1``          8.1 mV (1.16%)               5.7 mV
``u_tap_store.u_word2``          7.6 mV                       7.4 mV (1.06%)
``u_tap_store.u_word0``          7.2 mV                       7.3 mV
worst delay SRAM                 5.4 mV (``u_bank0``)         4.9 mV (``u_bank0``)
worst cell                       4.0 mV                       5.2 mV
vias under ``u_word1``           V4 144, V5 66, V6 10         V4 148, V5 76, V6 11
current in one via at most       V5 0.58 mA, V6 2.26 mA       V5 0.43 mA, V6 1.78 mA
================================ ============================ ============================

In the grade the tap SRAMs read 8.9, 8.3 and 8.0 mV on VDD and 8.2, 8.1
and 6.3 mV on VSS. The one V6 via a net has under each M6 strap of a tap
SRAM still carries up to 2.5 mA. The kit's technology LEF gives no current
limit, so none was checked.

Repeatability
-------------

The grade's ECO was run again at 4 threads with ``SUPPLY_SHUFFLE=7``, which
takes the tap SRAMs (here in the order word2, word1, word0) and the nets in
the way in a random order, in a build folder of its own. ``route.def``
(``ffbba08450c3538d``) and ``finish.def`` (``565b8d691caffe60``) were the
same as the build at 8 threads in sorted order. The 1.125 GHz ECO, run the
same way with ``SUPPLY_SHUFFLE=3`` (order word1, word2, word0), gave the
same ``route.def`` (``eed567080980aa22``) and ``finish.def``
(``273d3bf63fbea46e``) as its build. The fill that the finish
stage puts back is the same as the base's, instance by instance (321,549
components in both), which ``[frozen]`` ``base_layers`` confirms.

Not checked, or checked only in part
------------------------------------

- The drop is static, on the SRAM currents of the sign-off's power analysis,
  whose SRAM part rests on typical-only views and ``power.macro_mw``; it is
  an estimate.
- M1 to M7 cannot be listed as unchanged layers in ``[frozen]``, since the
  rerouted nets get new V1 cuts down to their pins (sign-off counts them on
  M1) and the router moves M7 wires of neighbouring nets. Restricting the
  reroute to M2 to M6 still changed M7 wires in 33 nets and needed four
  router calls, so it was dropped.
- Wires of clock nets moved as described above; the clock tree check and
  the sign-off's timing passed on the new wires, but no separate limit
  holds clock wiring to the base.
