First synthesis and the choice of OWN_TAPS
==========================================

The first synthesis of the whole design ran at the planned four own taps a
band, at the slow corner with RVT and LVT cells, every register kept and the
RTL's clock gates kept (``make synth``, commit ``4a97cdf``). It gave 38,924
cells, about 12,000 short of the 51,000 that the floorplan and the chip's
budget assume. We then synthesized the same RTL with ``OWN_TAPS`` set to 3 and
to 5 through the synthesis tool's parameter option, with the same script and
libraries, to see how far the size moves.

======== ======= ========= ============ ================= =================
OWN_TAPS cells   registers area (um2)   worst slack (ps)  total neg. (ps)
======== ======= ========= ============ ================= =================
3        34,733  7,597     8,498        -80               -15,142
4        38,924  8,657     9,090        -95               -9,879
5        41,889  9,770     9,599        -84               -16,891
======== ======= ========= ============ ================= =================

The slack figures are the synthesis tool's own estimate before placement and
are only a rough guide. Each own tap adds about 3,000 to 4,000 cells, mostly
the FIR's longer history lines (16 bands of 28 bits a lag, twice for the
shadow) and one more complex multiplier.

Five own taps come nearest to 51,000 cells, so ``OWN_TAPS`` is set to 5. It
keeps the throughput, and the covered delay spread grows from 56.9 ns to
71.1 ns at 14.2 ns a tap. The remaining difference to 51,000 is not filled
with logic: the placement, the clock trees and hold repair add buffers, and
the tap cells add about 3,100 instances on top of the synthesized count.
