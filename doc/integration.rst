Integration notes
=================

These notes are for the chip team that places sixteen copies of the subband
convolver in the slice column. The block is one flat level with no
partition of its own.

Outline and pins
----------------

The die is 64.628 x 323.140 um (20,884 um2), five times as high as it is
wide. The core (60.264 x 318.6 um) is inset by about 2.2 um on every side. The receive path meets
the north edge and the combiner the south edge, so copies stack north to
south in the column without a turn.

================================ ====== ==========================================
group                            edge   note
================================ ====== ==========================================
sample input (``in_valid``,      north  registered at the pin
``in_i``, ``in_q``)
sample output (``out_valid``,    south  registered at the pin
``out_i``, ``out_q``)
clocks, resets, frame strobe     west   north of the tap SRAMs, which block M1 to
and ring                                M4 between 76.5 and 161.5 um from the
                                        south edge; ``clk`` is near mid-height
scan (``scan_en``, ``scan_in``,  east
``scan_out``)
================================ ====== ==========================================

Every input and output is timed against the mean clock arrival at the block's
registers. The budgets are those of the specification: 400 ps into the sample
input, 490 ps into the frame strobe and 355 ps out of the sample output at
889 ps, and 4.0 ns each way on the ring at 10 ns.

Clocks, strobe and ring
-----------------------

``clk`` and ``ring_clk`` are asynchronous. The frame strobe must reach all
sixteen slices in the same ``clk`` cycle, and later strobes must come a
multiple of 16 cycles after the first one after reset. The timing block
issues a strobe that applies a swap only after firmware has read ``armed``
from every slice (interface specification, Swap sequence).

The ring runs from the first slice's ``ring_in`` to the last slice's
``ring_out``. A word spends one ring cycle in each slice, so a packet for
slice 15 arrives 15 cycles after the first slice sees it, and a read reply
from slice ``s`` leaves the last slice ``16 - s`` cycles after the read
reached slice ``s``.

Power
-----

The block's grid has M1 and M2 rails, M5 and M6 straps (also over the SRAMs,
whose supply pins are on M4) and M7 straps that are its supply pins: six
VDD and six VSS straps, 0.544 um wide, running north to south on a 10.8 um
pitch. M8 and M9 are left to the chip's grid. The chip's M8 straps run east
to west over the block, one VDD and one VSS strap every 21.6 um, the first
VDD strap 10.8 um above the block's south edge and each VSS strap 10.8 um
above a VDD strap. The block's drop analysis feeds every crossing of an M8
strap with an M7 strap of the same net (90 VDD and 84 VSS points, listed in
``signoff/subband_convolver.power.toml``, which ``scripts/power_sources.py``
writes from the finished layout). The chip's own drop from the bumps to
these points comes on top of the block's, and the 3% budget a rail is
shared between the two levels.

The SRAM power in the analysis is the specification's: 2.0 mW for each
``fakeram_256x64`` and 1.2 mW for each ``fakeregfile_64x64``.
