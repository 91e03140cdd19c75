ECO of revision 1.1
===================

Revision 1.1 fixes DR-17 (design review): a core reset during the page swap
handshake could change the answer while the ring side took it, and left the
ring side showing a page that the core had dropped. The fix was reviewed
before its RTL was written (DR-18 to DR-23), and it was laid out as an ECO on
the routed database of release 1.0, which ``make`` still rebuilds from the
frozen RTL and scripts. The ECO also raises the hold slack of the scan
inputs. All figures below are from run ``eco_1.1_sorted``, the build of
commit ``f112994`` and its sign-off run, unless a line names another. That
build differs from the one released as 1.1 (commit ``52c11ca``), as the
section Repeatability explains.

The patch
---------

``eco/rtl.patch`` changes three files of the RTL:

- ``ring_interface.sv``: the ring side sees the core reset through the
  output of a new reset synchronizer on ``rst_n`` in the ``ring_clk``
  domain and through the core's own reset state, each behind a two-flop
  ``sync_cell``. While it sees the reset it drops ``request``, takes no
  answer, clears its view of the active page, sets STATUS bit 15 and
  prepares its own query, which it raises once the core has left reset.
  Swap packets, tap writes and delay writes are refused from the first
  ``ring_clk`` edge of the synchronizer on ``rst_n``. After either reset the
  own query is loaded only once ``request`` is low.
- ``page_control.sv``: the core no longer answers a request that was high
  across its reset, and it arms nothing until its first answer after a
  reset.
- ``subband_convolver.sv``: the new synchronizer and its connections.

``eco/tests.patch`` adds the run ``+test=reset_sweep`` to the testbench, the
answer hold check that ``make reset_sweep`` binds into it, and the 1.1
outcomes of the existing runs. ``make eco_sources`` applies both patches to a
copy under ``build/eco/src``.

The reset sweep
---------------

``make reset_sweep`` starts a core reset, and separately a ring reset, in
every ``clk`` cycle from three ring edges before ``request`` rises to the
cycle in which ``acknowledge`` falls, for a swap and for a query, with every
length from 1 to 40 cycles and at three ``clk`` to ``ring_clk`` phases. Each
case checks the outcome of the specification through the ports, with no
query from the testbench, and a transfer in the first cycle after the reset
ends. The bound-in check requires the answer to be unchanged for a whole
``ring_clk`` period before every edge at which the ring side takes it::

  reset sweep windows in cycles: swap 229 218 218, query 71 72 72
  PASS  reset_sweep: 70400 cases, 77648 answer takes checked
        8 processes, 94 s

On the RTL of 1.0, which ``rtl/`` keeps, the swap's answer part with resets
of 18 cycles fails (``make reset_sweep_1_0``, one of the bad-input cases of
``make check_tests``), with 49 errors, among them::

  core reset of 18 cycles in swap cycle 193 (answer), phase 0: STATUS 8230 at the bound, expected a000
  answer changed from 00101 to 10000 at 4814.380 ns, 1.271 ns before the ring_clk edge at which the ring side took it
  answer changed from 00101 to 10000 at 5155.756 ns, 0.382 ns before the ring_clk edge at which the ring side took it

The second line is DR-17 itself: the core loads its "no active page" answer
(``10000``) while the ring side, still holding the old ``acknowledge`` in its
synchronizer, takes the completed swap's answer (``00101``, page 1).

The ECO
-------

The patched RTL is synthesized with the same script as 1.0. The cones of
the changed registers are found by rounds of equivalence between the 1.0
synthesized netlist, with the cones found so far brought in, and the 1.1
netlist, paired register by register (``flow/eco.mk``)::

  round 1: 0 changed points, 6 registers added, 5 cone gates, 0 pins rewired, 0 old gates swept
  round 2: 27 changed points, 6 registers added, 181 cone gates, 27 pins rewired, 53 old gates swept
  round 3: 28 changed points, 6 registers added, 182 cone gates, 28 pins rewired, 61 old gates swept
  round 4: 32 changed points, 6 registers added, 210 cone gates, 32 pins rewired, 69 old gates swept
  round 5: 36 changed points, 6 registers added, 215 cone gates, 36 pins rewired, 86 old gates swept
  round 5: the 1.0 netlist with the cones is equal to the 1.1 netlist

``flow/eco.tcl`` then works on the finished 1.0 database. It removes the
fill, adds the 215 gates and 6 registers, rewires the 36 pins, and sweeps the
90 gates of the old cones (hold buffers among them) that drive nothing. The
four new ``sync_cell`` flops become scan flops and join chain 8 ahead of the
nearest chain flop that has no register copy. New cells start at the centre
of what they connect to, and detailed placement legalizes them while every
start cell is locked. Only the touched nets lose their wires and are routed
again. The two flops of the new reset synchronizer take the leaf clock net
of the ring side's existing one.

Hold is then mended by delay cells, in rounds of routing and extraction,
against the start layout's slack at every register and macro input, read in
a session of its own (``flow/eco_start.tcl``) on the same SPEF path as the
finish stage. The first flop of each scan chain must gain 12 ps, a pin of a
new register must have 20 ps, and every other pin must keep its slack up to
a ceiling. Three rounds added 48 delay cells (44 of 58 pins short, then 4,
then none): 40 pins got one and 4 got two.

========================== ======
change                     count
========================== ======
cells added                269
  cone gates and registers 221
  hold delay cells         48
cells removed              90
pins rewired               36
flops added to chain 8     4
cells moved or resized     0
nets rerouted (sign-off)   550
========================== ======

The picture ``runs/eco_1.1.png`` shows the added cells on top of the
placement by unit: most lie beside the ring interface and page control on
the west edge, and the scan input delay cells by the first flop of each
chain in the north.

The ECO stage takes about 40 seconds on 8 threads, and the rounds of
equivalence about a minute.

Repeatability
-------------

A ``make signoff`` from a clean clone of ``c98fbf3`` on another machine with
the same tool versions rebuilt 1.0 to the same files, but its ECO added 273
cells (52 delay cells in three rounds) and rerouted 457 nets, and the
hand-off figures of the ``ring_clk`` side moved by 0.1 to 0.9 ps. The first
file that differed was ``eco_edits.tcl``, the ECO's list of edits.

The cause is the equivalence checker's report of a round. How many of the
differing points it names depends on how far it gets within its time, so the
points split differently over the rounds on another machine or under
another load. On this machine, with eight checker threads pinned to one core
(``taskset``), the second round named 26 points instead of 28 and the rounds
took five. The union of the points at the end is the same, since every
round adds the points that still differ until none does. But
``scripts/eco_cones.py`` walked the cones and wrote the edits in the order of
the points, and ``flow/eco.tcl`` created cells and nets in the file's order,
which set the order of placement, routing and the hold rounds. The same 257
edits in another order gave 284 cells, 63 delay cells in six rounds and
another routed DEF.

The cone script now sorts the points, endpoints, added registers and cone
gates, and writes the edits as cells by name, then rewires by cell and pin.
The ECO stage sorts the edits again before applying them and takes the pins
short of hold in sorted order. ``ECO_CONES_THREADS`` sets the checker's
threads in the rounds, and ``ECO_SHUFFLE=SEED`` shuffles the points after
every round and the edits that the layout stage reads. Six runs of the ECO
stage, each varied to expose the cause, gave the same files:

====================================================== ====== =================
run (``make REVISION=1.1 BUILD=build/eco/flow ...``)    rounds edits read as
====================================================== ====== =================
``backend``                                            4      sorted
``ECO_CONES_THREADS=4 ECO_SHUFFLE=7 backend``          5      shuffled
rounds on one core (``taskset -c 2``), then ``backend`` 5      sorted
``ECO_SHUFFLE=11 backend``                             4      shuffled
``make eco`` at the top                                4      sorted
``make eco`` after a comment change in the cone script 5      sorted
====================================================== ====== =================

Each gave ``eco_edits.tcl`` sha256 ``c6236e73e2fa098f``, ``route.def``
``a4486743d17e458a`` and ``finish.def`` ``282850b016cbd3e9``. The layout stage
alone also gave the same two DEFs from the edits in reversed and shuffled line
order, from both edit files of the old order, and at 4 threads. The run
``eco_1.1_sorted`` of this record is the same build once more, in
``build/eco`` (five rounds).

Against the build released as 1.1 (``52c11ca``), the same 221 cells of the
cones and registers are placed in another order, three hold rounds add 48
delay cells instead of 68 in seven, and sign-off counts 550 rerouted nets
instead of 572. The 1.0 layout, the function and the ``[frozen]`` table are
unchanged. Setup and hold slack moved by less than 0.1 ps, the scan input
hold by 0.1 ps, and the hand-off figures of the ``ring_clk`` side by up to
1.3 ps (``doc/handoff_figures_1.1.rst``). The tag ``v1.1`` keeps the release
as it was built, and ``make`` now builds this layout for 1.1.

Sign-off
--------

``signoff/subband_convolver_eco.toml`` includes the locked limits and the
power sources of 1.0, and a ``[frozen]`` table generated from the change
report (``signoff/subband_convolver_eco.frozen.toml``, checked against the
build by ``make eco_frozen``), whose start is the finished 1.0 DEF. It keeps
ports, pins, pin order, outline, placement and the clock tree, and lists the
90 removed cells and the 6 registers added to the clock tree under
``except``. Its own goals bound the added, removed, moved and resized cells
and the rerouted nets. One whole run ended::

  PASS  frozen       7 of 7 items passed
  PASS  goals        10 of 10 items passed
  PASS  record       18 of 18 items passed
  figures: ... power_mw=56.402 period_ns=0.889 setup_slack_ns=0.029674 hold_slack_ns=0.013973 ...
  SIGNOFF PASS subband_convolver_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compares the main figures with ``runs/signoff.csv``, which
the run of ``39ff9c0`` wrote, and found them within 2%.

=================================== ============================ ============================
figure                              1.0 (``50eac21``)            1.1
=================================== ============================ ============================
setup, func at SS (ps)              +29.7                        +29.7
setup path                          ``u_fir.imag_tap_q[6][0]``   the same
                                    to ``u_fir.ad[6][22]``
hold, FF (ps)                       +2.7                         +14.0
hold path                           ``scan_in[0]`` to the head   ``u_fir.ad[6][2]`` to
                                    of chain 0                   ``u_fir.real_tap_q[6][8]``
                                                                 (scan), 14.0 ps in 1.0 too
hold on the scan inputs, FF (ps)    +2.7                         +18.2
setup, shift at SS (ns)             +4.99                        +5.05
shift path                          ``ring_in_data[12]`` to      ``ring_in_data[12]`` to
                                    ``ring_out_data[11]``        ``ring_out_data[1]``
synthesized cells                   41,988                       41,714
cell area (um2)                     7,566                        7,580
wire length (mm)                    224                          225
static IR drop (%)                  2.59                         2.59
power on the workload (mW)          56.4                         56.4
scan chain stages                   10,056                       10,060
=================================== ============================ ============================

The power is unchanged to the last digit shown because the new logic sits
in the ring domain and the handshake, which the workload hardly switches.

Hold against 1.0
----------------

``make hold_compare`` (a project check of 1.1) reads the endpoint slack of
both sign-off runs in every mode and corner. The scan inputs gained 15.5 ps
at FF (worst 18.2 ps, ``scan_in[0]``). No other endpoint ended more than
1 ps worse than in 1.0, counting slack above 50 ps as 50 ps: 308 of the
124,776 endpoint checks lost more than 1 ps but kept over 50 ps (102 in the
build of ``52c11ca``), among them a path inside the FIR from 200.6 to
188.4 ps at SS in both builds.

That path runs from ``u_fir.g_line[1].shift[62][7]`` through the inverters
``rebuffer3285`` and ``rebuffer3286`` to ``u_fir.operand_i[4][7]``. Its cells,
their places and the routes of its nets are the same in both builds. What
changed is a neighbour of ``net3283``, the net between the two inverters,
which runs 57 um south on M7. In 1.0, ``net1072``, a buffered branch of the
core's synchronized reset, ran on the next M7 track beside it for 30.7 um.
The ECO swept two gates of the old cones that ``net1072`` drove (``_78158_``
and ``_78166_``), so the net was routed again, and its M7 runs now lie 0.8 um
or more to the east. Extraction lost the 3.70 fF of coupling between the two
nets and found 1.04 fF more to ``net2968``, three tracks away, and 0.62 fF
more to ground. Sign-off counts coupling as load, so ``rebuffer3285`` drives
2.04 fF less, both inverters switch faster, and the data arrive 12.15 ps
earlier. The clock arrivals and the hold time moved by less than 0.1 ps. The
other endpoints that lost more than 1 ps were not traced.

=============================== ========== ==========
path at SS, func                1.0        1.1
=============================== ========== ==========
``net3283`` load (fF)           12.10      10.06
  coupling to ``net1072`` (fF)  3.70       0
``rebuffer3285`` A to Y (ps)    44.77      40.20
``net3283`` wire (ps)           9.75       7.53
slew at ``rebuffer3286`` (ps)   102.62     85.18
``rebuffer3286`` A to Y (ps)    70.08      64.69
data arrival (ps)               422.90     410.75
library hold time (ps)          2.41       2.36
hold slack (ps)                 200.59     188.44
=============================== ========== ==========

The figures are from ``scripts/hold_path_arcs.tcl``, which reads the kit's SS
Liberty, a sign-off run's netlist and SS parasitics and
``constraints/func.sdc`` into OpenSTA, propagates the clocks and reports the
path to the endpoint with ``report_checks -path_delay min``. It gives the
slack of sign-off in both builds to 0.01 ps. The trace was made on the build
of ``52c11ca``. For 1.1 (1.0 reads
``build/signoff/subband_convolver``)::

  HOLD_NETLIST=build/signoff/subband_convolver_eco/layout/final.v HOLD_SPEF=build/signoff/subband_convolver_eco/parasitics/SS.spef HOLD_ENDPOINT='u_fir.operand_i\[4\]\[7\]$_DFF_P_/D' sta -no_splash -exit scripts/hold_path_arcs.tcl

The check counts slack above 50 ps as 50 ps because a hold path with more
than ten times the few picoseconds that flat chip timing takes is not at
risk. Without that ceiling the check would fail on those 308. The ten worst
hold paths after the ECO, one for each endpoint over modes and corners::

  14.0 ps  func  FF  u_fir.real_tap_q[6][8]$_DFF_P_/SI  from u_fir.ad[6][2]$_DFF_P_/QN
  14.1 ps  func  FF  u_fir.imag_tap_q[6][0]$_DFF_P_/SI  from u_fir.real_tap_i[6][7]$_DFF_P_/QN
  15.0 ps  func  FF  u_fir.imag_tap_i[6][5]$_DFF_P_/SI  from u_fir.operand_i[6][4]$_DFF_P__clone1/QN
  15.4 ps  func  FF  u_page_control.strobe$_DFF_P_/D  from frame_strobe
  16.1 ps  func  FF  u_delay_line.pairing[9]$_DFF_P_/SI  from u_delay_line.bank_address[0][5]$_DFF_P_/QN
  16.4 ps  func  FF  u_sample_input.x_q[0]$_SDFF_PP0_/D  from in_q[0]
  16.5 ps  func  FF  u_fir.bc[6][5]$_DFF_P_/SI  from u_fir.imag_tap_i[6][7]$_DFF_P_/QN
  16.6 ps  func  FF  u_sample_input.x_q[1]$_SDFF_PP0_/D  from in_q[1]
  16.7 ps  func  FF  u_delay_line.u_bank0.u_macro/addr_in[4]  from u_delay_line.bank_address[0][4]$_DFF_P_/QN
  16.9 ps  func  FF  u_fir.ad[6][5]$_DFF_P_/SI  from u_fir.operand_i[6][2]$_DFF_P__clone1/QN

All ten are paths that the ECO did not touch. Nine have the slack that they
had in 1.0, and the frame strobe's gained 1.0 ps (14.4 ps in 1.0).

The first attempts showed why the hold rounds work as they do. Comparing
the slack of a live session, after extraction, with the start layout's SPEF
flagged 14,105 pins, because the two paths give slightly different
parasitics, and the rounds would have added 15,795 delay cells. Reading the
start slack from a SPEF and the ECO's through a SPEF as well, as the finish
stage does, left 40 to 70 pins to mend. The flow's timer reads up to 6 ps
more hold slack than sign-off's on the same paths, so the flow holds pins
to a ceiling of 60 ps, which gives 50 ps at sign-off. In the build of
``52c11ca``, padding one write data pin of the tap register files sped up
its siblings on the same source net, which took seven rounds to settle.

Project checks of 1.1
---------------------

``make project_checks`` on the 1.1 build runs the nine checks of 1.0 and
three of the ECO's: the ``[frozen]`` table against the change report, the
hold comparison and the whole reset sweep. Among them, the scan shift
simulation shifted all nine chains end to end (chain 8 now 133 stages), the
reset check saw no unknown output after reset, the latency on the routed
netlist is 95 and 2,127 cycles as before, and ``make equivalence_final``
proved the routed 1.1 netlist equal to the patched RTL (835 of 835 points
against the RTL, 41,099 of 41,099 between the folded and the routed
netlist, 0 undecided). The run and its times are in ``runs/release_1.1.rst``.

Not checked, or open
--------------------

- The reset sweep runs with ``clk`` running. No run stops ``clk`` around a
  core reset (DR-20), and zero-delay simulation cannot show the split
  ``ring_clk`` edge that the synchronous copies of the core reset guard
  against (DR-19). Two of the hand mutants of the fix survive for these
  reasons: dropping the core's reset state from the ring side's view, and
  loading the own query while ``request`` is high.
- The split of the changed points over the equivalence rounds still
  depends on the machine. Only the union counts now, but a machine slow
  enough to need more than eight rounds would stop the ECO with an error.
- The hold rule is met with the 50 ps ceiling described above.
