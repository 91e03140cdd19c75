Integration notes
=================

The emulator die carries sixteen copies of the subband convolver, one for
each link, side by side in the slice column. Every copy spans the column's
height. Its north edge meets the receive path and its south edge the
combiner, which is why the block is a strip five times as high as it is
wide. The block is one flat level with no partition of its own, and every
copy is the same macro with the same views.

Figures that come from the layout (pin positions, clock insertion, port
timing of the models and scan chain lengths) are generated from the build
and collected under Figures of the build at the end. The text below refers
to those tables by name.

Revisions
---------

Three revisions of the block, a speed grade of the second, release 1.3,
which adds supply straps to both 1.1 and the grade, release 1.4, a compact
layout of the second, release 1.5, which is revision 1.5 on the compact
layout, and release 2.0, revision 2.0 with eight tap pages on the compact
layout, are handed over.
Revision 1.0 is the first release. Revision 1.1 is an ECO on its routed
layout that changes what a core reset does to the page swap handshake
(design review, DR-17) and adds hold margin on the scan inputs. For the
chip, 1.1 differs from 1.0 in two ways only:

- A core reset may have any length and may start at any time, also while
  ``clk`` is stopped, and each copy comes to report it in STATUS without a
  firmware query (Resets below). Revision 1.0 needs a core reset of at
  least three ``ring_clk`` cycles and a query after it. After a core reset
  of 1.1, firmware writes the taps and delays of the pages it will use
  again, unless no write can have met the reset.
- The scan inputs have more hold margin, so that flat chip timing, which
  takes a few picoseconds of hold from a block, leaves them positive (Scan
  below).

The outline, the pins and their order, the power grid, the latency and the
port budgets are the same in both revisions, so a chip floorplan made for
one takes the other.

Revision 1.1 is now built with the ECO's edits in sorted order, as run
``eco_1.1_sorted`` (commit ``f112994``). The cone rounds of the ECO name the
changed points in an order that depends on the machine, and the edits had
followed that order, so a ``make signoff`` on another machine had given 1.1
another ECO (run record ECO of revision 1.1, Repeatability). The sorted
build is the 1.1 that release 1.2 signed off and that the 1.125 GHz layout
of 1.3 starts from. Its layout differs from the one released as ``v1.1``
(commit ``52c11ca``) in the placement order of the same 221 cone cells and
in the hold delay cells. The ECO adds 269 cells (48 delay cells instead of
68), removes 90, moves or resizes none and reroutes 550 nets. Its whole
sign-off ended in SIGNOFF PASS with 30 passed, setup and hold within 0.1 ps
of the release and 18.2 ps of hold on the scan inputs at FF, and the
hand-off figures of ``ring_clk`` moved by 1.3 ps at most. The function, the
1.0 layout and the ``[frozen]`` table are unchanged.

Release 1.2 is a speed grade of revision 1.1: the same RTL and function,
laid out afresh for ``clk`` at 1.25 GHz (800 ps). Its abstract has the
outline, the pins, their order and shapes, and the M7 supply straps of 1.0
(the project check ``pins_match`` compares the abstracts), so it takes the
same slot of the column and meets the chip's M8 grid at the same crossings.
The chip must do three things differently for a column of grade 1.2 copies:

- Run ``clk`` at 800 ps. The port budgets keep their absolute values (Port
  timing), since the chip's wires to the receive path, the combiner and the
  timing block do not shorten with the clock. The scan budgets are 40% of
  the period and so shrink to 320 ps in the functional mode.
- Balance its ``clk`` tree against the grade's own insertion, which is
  about 25 ps shorter than 1.1's at SS because the grade's tree is built
  from SLVT buffers (table Clock insertion of release 1.2).
- Plan for the grade's higher power and drop (Power).

Everything else, the ring, the resets and their firmware rules, scan and the
latency in cycles, is that of revision 1.1. 12.8% of the grade's routed
cells are SLVT (6,242 of 48,694), 24% are LVT and the rest RVT.

Release 1.3 comes in two layouts, a metal-only ECO of revision 1.1 at
1.125 GHz and one of the 1.25 GHz grade. Before it, the block's own drop sat
almost entirely at the three tap SRAMs (``fakeregfile_64x64``) and left the
chip little of a rail's budget (Power). Release 1.3 adds supply straps over
these SRAMs, on M5 at a pitch of 1.08 um and on M6 at 2.7 um for each net,
with their cuts. The cells, the netlist, the clock trees, the pins and their
order, the outline, the M7 straps, the function of the timing views and the
latency are those of the layout that each ECO starts from. Only the supply
straps and vias over the tap SRAMs (straps on M5 and M6, vias from M4 to M7)
and the wires of the nets that the router moved for them, on M2 to M7,
differ. Some of those are clock nets, so the clock insertion and the port
timing of the views moved by a few picoseconds (Figures of the build). A
chip floorplan for 1.1 or 1.2 therefore takes the matching 1.3 layout as it
is.

Release 1.4 is the compact layout: revision 1.1's RTL, function, clocks,
port budgets and latency at 1.125 GHz, laid out afresh on a die of
59.144 x 295.720 um (17,490 um2) instead of 64.628 x 323.140 um
(specification, Compact floorplan). Its pins are those of 1.0 in the same
order on every edge, but the west and east pins sit 13.632 um lower, with
the middle of the strip, and its M7 straps have a pitch of 9.6 um instead of
10.8 um. The straps over the tap SRAMs of 1.3 are part of its grid. A chip
that takes it needs a floorplan of its own (A column of compact copies
below). Everything else, the ring, the resets and their firmware rules, scan
and the latency in cycles, is that of revision 1.1.

Release 1.5 is revision 1.5 on the compact floorplan of 1.4. Revision 1.5 is
revision 1.1 with a clock gate in front of every SRAM clock pin, so that an
SRAM sees a clock edge only when it reads or writes (specification,
Low-power revision). Nothing changes for the chip at the pins or the
outline: the abstract has 1.4's outline, pins, pin shapes and M7 straps (the
project check ``pins_match`` compares them with 1.4's abstract), and the
drop analysis uses 1.4's feed points. The function, the port budgets, the
latency in cycles, the ring, the resets and scan are those of 1.1. A chip
floorplan for 1.4 therefore takes 1.5 unchanged. Two things differ for the
chip:

- The clock trees of 1.5 have 1.4's mean insertion within 1 ps (183.9
  against 184.9 ps for ``clk`` at SS), but the port timing of its views
  differs from 1.4's by up to 50 ps within the same budgets (tables Inputs
  and Outputs of both builds). A chip closed against 1.4's views must check
  its ports again with 1.5's.
- Each copy draws 36.7 mW on the workload against 56.5 mW, but the saving
  is smaller while samples stream, and the SRAM clocks of all copies start on
  the same strobe (Power).

Release 2.0 is revision 2.0 on the compact floorplan of 1.4. Revision 2.0
is revision 1.5 with eight tap pages instead of four, in three 128-word tap
SRAMs (specification, Eight-page revision). Nothing changes for the chip at
the pins or the outline: ``pins_match`` compares its abstract with 1.4's
(outline, pins shape for shape, M7 straps), the drop analysis uses 1.4's
feed points, and the clocks, port budgets, latency in cycles, resets and
scan are those of 1.5. A chip floorplan for 1.4 or 1.5 takes 2.0 unchanged.
For the chip two things differ from 1.5:

- The port timing of its views differs from 1.5's within the same budgets
  (tables Inputs and Outputs of both builds). The largest change is the
  frame strobe at SS, whose setup at the pin is 76 ps shorter and whose
  hold 65 ps longer, so its margins within the budget move from +166.6 and
  +151.9 ps to +238.8 and +90.9 ps. A chip closed against 1.5's views must
  check its ports again with 2.0's.
- Its power is judged while samples stream, where it draws 1.2 mW more
  than 1.5 in the same window (Power).

For firmware, revision 2.0 changes these (interface, Revision 2.0):

- Page bit 2 travels in bits that revision 1.1 ignores: argument bit 0 of a
  tap write and argument bit 2 of a swap. DELAY 4 to 7 are at 0x08 to 0x0B,
  the new PAGES register at 0x03 holds the whole page view, and CONFIG bits
  7:4 give the page count (8, and 0 on revision 1.1, which has four).
- Firmware for 1.1 that writes zero to every ignored bit runs unchanged on
  pages 0 to 3. Firmware that sets them names pages 4 to 7. Revision 1.1's
  own testbench sets the swap's ignored bits at random, and its runs fail on
  2.0 for that reason and for CONFIG (``make eight_pages_compatibility``
  lists each run with its reason).
- STATUS keeps its layout with the low bits of each page field. Firmware
  takes the page view from PAGES, and where it needs STATUS in the same view
  it reads PAGES, STATUS and PAGES and compares them as the interface says.
  Step 5 of the swap sequence waits for ``active_valid`` as well.
- After a core reset, firmware reloads the page of the last tap write, and
  after scan every page.

The figures of every build are at the end.

Outline and pins
----------------

The die is 64.628 x 323.140 um, and the core inside it 60.264 x 318.6 um
(specification, Floorplan). The outline is fixed, so it does not change
with a new layout of the same footprint. The compact layout of release 1.4
has a die of 59.144 x 295.720 um and a core of 54.810 x 291.330 um
(specification, Compact floorplan), with the same pins in the same order on
every edge and its west and east pins 13.632 um lower.

The floorplan puts the pins by interface:

- The sample input is on the north edge and the sample output on the south
  edge, both on M5.
- Clocks, resets, the frame strobe and the ring are on the west edge, on
  M4, in a 40 um window that starts 4 um above mid-height with ``clk``
  nearest the middle. The window lies north of the tap SRAM column, whose
  obstruction covers M1 to M4 along the west edge below mid-height.
- The scan ports are on the east edge, on M4. ``scan_en`` and ``scan_in``
  are north of the delay SRAM column and ``scan_out`` south of it.

The exact positions are in the table Pins of the abstract. The ports
themselves are described in the interface specification (Ports).

Placement in the column
-----------------------

Copies are numbered 0 to 15 from west to east. All of them sit at the same
height, so their north and south edges form the column's edges.

Orientation
~~~~~~~~~~~

Only R0 and MY keep the sample input facing the receive path. We place
every copy in R0, and we advise against mirrored pairs (R0 and MY in turn)
for three reasons:

1. In R0 every copy shows the receive path and the combiner the same pin
   pattern, at the same offset from its west edge and in the same bit order.
   A mirrored copy reverses the order of its 25 input and 29 output pins
   along the edge, so the receive path and the combiner would need mirrored
   connections on every second link.
2. In R0 each channel holds the west pins of one copy and the scan pins of
   its west neighbour. These lie at different heights (west pins just
   above mid-height, scan pins above and below the delay SRAM column), so
   each stretch of channel serves one group of pins. Mirrored pairs would
   bring the west pins of two copies, 78 pins, into the same stretch of one
   channel and leave the next channel with scan pins only.
3. In R0 the tap register files of one copy face the delay SRAMs of its
   neighbour across every channel. Mirrored pairs would put the delay SRAM
   columns of two copies back to back, eight ``fakeram_256x64`` macros
   drawing from the same stretch of the chip's straps.

The cost is in the ring. Both ring ports of a copy are on its west edge, so
in R0 every hop from one copy's ``ring_out`` to the next one's ``ring_in``
crosses one copy. Mirrored pairs would keep 7 of the 15 hops inside a
channel but make the other 8 cross two copies. A hop of one pitch is short
against the ring's 10 ns cycle (Ring below), so the equal hops cost
nothing.

Channels and column width
~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract obstructs M1 to M7 over the whole block, and M8 and M9 carry
the chip's grid. The chip therefore reaches the pins from the channels
between copies, and its wires cross a copy only on M8 (east to west)
between two straps of the grid, or on M9 (north to south) between its
straps. A channel needs room for:

- the via stacks from the pins on M4 up to M8. We allow one M7 track
  (0.064 um) for each of the 39 west pins, 2.5 um in all. The 19 scan pins
  of the neighbour lie at other heights and need no extra width.
- a strip of the chip's cells two ``BUFx4`` wide (0.8 um): the leaf drivers
  of ``clk``, ``ring_clk`` and the strobe, and the drivers and buffers of
  the ring and scan pins (Port timing below).
- 0.3 um of clearance along each block edge.

That is 3.9 um. We round the channel up to 4.492 um, so that the slice pitch
is 69.120 um, 40 times 1.728 um. 1.728 um is the least common
multiple of the site width (0.054 um) and the pitches of the vertical
routing layers M1 and M3 (0.036 um), M5 (0.048 um) and M7 (0.064 um), so
every copy lands on the chip's sites and tracks exactly like copy 0. With a
channel on the west side of every copy and one east of copy 15, the column
is

``16 x 64.628 + 17 x 4.492 = 1,110.412 um``

wide and 323.140 um high. The column's south edge must sit on the chip's
row and horizontal track grid, which serves all sixteen copies at once
because they share it.

A column of compact copies
~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact copies of release 1.4 go into the column in the same way, every
copy in R0 for the same three reasons, and each channel needs the same
3.9 um. The slice pitch is again rounded up to a multiple of 1.728 um, so
that every copy lands on the chip's sites and tracks like copy 0:

``59.144 + 4.792 = 63.936 um = 37 x 1.728 um``

The channel is 4.792 um, and the column is

``16 x 59.144 + 17 x 4.792 = 1,027.768 um``

wide and 295.720 um high, 303,932 um2 against 358,819 um2 for a column of
1.3 copies (1,110.412 x 323.140 um), 15.3% less. The west pins of each copy
lie at 151.9 to 161.3 um and its scan pins at 54.9 to 55.9 um and 235.9 to
275.8 um above the column's south edge, so each stretch of a channel again
serves one group of pins. The chip's M8 straps keep their pitch and their
phase to the column's south edge. They meet each copy's six VDD and six VSS
M7 straps (at 3.96 to 51.96 um and 3.16 to 51.16 um from its west edge, on a
9.6 um pitch) at 84 VDD and 78 VSS points, which
``signoff/subband_convolver_compact.power.toml`` lists and ``make
compact_target TARGET=power_sources`` checks against the finished layout.

Clocks, strobe and sample buses
-------------------------------

``clk`` and ``ring_clk`` are asynchronous to each other. Each copy has its
own tree for each clock, and the chip's trees end at the sixteen ``clk``
and sixteen ``ring_clk`` pins. In R0 these pins are at the same height,
one pitch apart, so the chip can build each tree as a balanced binary tree
along the column (four levels for sixteen leaves) with the same leaf driver
and stub in the channel of every copy.

Every budget of the block counts from the mean clock arrival at its own
registers, not from its clock pin. The table Clock insertion gives that
arrival (insertion delay from the pin) at SS and FF, together with the
models' clock tree path, which the chip's tree builder and timer read from
the Liberty views. The chip's tree must therefore balance each copy's
registers, that is the pin plus the insertion delay, against the chip's own
registers that talk to the copies:

- the timing block's strobe register,
- the receive path's output registers (sample input),
- the combiner's input registers (sample output),
- the register ring's master, which drives copy 0 and reads copy 15.

Any skew that remains, between copies or against those registers, counts
against the port budgets of the specification. The insertion differs by
corner, so the balance must hold at SS and at FF. A balance built from
cells follows the block's tree across corners much better than one built
from wire.

The frame strobe must reach all sixteen copies in the same ``clk`` cycle.
At SS it must arrive within its budget after the register edge (Port
timing), and at FF not before that edge (a minimum input delay of 0). A copy that took the
strobe one cycle late would set its block phase one cycle off from the
others, and every later strobe on that copy would be off its grid and
ignored. We suggest a tree of the same shape as the clock's, from one
register in the timing block to a ``BUFx4`` next to each strobe pin. If the
way across the die does not fit in the budget, the chip can add a register
stage near the column for all copies at once, with the strobe issued one
cycle earlier.

The sample buses behave alike. A sample that enters all copies in the same
cycle leaves them all in the same cycle, since the latency is the same on
every copy (Latency below). The chip's paths from the receive path and to
the combiner must keep that, so a pipeline stage that one link needs goes
into all sixteen.

Port timing
-----------

The block is signed off with every input driven by a ``BUFx4_ASAP7_75t_R``
and every output loaded with 4 fF. The chip should keep to that: a
``BUFx4`` or stronger next to each input pin, and a buffer next to each
output pin, so that the block never drives a channel's wire itself. The
Liberty views cover other transitions and loads, and the chip's timing
with them decides in the end.

The budgets are those of the specification:

=================== ======== ======================= ========================
ports               clock    input delay, max / min  output delay, max / min
=================== ======== ======================= ========================
sample input        clk      400 / 0 ps
frame strobe        clk      490 / 0 ps
sample output       clk                              355 / 0 ps
ring                ring_clk 4.0 / 0 ns              4.0 / 0 ns
scan, chains 0 to 7 clk      40% of the period / 0   40% of the period / 0
scan, chain 8       ring_clk 40% of the period / 0   40% of the period / 0
=================== ======== ======================= ========================

The tables Inputs and Outputs give, for each port group at SS and FF, the
setup and hold times and the clock to output delays of the models, the same
figures counted from the register edge, and the margin that the models
leave beyond each budget. The models are written in the functional mode,
so the scan rows are held to 40% of 889 ps there (800 ps at 1.25 GHz).
In shift both clocks run at 10 ns and the scan budgets grow with the
period.

Ring
~~~~

The ring runs from the ring master into copy 0, from each copy's
``ring_out`` to the next copy's ``ring_in``, and from copy 15 back to the
master. The hop count of a packet is the position of the copy in this
chain (interface, Addressing and forwarding). A word spends one
``ring_clk`` cycle in each copy.

In R0 a hop leaves copy ``s`` in the channel west of it, climbs to M8,
crosses copy ``s`` between two straps at the height of the ring pins, and
comes down in the channel west of copy ``s + 1``. That is 17 wires of about
one pitch (69 um) each. The table Ring hop gives the time that the next
copy's input budget leaves for this wire and for the ``ring_clk``
skew between the two copies, and the skew that hold allows when the wire
adds nothing. The ring needs no hold buffers as long as the ``ring_clk``
skew between neighbouring copies stays below that hold figure.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each copy
synchronizes each of them with two flops of its own clock, and a domain
leaves reset on the second rising edge of its clock after the pin rises
(specification, Resets alone). The block's constraints bound the path from
each reset pin to one period of ``clk`` or ``ring_clk``, so the models carry
a setup arc for it and no hold arc. In revision 1.0 both clocks must run
while a reset is released.

In revision 1.1 a core reset may be of any length, and ``clk`` may stop
around it. The ring side of each copy sees the core reset through its own
synchronizer on ``rst_n``, drops the page swap handshake, and runs its own
query once the core has left reset, so STATUS comes to show no active page
and the core reset bit (bit 15) without a firmware query. Until that query
is answered, ``recovering`` is high and the copy refuses swap packets, tap
writes and delay writes. Firmware waits for ``recovering`` to fall before it
clears bit 15, or the answer sets the bit again. A swap that was under way
when the core was reset is lost and must be sent again (interface
specification, Outcomes where requests meet).

A tap or delay write that is due at the first ``ring_clk`` edge after
``rst_n`` falls, with ``rst_n`` falling within that edge's setup time, has
no defined result in 1.1. The write may be made or not, and the refused bit
(STATUS bit 13) may be set or not, each on its own, and a tap write may land
at the page, band and field of the copy's previous tap write (specification,
Resets alone, and design review, DR-24). A swap packet there is dropped in
any case, and only its refused bit is uncertain. STATUS cannot show which
write met that edge, and a core reset clears neither the taps nor the delays
and their valid bits (only a ring reset clears the valid bits). So after
every core reset of a copy, firmware treats the taps and delays of that copy
as unknown and does this before it sends the next swap:

1. Read STATUS until ``recovering`` (bit 7) is low. The copy refuses every
   tap write, delay write and swap packet from the first ``ring_clk`` edge
   after ``rst_n`` falls until the answer to its own query, which with
   ``clk`` running comes at the eighth ``ring_clk`` edge after ``rst_n``
   rises at the earliest.
2. Write ``A000`` to CLEAR, which clears the refused and core reset bits.
3. Write DELAY p and every tap again for each page that the copy will use,
   the page that was active before the reset included.
4. Read STATUS. The refused bit must be low. If it is set, one of the writes
   was refused, and the steps start over.

When the chip resets a core on firmware's command, step 3 can be left out if
firmware sends no tap or delay write to that copy after a read of it, and has
``rst_n`` lowered only once the read's reply has come back. Every write to
the copy has then taken effect before the reset.

In revision 1.0, ``rst_n`` must stay low for at least three ``ring_clk``
cycles (34 ``clk`` cycles), and firmware must query every copy whose core
was reset before it trusts that copy's status. A shorter core reset while a
swap is being answered can change the answer while the ring side takes it,
and even a long one can leave the ring side with the answer of the swap that
the reset then undid (design review, DR-17).

At power-up both resets are asserted and then released, in either order.
If ``ring_rst_n`` is released first, the ring side's own query waits until
the core leaves reset, which then answers it with no active page. If
``rst_n`` comes first, the query finds the core idle. Both end in the same
state, in revision 1.1 with bit 15 set. After that:

1. Firmware reads STATUS from all sixteen copies until ``recovering`` is
   low on every one.
2. The timing block issues the first frame strobe at least four ``clk``
   cycles after ``rst_n`` has risen at every copy. Copies may see the
   release one cycle apart, and the extra cycles let all of them take the
   same strobe as their first.
3. Every later strobe comes a multiple of 16 cycles after that one.

A copy may be reset alone. After a core reset of one copy, the next strobe
on the grid realigns it with the others, and its output is zero with
``out_valid`` low until it has flushed. A ring reset of one copy stops the
ring at that copy while it lasts. Packets to the copies after it, and
replies from the copies before it, are lost or cut short, and firmware must
send them again.

Scan
----

Each copy has nine scan chains: chains 0 to 7 on ``clk`` and chain 8 on
``ring_clk``, each from ``scan_in[k]`` to ``scan_out[k]``. The table Scan
chains gives their lengths. Every stage is a scan flop with an inverting
output, so the polarity of a chain follows its length. In shift
(``scan_en`` high) both clocks run at 100 MHz.

The chip can drive ``scan_en`` of all copies from one buffer tree. It has no
timing arc in the models because the block's constraints treat it as a
constant of each mode, so the chip must let it settle before the first
shift or capture edge.

In revision 1.1 a delay cell stands ahead of the first flop of each chain,
where the path from ``scan_in[k]`` was one buffer long. Sign-off reads the
block's hold slack on the scan inputs at FF as 18.3 ps in 1.1, against
2.7 ps in 1.0 (run records ECO of revision 1.1 and Closure of the routed
block), so flat chip timing, which takes a few picoseconds of hold from a
block, leaves it positive. The models' hold times on the scan inputs fall by
about the same amount (table Inputs). Chain 8 has four more flops in 1.1,
the synchronizers that the ECO adds (table Scan chains).

The chip may join chain ``k`` of all sixteen copies in series or bring the
chains out separately. In R0 a series link runs from ``scan_out[k]`` of
copy ``s``, south of the delay SRAMs in the channel east of copy ``s``,
across copy ``s + 1`` on M8, and north in the next channel to
``scan_in[k]`` of copy ``s + 1``. Shift at 100 MHz leaves plenty of time for
that wire. For hold, the earliest change of the scan outputs after the
register edge at FF (table Outputs) is the ``clk`` skew that such a link
allows with no wire delay.

Latency
-------

The latency from the input pins to the output pins is

``L = B + 16 D + P``, with ``B = 62`` and ``P = 33``

cycles, where D is the bulk delay of the active page (specification,
Latency). It is 95 cycles at D = 0 and 2,127 cycles at D = 127. It is the
same on every copy and is checked on the RTL and on the routed netlist, so
links with the same D stay aligned to the sample.

Power
-----

The block's grid has M1 and M2 rails, M5 and M6 straps (also over the
SRAMs, whose supply pins are on M4), and M7 straps that are its supply
pins. The M7 straps are 0.544 um wide and run north to south, VDD and VSS
in pairs on a 10.8 um pitch. M8 and M9 are left to the chip's grid.

The chip's M8 straps run east to west over the column, one VDD and one VSS
strap every 21.6 um. The first VDD strap is 10.8 um above the block's south
edge, and each VSS strap is 10.8 um above a VDD strap. Since all copies sit
at the same height, the same straps serve every copy. The block's drop
analysis feeds every crossing of an M8 strap with an M7 strap of the same
net. The feed points are listed in ``signoff/subband_convolver.power.toml``,
which ``make power_sources`` checks against the finished layout.

A rail may lose 3% of 0.7 V (21 mV) from the bumps to the cells. The block's
analysis covers the part from the M8 crossings down, and the chip's own drop
from the bumps to these points comes on top, so the chip gets what the block
leaves. Release 1.3 has a sign-off goal of at most 1.5% of the block's own
on each rail, so that the chip keeps at least 1.5% (10.5 mV), and release
1.4 the same goal on its smaller die. The tables below come from the whole
sign-off run of 1.1, 1.2, the two layouts of 1.3 and the compact layout of
1.4. A column of sixteen compact copies draws the power of sixteen 1.3
copies at 1.125 GHz (56.5 mW a copy, 904.1 mW for sixteen, run
``compact_c``) on 15.3% less area. A column of sixteen copies of 1.5 draws
587.3 mW on the workload (36.7 mW a copy, run ``low_power_b``), of which
14.9 mW a copy is the SRAMs' estimate and 21.8 mW the standard cells.

.. include:: release_figures.rst

The SRAMs' views are typical only. The sign-off's power analysis adds 2.0 mW
to each ``fakeram_256x64`` and 1.2 mW to each ``fakeregfile_64x64`` (2.23 and
1.34 mW at 1.25 GHz, scaled to the faster access rate) to what their Liberty
gives on the workload, and the drop analysis draws that power from each SRAM:
5.16 mW for a delay SRAM and 4.63 mW for a tap SRAM at 1.125 GHz (run
``supply_1.3``). The SRAMs' share of the power and the block's drop are
therefore estimates.

The workload streams samples only in its last 3.9 us, after it has loaded the
taps over the ring, so its figures understate a copy that streams all the
time. In the workload's streaming window (19.1 to 22.9 us, ``make
compact_target TARGET=steady_power`` and ``make low_power_target
TARGET=steady_power``) the figures are:

=============== ======== ========= =================== ===================
release         workload streaming drop VDD / VSS,     drop VDD / VSS,
                                   workload            streaming
=============== ======== ========= =================== ===================
1.4, compact    56.5 mW  72.4 mW   7.75 / 7.96 mV      7.79 / 8.00 mV
1.5, low power  36.7 mW  62.0 mW   3.42 / 5.50 mV      7.35 / 8.27 mV
2.0, 8 pages    37.7 mW  62.9 mW   3.69 / 5.68 mV      5.47 / 8.31 mV
=============== ======== ========= =================== ===================

Release 2.0 is signed off on its streaming window, from the first active
page at 18.973 us to the end of the workload at 23.498 us (run
``eight_pages_d``; the whole workload with ``make eight_pages_target
TARGET=workload_power``). In that window 1.5 draws 61.7 mW and drops
7.35 / 8.18 mV (``make low_power_target TARGET=streaming_power``), so 2.0
adds 1.2 mW a copy, 0.7 mW of it the larger tap SRAMs' fixed figure.
Sixteen streaming copies of 2.0 draw 1,006.5 mW, and the drop of 8.31 mV
(1.19%) leaves the chip 1.81% (12.7 mV) of a rail.

For 1.5 the chip should plan its grid on the streaming figures, 62.0 mW and
8.27 mV (1.18%) a copy, which leave the chip 1.82% (12.7 mV) of a rail, and
not on the workload's 0.79%. Sixteen streaming copies of 1.5 draw 992.6 mW.
The SRAM clocks of a 1.5 copy also start in two steps: the delay SRAMs at
the first strobe, about 3 mW a copy on the views' figures, and the tap read
ports at the first swap, about 9 mW. The strobe is shared, so the sixteen
copies take each step in the same cycle, about 48 and 145 mW for the column,
which the chip's decoupling must carry. 1.4's SRAM clocks run from power-up.

Hand-off
--------

``make handoff`` builds every view of revision 1.0 under ``build/flow`` and
checks the figures of these notes against the build. ``make eco_handoff``
does the same for revision 1.1 under ``build/eco/flow``, after the 1.0
layout that its ECO starts from, and ``make grade_handoff`` for the 1.25 GHz
grade of release 1.2 under ``build/grade/flow``. For release 1.3, ``make
supply_handoff`` builds the 1.125 GHz layout under ``build/supply/flow``
after 1.1, and ``make grade_supply_handoff`` the 1.25 GHz layout under
``build/grade_supply/flow`` after the grade. ``make compact_handoff`` builds
the compact layout of release 1.4 under ``build/compact/flow``, and ``make
low_power_handoff`` release 1.5 under ``build/low_power/flow``. ``make``
builds all seven. The
views are build files and are never committed. The table names the files of
1.0, and those of the other layouts have the same names in their own
folders. The SDC of both 1.25 GHz layouts comes from
``constraints/func_1g25.sdc``.

=============== ==================== ===================================== ======================================
view            make target          contents                              rests on
=============== ==================== ===================================== ======================================
GDS             ``gds``              ``subband_convolver.gds``: the        the kit's cell layouts. The SRAM cells
                                     finished layout with the cells'       are empty, since the kit has no layout
                                     layout merged in                      of them, and the chip must fill them
LEF             ``views``            ``views/subband_convolver.lef``:      the finished layout
                                     outline, pins, obstructions on M1 to
                                     M7, VDD and VSS as M7 pins, nothing
                                     on M8 or M9
Liberty, SS     ``views``            ``views/subband_convolver_slow.lib``: the SPEF below, and the SRAMs'
                                     timing model of the functional mode   typical-only views with a 10% derate,
                                     at 0.63 V, 100 C                      which make paths through the SRAMs
                                                                           estimates
Liberty, FF     ``views``            ``views/subband_convolver_fast.lib``: as at SS
                                     the same at 0.77 V, 0 C
routed netlist  ``views``            ``views/subband_convolver.v``,        the finished layout
                                     without fillers and tap cells
SPEF            ``views``            ``views/subband_convolver.spef``,     the kit's extraction rules
                                     parasitics of the finished layout
SDC             ``views``            ``views/subband_convolver.sdc``,      ``constraints/func.sdc`` and
                                     functional constraints as the clock   ``constraints/common.sdc``. Shift is
                                     trees left them                       in ``constraints/shift.sdc``
figures         ``handoff_figures``  the tables below, regenerated and     the views, the clock tree report and
                                     compared with                         the scan chain report
                                     ``doc/handoff_figures.rst`` (1.1:
                                     ``doc/handoff_figures_1.1.rst``,
                                     1.2: ``doc/handoff_figures_1.2.rst``,
                                     1.3 at 1.125 GHz:
                                     ``doc/handoff_figures_1.3.rst``,
                                     1.3 at 1.25 GHz:
                                     ``doc/handoff_figures_1.3_1g25.rst``,
                                     1.4: ``doc/handoff_figures_1.4.rst``,
                                     1.5: ``doc/handoff_figures_1.5.rst``)
=============== ==================== ===================================== ======================================

Timing through the SRAMs, the power and the drop rest on the SRAMs'
typical-only views and are estimates.

The specification (Subband convolver specification) and the interface
specification (Subband convolver interface) go with the views, together
with the reference model ``model/subband_model.py``, which implements the
arithmetic and the swap rules of the specification bit for bit.

Figures of the build
--------------------

Revision 1.0
~~~~~~~~~~~~

.. include:: handoff_figures.rst

Revision 1.1
~~~~~~~~~~~~

.. include:: handoff_figures_1.1.rst

Release 1.2, 1.25 GHz
~~~~~~~~~~~~~~~~~~~~~

.. include:: handoff_figures_1.2.rst

Release 1.3, 1.125 GHz
~~~~~~~~~~~~~~~~~~~~~~

.. include:: handoff_figures_1.3.rst

Release 1.3, 1.25 GHz
~~~~~~~~~~~~~~~~~~~~~

.. include:: handoff_figures_1.3_1g25.rst

Release 1.4, compact
~~~~~~~~~~~~~~~~~~~~

.. include:: handoff_figures_1.4.rst

Release 1.5, low power
~~~~~~~~~~~~~~~~~~~~~~

.. include:: handoff_figures_1.5.rst

Release 2.0, eight pages
~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: handoff_figures_2.0.rst
