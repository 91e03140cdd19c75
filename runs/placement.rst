Placement at 889 ps
===================

Both runs took the whole design through synthesis, the floorplan, the scan
swap, the power grid, global placement with scan stitching, repair and
detailed placement (``make flow``, 8 threads). Timing is at SS with the 5%
derates, 10% on the typical-only SRAMs, 27 ps setup uncertainty, ideal
clocks, scan flops and clock gates in.

============================= ============== ==============
figure                        OWN_TAPS = 4   OWN_TAPS = 5
============================= ============== ==============
commit                        ``4a97cdf``    ``79fc1ca``
synthesized cells             38,924         41,995
scan flops                    8,670          9,769
die (um)                      62.8 x 313.9   64.6 x 323.1
starting utilization          54.07%         54.08%
cells after placement         39,848         43,430
placed WNS (ps)               +11.7          +16.0
placed TNS (ps)               0              0
SLVT share                    0%             0%
============================= ============== ==============

The four-tap run came first, on the RTL as it was when the flow was brought
up. The five-tap run is the one the design keeps. Its worst path runs from
a half-product register of the synthesis filter through the multi-operand
adder into ``u_synthesis.sum_i[27]``:

::

  Startpoint: u_synthesis.high_i[1][5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  Endpoint: u_synthesis.sum_i[27]$_DFF_P_
      803.66   data arrival time
      819.65   data required time
       15.99   slack (MET)

No RTL change was needed to reach the goal of -45 ps. The flow adds a
setup-only repair after the electrical repair.
The floorplan and scan check passed on this placement (die 5:1, 54.08%,
delay SRAMs R0 on the east edge over the middle, tap SRAMs MY on the west
edge between 76.5 and 161.5 um, no west pin beside them, clk 4 um from mid
height, nine chains of 1,205 or 1,206 flops on clk and 142 on ring_clk).
The picture is ``placed.png``.
