Compact layout: release 1.4
===========================

Release 1.4 lays out revision 1.1's RTL afresh at 1.125 GHz on a smaller
outline, 59.144 x 295.720 um (17,490 um2) instead of 64.628 x 323.140 um
(20,884 um2). The outline comes from the 10,384 um2 of standard cells and
SRAMs frozen at RTL freeze, at 65% instead of 54% starting utilization. The
floorplan is the specification's section Compact floorplan. The build is
``build/compact/flow`` (``make compact``), the stage settings are
``flow/settings_compact.tcl`` on top of ``flow/settings.tcl``, and the
layout is signed off with ``signoff/subband_convolver_compact.toml``, which
includes the locked limits of ``signoff/subband_convolver_compact.limits.toml``.

Floorplan decision
------------------

The first picture below is the 1.125 GHz block of 1.0, whose cells fill
54% of the core and leave wide empty areas between the analysis bank, the
forward FFT, the FIR and the inverse FFT. We kept its arrangement, because it
follows the data from north to south, and shrank it. The delay SRAM column
stays flush with the east core edge over the middle of the strip, the tap
SRAM column flush with the west edge below the middle, and the pins are 1.0's
in the same order on every edge, the west and east ones 13.632 um lower
with the middle of the strip. The pieces are all set by the flow's scripts
from settings, so 1.0 to 1.3 build as before.

Before the first layout run the plan was reviewed by working concrete cases
(design review, DR-25 to DR-30). Two findings changed the plan. The middle
band beside the SRAM columns, counted without the SRAM pin channels, has
room for 91% of what lies beside the delay column in 1.3, so part of the FIR
has to move past the column's ends. With the M7 pitch of 10.8 um only one
strap of each net would lie over the delay SRAM column.

The two pictures are at the same scale (3.6 pixels per um, from
``scripts/unit_picture.py --scale 3.6`` on each finished DEF).

.. list-table::
   :widths: 50 50

   * - .. image:: units_1.0.png
          :width: 300
          :alt: cells of the 1.0 layout by unit
     - .. image:: compact_units.png
          :width: 293
          :alt: cells of the compact layout by unit

Runs
----

Every run below is the whole flow from synthesis on 8 threads, and every
one routed without overflow or router violation. The runs differ in their
settings only.

``compact_a``: the plan as first written, five M7 pairs at 10.8 um
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global placement at a target density of 0.74 ended at +24.7 ps of setup
slack on estimated wires. The global route found overflow on 2,487 gcell
edges in its first routes, 3 tracks after its first extra iteration, and
none at the end, with the tightest gcell at 90% of what detailed routing can
fill, between the columns at (33.1, 149.3) um. The router left no violation.
The finished layout had +19.5 ps of setup at SS and +14.7 ps of hold at FF
(the flow's own figures), and its cells filled 69.6% of the core.

The static drop (``signoff run --only power,ir``) was 9.5 mV (1.36%) on VSS
and 8.7 mV (1.24%) on VDD, both at a delay SRAM, within the goal of 1.5%
but with little left:

=========================== ================= ================= =================
worst node                  ``compact_a``     ``compact_b``     1.3, 1.125 GHz
=========================== ================= ================= =================
VDD, delay SRAM             8.7 mV (1.24%)    5.4 mV (0.77%)    5.4 mV
VDD, tap SRAM               7.8 mV (1.11%)    7.7 mV (1.11%)    8.1 mV (1.16%)
VSS, delay SRAM             9.5 mV (1.36%)    5.7 mV (0.81%)    4.9 mV
VSS, tap SRAM               8.0 mV (1.14%)    8.0 mV (1.14%)    7.4 mV (1.06%)
feed points VDD / VSS       70 / 65           84 / 78           90 / 84
=========================== ================= ================= =================

The delay SRAMs draw 7.37 mA each, and with five pairs only the VDD strap at
core x 44.2 um and the VSS strap at 43.4 um lay over their column (core x
38.1 to 54.8 um). Their east edges were 10 um from the nearest strap.

``compact_b``: six M7 pairs at 9.6 um
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``m7_strap_pitch`` 9.6 puts six pairs into the core, two of each net over
the delay column, and 84 VDD and 78 VSS feed points under the chip's M8
grid. The delay SRAMs came down to 5.7 mV at most, and the worst node moved
back to the tap SRAMs at 8.0 mV (1.14%), as in 1.3. Placement and routing
were as in ``compact_a`` (tightest gcell 91%). The whole sign-off failed on
two items:

::

  FAIL  electrical   11 of 13 items passed, 269 s
          fail slew/func/SS: 2 pins over; worst u_fir.operand_q[5][13]$_DFF_P__clone1/SE 0.3265 ns (at most 0.32), ...
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for subband_convolver_compact: run once with --record, and commit it
  figures: ... die_area_um2=17490 ... setup_slack_ns=0.024218 hold_slack_ns=0.014857 ...

The two pins are on the scan enable tree, which case analysis holds
constant in both modes, so no repair saw its slew. On the narrower core its
longest branch passed the limit by 6.5 ps. The project check
``equivalence_final`` gave no answer in its second job: with all 283
register copies folded at once, the checker could not relate the registers
of the routed netlist to those of the folded one, and all 41,083 points were
left undecided (the Tools page has the log lines). The compact layout is the
first whose clone stage
copies the twiddle registers of both FFTs (8 copies). With those 8 left
unfolded the job passed in 9 s, and a third job that folds them passed in
3 s, so ``make equivalence_final`` now folds the copies that
``LATER_COPIES`` names in a job of their own. Both netlist pairs are proved
in the checker's replace mode, so the routed netlist acts as the folded one.
The sign-off's own ``equiv`` check proved the routed netlist equal to the
synthesized one in the same run.

``compact_c``: scan enable repair and scan input hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The settings of the speed grade: ``repair_scan_enable`` lifts the case
analysis for one more repair of the scan enable tree, and
``scan_input_hold`` 25 puts delay cells in front of a chain's first flop
until its hold slack at FF reaches 25 ps on the global routes (``compact_b``
left 14.9 ps at sign-off, above the 10 ps target, but by less than the grade
keeps). Eight of the nine chains got one delay cell.

The whole sign-off, run with ``--record``, ended in SIGNOFF PASS in 20.2
min, and all 12 project checks of ``make compact_target
TARGET=project_checks`` passed on the same build:

::

  PASS  electrical   13 of 13 items passed, 236 s
  PASS  slack        42 of 42 items passed, 246 s
  PASS  ir           2 of 2 items passed, 899 s
  PASS  goals        5 of 5 items passed, 0 s
  figures: ... die_area_um2=17490 core_area_um2=15968 cell_area_um2=7611 ... power_mw=56.505
    period_ns=0.889 setup_slack_ns=0.025599 hold_slack_ns=0.016239 ...
  SIGNOFF PASS subband_convolver_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================== ============== ============== ============== ==============
figure                               ``compact_a``  ``compact_b``  ``compact_c``  1.3, 1.125 GHz
==================================== ============== ============== ============== ==============
die                                  17,490 um2     17,490 um2     17,490 um2     20,884 um2
cells at the end, share of the core  69.6%          69.7%          69.7%          57.8%
global route overflow at the end     0              0              0              0
tightest gcell                       90%            91%            91%            84% (1.0)
setup slack at SS                    +19.5 ps (1)   +24.2 ps       +25.6 ps       +29.7 ps
hold slack at FF                     +14.7 ps (1)   +14.9 ps       +16.2 ps       +13.7 ps
scan input hold at FF                not run        14.9 ps        26.9 ps        18.1 ps
worst drop, block's own              1.36% VSS      1.14% VSS      1.14% VSS      1.16% VDD
whole sign-off                       not run        FAIL (2)       PASS 28        PASS 30
==================================== ============== ============== ============== ==============

(1) the flow's own figures at the finish stage; the others are the sign-off's.
(2) electrical (scan enable slew) and record.

The bands of the finished layout (``scripts/unit_figures.py --bands``):

======== ============== ======== =========== ========= ======= ===========
band     y um           room um2 net of      cells um2 density net density
                                 channels
======== ============== ======== =========== ========= ======= ===========
north    232.8 to 293.5    3,324       3,324     2,194     66%         66%
middle   61.3 to 232.8     5,443       4,425     3,360     62%         76%
south    2.2 to 61.3       3,239       3,239     2,056     64%         64%
======== ============== ======== =========== ========= ======= ===========

The plan's middle band at 84% of its net room did not come about: global
placement moved more of the FIR and of the flow's buffers north and south
than it expected, and the other two bands ended near 65% instead of 49% and
58%. Routing shows no stress from it.

The project checks are those of the speed grade at 1.125 GHz. The
utilization and the floorplan checks hold the layout to the plan (65.0 +-
0.5% at the start, 64.90% measured; below 75% at the end, 69.65%), and
``check_floorplan_final`` compares the pin order of every edge with 1.0's
floorplan (``pin_order``: north 25, south 29, west 39 and east 19 pins, no
edge different). The comparison of the abstract with 1.0's (``pins_match``)
does not apply to another outline and another M7 pitch, so it is not run on
this layout.

1.0 to 1.3 after the change
---------------------------

The floorplan, power grid and global placement stages take their new
settings with defaults that give the old layouts. After the change each
``finish.def`` was built again on 8 threads and compared with the one that
release 1.3 recorded:

========== ==================== ====================
layout     sha256, first 16     recorded in 1.3
========== ==================== ====================
1.0        ``9c6797202cb26e40`` ``9c6797202cb26e40``
1.1        ``282850b016cbd3e9`` ``282850b016cbd3e9``
1.2        ``20df42ad6cd6ce95`` ``20df42ad6cd6ce95``
1.3        ``273d3bf63fbea46e`` ``273d3bf63fbea46e``
1.3, grade ``565b8d691caffe60`` ``565b8d691caffe60``
========== ==================== ====================

The compact layout's ``finish.def`` of run ``compact_c`` is
``d96fd169aa2d15dc``.

Not checked
-----------

The drop is static and rests on the SRAMs' typical-only views and
``power.macro_mw``, as in 1.3. The sign-off's DRC ran on 36 of the die's 180
windows. The router moved no wire here for an ECO, so none of 1.3's rerouted
nets applies. The routed picture is ``compact_routed.png``.
