Subband convolver specification
===============================

The subband convolver applies a programmed multipath channel to one complex
sample stream. It takes one sample per core cycle (12-bit I and Q) from the
receive path, splits it into 16 critically sampled subbands, delays every
band by D subband samples, filters each band with a short complex FIR that
also takes one leakage tap from each neighbouring band, and rebuilds one
14-bit complex sample per cycle for the combiner. The emulator die holds
sixteen copies of this macro, one per link, so every figure below must come
out the same on every copy.

This document fixes the arithmetic, the cycle timing of every unit, the page
swap and the resets. It describes revision 1.1, which changes what a core
reset does to the page swap handshake. Where revision 1.0 behaves
differently, a note says what it does. Revision 2.0 holds eight tap pages
instead of four. Where a page is named below, a note says what it changes,
and the last section (Eight-page revision) gives the rest. The ports, ring packets and registers
are given in the interface specification. The reference model
(``model/subband_model.py``) implements the arithmetic and the swap rules of
this document bit for bit.

Number formats
--------------

All samples and coefficients are two's complement integers. A complex value
is a pair of integers of the same width (I, Q). Two operators fix every
rounding point:

``rnd(v, s)``
   Divides ``v`` by ``2**s`` and rounds half to even. With ``q = floor(v / 2**s)``
   and ``r = v - q * 2**s``, the result is ``q + 1`` if ``r > 2**(s-1)``, ``q``
   if ``r < 2**(s-1)``, and ``q + (q mod 2)`` if ``r == 2**(s-1)``. For
   ``s = 0`` it returns ``v``.

``sat(v, w)``
   Clamps ``v`` to the range of a signed ``w``-bit word,
   ``[-2**(w-1), 2**(w-1) - 1]``.

Every rounded result below is ``sat(rnd(v, s), w)``, written ``R_w,s(v)``, with
``v`` computed exactly (no intermediate truncation). Complex results are
rounded and saturated per component. A complex product ``(a + jb)(c + jd)`` is
``(ac - bd) + j(ad + bc)``, computed exactly before rounding.

Example: ``R_14,1(8191 + 8192) = 8191``. The quotient 16383 / 2 = 8191.5
rounds to the even 8192, which saturates to 8191.

Word widths
-----------

=========================== ======= ===================================
signal                      bits    meaning
=========================== ======= ===================================
x (input sample)            12      ``in_i``, ``in_q``
h (prototype coefficient)   12      48 taps, symmetric
u (analysis branch output)  14
X (subband sample)          14      forward FFT output, delay line data
c (tap, I and Q)            10      scale 1/256, so 256 is a gain of 1
Y (FIR output)              14
w (inverse FFT output)      15
y (output sample)           14      ``out_i``, ``out_q``
twiddle (I and Q)           14      scale 1/4096
=========================== ======= ===================================

Prototype filter
----------------

The prototype is a 48-tap linear-phase low-pass, a Kaiser-windowed sinc with
its -6 dB point at the band edge (1/32 of the sample rate) and a window
parameter of 5.0. The coefficients are scaled so that the largest is 2047 and
then rounded to integers. ``model/design_prototype.py`` designs them and
generates ``model/prototype.txt`` and the ROM ``rtl/prototype_rom.sv``.

===== =====================================================================
index coefficients h[i]
===== =====================================================================
0-15  -16 -26 -36 -46 -52 -51 -41 -18 22 82 164 270 399 550 721 906
16-31 1099 1293 1481 1653 1803 1922 2004 2047 2047 2004 1922 1803 1653 1481 1293 1099
32-47 906 721 550 399 270 164 82 22 -18 -41 -51 -52 -46 -36 -26 -16
===== =====================================================================

The coefficients sum to 32,260, and every polyphase branch
(``h[b] + h[b+16] + h[b+32]``) sums to between 1,988 and 2,051, close to
2**11. The response is 5.9 dB down at the band edge and 41.7 dB down at the
centre of the next band.

Because the prototype is symmetric (``h[i] = h[47 - i]``), the ROM is read
with a branch index ``b`` and returns ``h[b]``, ``h[b+16]`` and ``h[b+32]``.
Both banks use the same table.

Sample timing
-------------

Samples are numbered from the first frame strobe after a core reset. The
sample on the input pins in the cycle after that strobe is ``x[0]``, and the
sample in each following cycle has the next index, whether ``in_valid`` is
high or not. A cycle with ``in_valid`` low carries ``x[t] = 0``. Block ``n``
holds ``x[16n]`` to ``x[16n+15]``, and ``x[16n+p]`` belongs to branch ``p``.
The model takes ``x[t] = 0`` for ``t < 0``.

Analysis bank
-------------

Analysis filter
~~~~~~~~~~~~~~~

For every sample the analysis filter forms the branch value

``u_p[n] = R_14,10( h[15-p] x[16n+p] + h[31-p] x[16n+p-16] + h[47-p] x[16n+p-32] )``

for I and Q alike. By the symmetry of ``h`` these coefficients are the ROM's
``h[p+32]``, ``h[p+16]`` and ``h[p]`` for branch ``p``. This is the usual
polyphase form of ``sum_i h[i] x[16n+15-i]``: the newest sample of block ``n``
meets ``h[0]``.

A slowly varying input gives ``u`` of about ``2x``, one bit of headroom
below full scale.

The analysis filter and the forward FFT never saturate. With 12-bit inputs
``|u| <= 4274`` (twice the largest branch sum of coefficient magnitudes,
2137), the butterflies keep that bound, and the twiddle multiply raises it by
at most the square root of 2, to 6,044. Every value stays below 8,191, so the
RTL implements these rounding points without the clamp, and the model's
``sat`` has no effect there. Only the FIR, the inverse FFT and the synthesis
filter can saturate.

Forward FFT
~~~~~~~~~~~

The forward FFT computes ``X_k[n] = (1/16) sum_p u_p[n] W**(pk)`` with
``W = exp(-j 2 pi / 16)``, k = 0 to 15, as a radix-2**2 decimation-in-frequency
transform. With ``k = k1 + 2 k2 + 4 k3a + 8 k3b`` (each a bit) the stages are,
for one block:

1. ``F1(k1, p) = R_14,1( u[p] + (-1)**k1 u[p+8] )``, p = 0 to 7
2. ``F2(k1, k2, p) = R_14,1( F1(k1, p) + (-j)**k1 (-1)**k2 F1(k1, p+4) )``, p = 0 to 3
3. ``G(k1, k2, p) = R_14,12( F2(k1, k2, p) * T(p (k1 + 2 k2)) )``, p = 0 to 3
4. ``F3(k1, k2, k3a, m) = R_14,1( G(k1, k2, m) + (-1)**k3a G(k1, k2, m+2) )``, m = 0, 1
5. ``X[k] = R_14,1( F3(k1, k2, k3a, 0) + (-j)**k3a (-1)**k3b F3(k1, k2, k3a, 1) )``

Multiplication by ``-j`` or ``-1`` is exact and happens inside the sum, before
rounding. The twiddle ``T(e)`` is the complex pair
``(round(4096 cos(2 pi e / 16)), -round(4096 sin(2 pi e / 16)))``, so
``T(0) = (4096, 0)`` and ``T(1) = (3784, -1567)``. Exponents 0 to 9 occur.

The bank's output for a block is the 16 values ``X_k[n]``. They leave in
bit-reversed order: slot ``s`` of a block carries band ``k = bitrev4(s)``,
giving the band order 0, 8, 4, 12, 2, 10, 6, 14, 1, 9, 5, 13, 3, 11, 7, 15.
This slot order is kept through the delay line and the FIR into the inverse
FFT. Every unit learns the slot of each sample from the sequencer.

Delay line
----------

The delay line delays every band by the active delay D (0 to 127) blocks:
``Z_k[n] = X_k[n - D]``. Blocks written before the delay line's first valid
block read as zero, which gives the flush rule

``Z_k[n] = X_k[n - D]`` if ``n - D >= 2``, otherwise ``Z_k[n] = 0``.

Blocks 0 and 1 are never read as data, because the analysis line still held
samples from before the strobe when they were formed.

Storage
~~~~~~~

The bands of slots ``2k`` and ``2k+1`` share one 64-bit word (pair ``k``, k = 0
to 7), with slot ``2k`` in bits 27:0 and slot ``2k+1`` in bits 55:28, each as
``{Q, I}`` with I in the low 14 bits. Bits 63:56 are written as zero. Pair
``k`` lives in bank ``k mod 4`` (one ``fakeram_256x64`` each) at address
``{k / 4, n mod 128}``, so every bank holds two pairs of 128 blocks.

In every block each pair is written once and read once at delay D. While a
swap fills the shadow history, each pair is also read a second time at the
incoming delay D'. A bank is then busy in 6 of 16 cycles.

In revision 1.5 each bank's clock passes a clock gate that is enabled by the
bank's registered enable, the same signal that the macro samples on
``ce_in``. The gate passes the edge that ends a cycle in which that enable is
high, which is exactly the edge at which the bank reads or writes, so a bank
is clocked in 4 of 16 cycles (6 during a swap) while the delay line runs, and
not at all before the first strobe. No read is issued at D = 0 or D' = 0,
where the window takes the write data, or for a block that the flush rule
reads as zero, so at D = 0 a bank is clocked only for its two writes. In
1.4 the simulation model of the delay SRAM set its read data to X on an edge
with ``ce_in`` low. Without the edge the macro keeps its read data instead,
and the window register takes a bank's data only in the cycle after its
read, so nothing else changes.

The read of pair ``k`` at D happens in the cycle in which slot ``2k+1``
arrives, the shadow read at D' in the next cycle, and the write of the pair
one cycle later again. With D = 0 (or D' = 0) the pair is not yet in the SRAM,
so the window takes it from the write data register instead. The window
register selects one of the four banks or the write data with a registered
one-hot select, and forces zero under the flush rule. The four register
stages are the pairing, write data, window and output registers.

Subband FIR
-----------

Each band runs a complex FIR of ``OWN_TAPS`` (T) own taps on lags 0 to T-1
and one leakage tap from each neighbouring band at lag 1:

``Y_k[n] = R_14,8( sum_l c_k,l Z_k[n-l] + a_k Z_(k-1)[n-1] + b_k Z_(k+1)[n-1] )``

with l = 0 to T-1. Band indices wrap, so band 0's lower neighbour is band 15
and band 15's upper neighbour is band 0. ``c_k,l``, ``a_k`` and ``b_k`` are
the taps of band k in the active page, 10-bit I and Q each, with 256
standing for a gain of 1. All products and the sum are exact, and only the
final sum is rounded.

With identity taps (``c_k,0 = 256``, all others 0) the FIR passes
``Y = Z``. With no active page every tap reads as zero and ``Y = 0``.

History
~~~~~~~

Own lags are T-1 blocks of history a band. Neighbours come from the lag-1
history of the other band by band index. In slot order, band ``k`` and its
neighbour ``k +- 1`` are 1 to 31 cycles apart (16 plus the difference of their
slots). Band 0 reads band 15 of the previous block, which arrived in the
cycle just before it, so this value must reach the FIR's multiplier without
an extra write stage.

A second (shadow) history of the same size is filled during a swap from the
delay line's second read, at the incoming delay D'. When the swap takes
effect the shadow history becomes the active one.

The shadow history is written only in the fill blocks ``m`` to ``m+T-2`` of a
committed swap (see Pages and swaps) and holds its contents in every other
cycle. A shadow history that shifted all the time would give the same output
samples, because a fill rewrites all of it before it is used, but it would
cost power. The rule can therefore be seen only on the FIR's own registers.

Synthesis bank
--------------

Inverse FFT
~~~~~~~~~~~

The inverse FFT computes ``w_q[n] = (1/4) sum_k Y_k[n] W**(-qk)``, q = 0 to 15,
as a radix-2**2 decimation-in-time transform with bit-reversed input and
natural-order output. With ``k = 8 k1 + 4 k2 + k3``, ``k3 = k3a + 2 k3b`` and
``q = n1 + 2 n2 + 4 n3a + 8 n3b`` (each a bit) the stages are, for one block:

1. ``A(n1, k2, k3) = Y[4 k2 + k3] + (-1)**n1 Y[8 + 4 k2 + k3]``, exact in 15 bits
2. ``B(n1, n2, k3) = sat(A(n1, 0, k3) + (+j)**n1 (-1)**n2 A(n1, 1, k3), 15)``
3. ``G(n1, n2, k3) = R_15,12( B(n1, n2, k3) * conj(T((n1 + 2 n2) k3)) )``
4. ``C(n1, n2, n3a, k3a) = R_15,1( G(n1, n2, k3a) + (-1)**n3a G(n1, n2, k3a + 2) )``
5. ``w[q] = R_15,1( C(n1, n2, n3a, 0) + (+j)**n3a (-1)**n3b C(n1, n2, n3a, 1) )``

``conj(T(e))`` uses the same table as the forward FFT with the sign of the Q
part turned, and exponents 0 to 9 occur. The first stage pairs adjacent slots
(bands ``k`` and ``k + 8``), since slot ``s`` carries band ``bitrev4(s)``.
Output slot ``q`` carries ``w_q``.

Synthesis filter
~~~~~~~~~~~~~~~~

``y[16n+q] = R_14,9( h[q] w_q[n] + h[q+16] w_q[n-1] + h[q+32] w_q[n-2] )``

for I and Q alike, with the ROM read at branch ``q``. In the stream of
inverse FFT outputs these are positions 0, 16 and 32 of a 33-word line.

Gain
~~~~

With identity taps a slowly varying input comes out as about ``2x``: one bit
more than the input word, and one bit of headroom for channel gain in the
14-bit output. Wider channels saturate.

Cycle timing
------------

The datapath moves one sample a cycle and never stalls. Time is counted in
stream cycles: stream cycle 0 is the cycle in which ``x[0]`` leaves the
sample input register, one cycle after it was on the pins. Every unit
registers its output. The table gives the stream cycle in which each unit's
input carries slot 0 (or branch 0) of block ``n``, and the unit's register
count on the sample path.

==================== ============================ ===================== ==========
unit                 input of block n, slot 0     latency (cycles)      registers
==================== ============================ ===================== ==========
sample_input         16n - 1 (pins)               1                     1
analysis_filter      16n                          4                     4
fft16_forward        16n + 4                      15 + 7                7
delay_line           16n + 26                     4 (output of block n) 4
subband_fir          16n + 30                     5                     5
fft16_inverse        16n + 35                     15 + 7                7
synthesis_filter     16n + 57                     4                     4
output_stage         16n + 61                     1                     1
output pins          16n + 62
==================== ============================ ===================== ==========

Slot ``s`` of a block follows slot 0 by ``s`` cycles at every unit. The
15-cycle terms of the two FFTs are the collection of a block: the forward
FFT's first output needs the sixteenth input, and the inverse FFT's first
output needs all sixteen bands. The delay line's output in block ``n`` is
``Z[n]``, already delayed by D blocks, so the stream timing after it does not
depend on D.

The delay line's shadow output (block ``n`` at the incoming delay D') follows
its main output by one cycle, at ``16n + 31`` for slot 0.

The sequencer sends every unit its own registered copy of the slot or branch
index, aligned with that unit's input. No counter wire is shared between
units.

Latency
-------

Output sample ``y[j]`` is on the output pins ``62 + 1 = 63`` cycles after
``x[j]`` was on the input pins, for every ``j``. Of these, 30 cycles are the
two 15-cycle collections, which a block transform on a serial stream cannot
avoid, and P = 33 are registers.

The bank delay B is the delay of the register-free streaming bank (every
pipeline register removed) from an input sample to the centre of its
response through both banks with identity taps. The analysis and synthesis
prototypes add 23.5 samples of group delay each, the analysis block ends 15
samples after its first sample, and the two collections add 30 cycles:
``B = 47 - 15 + 30 = 62`` cycles. The model computes B from an impulse through
the register-free bank.

The latency of the block is

``L = B + 16 D + P = 62 + 16 D + 33`` cycles,

from the input pins to the output pins. It is 95 cycles at D = 0 and 2,127
cycles at D = 127. The plan allows P up to 40. P is fixed here at RTL freeze
and is checked by the testbench on the RTL and on the routed netlist.

Register stages in P:

======================================= ======
unit                                    stages
======================================= ======
input and output port registers         2
analysis filter                         4
forward FFT                             7
delay line                              4
subband FIR                             5
inverse FFT                             7
synthesis filter                        4
total                                   33
======================================= ======

Start-up and flush
------------------

After a core reset the sample input register passes zeros, ``out_valid`` is
low and the outputs are zero. The first frame strobe after the reset sets the
block phase: the sample on the pins in the next cycle is ``x[0]``, branch 0 of
block 0. From then on the sequencer counts branches and blocks without a
break until the next core reset.

Every datapath register may hold anything after power-up. The flush rule of
the delay line, the FIR history and the bank lines clear that out: the FIR
outputs ``Y[n]`` are exact from block ``T+1`` on (its history then holds only
blocks 2 and later), and the synthesis line from output block ``T+3`` on.
``out_valid`` therefore rises with ``y[16(T+3)]`` (``y[128]`` for T = 5, on the
pins at stream cycle 190) and stays high in every cycle until the next core
reset. From that sample on every output equals the model, whose state before
``x[0]`` is zero. While ``out_valid`` is low, ``out_i`` and ``out_q`` are zero.

The first strobe is on the grid by definition. If the core is armed when it
arrives, it also commits the swap, with block 0 as the marked block.

Later strobes must come a multiple of 16 cycles after the first one, which
keeps all sixteen slices on one block phase even after a slice is reset
alone. A strobe off that grid is ignored and sets the sticky strobe error bit
(reported with the next page answer, unless a core reset clears it first).
A strobe in the cycle before ``x[16m]`` marks block ``m``.

Pages and swaps
---------------

Four pages of taps (16 bands each) are held in the tap SRAMs, and a bulk
delay D for each page is held in a ring register with a valid bit. Revision
2.0 holds eight pages, numbered 0 to 7, in the same way. A page is
applied as a whole: its taps and its D switch together. The ring side writes
taps and delays only to free pages. Firmware loads a free page over the
ring and then swaps to it.

A swap is a four-phase request and acknowledge handshake between the ring
side (``ring_clk``) and the core (``clk``):

1. The ring side accepts a swap packet, locks the target page, and raises
   ``request`` with the next page and its delay, both held stable while
   ``request`` is high. The core synchronizes ``request`` (two flops), takes
   the page and delay when it sees ``request`` high for a new handshake, and
   sets ``armed``. The ring side raises ``request`` at the ``ring_clk`` edge
   after the one at which the swap packet takes effect (later while it still
   sees the last answer's ``acknowledge``). The core sets ``armed`` at the
   fourth ``clk`` edge after ``request`` rises (two synchronizer flops, the
   take, then ``armed``) and drops an armed swap at the third ``clk`` edge
   after ``request`` falls, each one edge later if ``request`` changes within
   the setup time of the first flop.
2. ``armed`` is synchronized into the ring domain and can be read in the
   status register at any time. Firmware reads ``armed`` from all sixteen
   slices and then has the timing block issue a frame strobe to all of them.
3. An on-grid strobe that finds the core armed commits the swap. If the
   strobe marks block ``m``, the delay line reads every pair a second time at
   the incoming delay D' during blocks ``m`` to ``m+T-2`` and fills the
   shadow history. Block ``N = m + T - 1`` is the first block with the new
   taps, the new D and the shadow history, all switched together at band 0.
   So the FIR outputs ``Y[n]`` use the old page for ``n < N`` and the new one
   for ``n >= N``, and the model switches at the same block. The output
   changes over as the synthesis filter's window passes block ``N``. A
   committed swap always completes, unless a core reset drops it. The strobe marks the same block on every slice, so
   all sixteen switch together.
4. When the swap has taken effect the core loads its answer register (active
   page, active valid, sticky strobe error and core reset bits), clears its
   own sticky bits and raises ``acknowledge``. The answer register is held
   while ``acknowledge`` is high and is never reset. The ring side takes the
   answer, drops ``request``, and the core drops ``acknowledge``. In stream
   cycles ``armed`` falls at ``16N + 31``, the answer is loaded in the same
   cycle and ``acknowledge`` rises at ``16N + 32``. In revision 2.0 the
   answer carries the three bits of the active page, and the next page
   crosses with three bits.

``armed`` stays high from arming until the swap takes effect or is cancelled.
A strobe that finds the core not armed changes nothing.

A swap packet with the query flag raises ``request`` the same way, but the
core only answers it with its current state and changes nothing. It loads
that answer at the edge at which it would arm a swap and raises
``acknowledge`` one edge later, as in step 4.

Rules at the edges of the handshake:

- A request that falls while the core is armed (ring reset) cancels the
  swap unless a strobe commits it first (interface, Outcomes where requests
  meet). A request that falls after a strobe has committed the swap cancels
  nothing. The core then completes the swap without loading its answer or
  raising ``acknowledge``, so its sticky bits go out with the next answer.
- The core takes a new request only once it is idle and has seen ``request``
  low since its last answer or its reset. A query that the ring side sends
  after a ring reset while a committed swap is running is therefore answered
  once the swap is complete, with the new page.
- A request that was high across a core reset is neither applied nor
  answered. The core waits in idle until it has seen ``request`` low, and
  the ring side drops the request when it sees the reset (Resets alone).
  This holds for any request seen high after the reset before it has been
  seen low, including one that rose during the reset.
- After a core reset the core arms nothing until its first answer, which
  clears its sticky core reset bit. A swap request that it takes before then
  sends it back to idle, where it waits for ``request`` to fall. The ring
  side's first request after a core reset is its own query, so such a swap
  was raised before the ring side saw the reset, and the ring side drops it.
  An example is a swap raised just before a reset of one or two ``clk``
  cycles that reaches the core only after the reset. A query taken before
  the first answer is answered as usual.
- After either reset the ring side loads its own query into the query flag,
  the next page and D' only once ``request`` is low. So these never change in
  the edge in which ``request`` falls.

In revision 1.0 the core answers a request that was high across a core reset
with "no active page" and the core reset bit, and never applies it. A request
that reaches the core only after the core has seen ``request`` low after the
reset is taken as a new one and applied, and the first strobe can commit it.
A ring reset loads the own query in its first edge, in which ``request`` may
fall.

Page lock
~~~~~~~~~

The ring side keeps its own view of the core: the active page (from the last
answer) and the pending page of an outstanding swap. A page is locked while it
is the active page or the pending one. After either reset all four pages are
locked until the answer to the ring side's own query. A core reset locks them
from the first ``ring_clk`` edge after ``rst_n`` falls and clears the view of
the active page (Resets alone). In revision 1.0 a core reset leaves the ring
side's view as it was, and therefore conservative, until the next answer.

In revision 2.0 the lock covers all eight pages. At most two are locked
outside recovery, and all eight while recovering, so that firmware can load
up to six pages while one is active and another pending.

A tap or delay write to a locked page is refused, with the sticky refused
bit. A swap packet is refused (sticky refused bit, nothing changes) when a
request is already high, while all four pages are locked after a reset (in
revision 1.0 after a ring reset only), when it names the active page, or when
the named page's delay is not valid. A ring reset clears all four delay valid bits (all
eight in revision 2.0), and a delay write sets the page's bit. So a slice that was reset alone cannot swap
to a page whose delay it has lost, and the firmware sees that ``armed`` stays
low on that slice.

Tap store
~~~~~~~~~

Three ``fakeregfile_64x64`` macros hold the taps, one 64-bit word each for
every page and band at address ``{page, band}``. In revision 2.0 they are
three ``fakeregfile_128x64`` macros, the same register file with one more
address bit, and the address is ``{page[2:0], band[3:0]}``. The word
layout, the write masks and the clock gates stay as below. Each tap is 20 bits, I in bits
9:0 and Q in bits 19:10 of its field.

====== ===================== ===================== =====================
SRAM   bits 19:0             bits 39:20            bits 59:40
====== ===================== ===================== =====================
word 0 own tap 0             own tap 1
word 1 own tap 2             own tap 3
word 2 lower neighbour (a)   upper neighbour (b)   own tap 4 (T = 5)
====== ===================== ===================== =====================

The write port is on ``ring_clk`` and writes one tap at a time with the
macro's bit mask. The read port is on ``clk`` and reads one band a cycle while
a page is active, never while none is (read enable low, taps read as zero).
The core reads only the active page, and the ring side writes only unlocked
pages, so a write and a read never meet on one address.

In revision 1.5 each port's clock passes a clock gate enabled by that port's
own registered enable. The read port is clocked while a page is active (the
read enable is the page control's ``active_valid`` register), and the write
port of one macro only for the ``ring_clk`` edge that writes into it (the ring
side's ``tap_write_enable`` register for that macro). The macro holds its read
data on an edge with the read enable low and without an edge alike. The
zero taps while no page is active come from the tap store's ``read_valid``
register, which follows the read enable by one cycle and clears the taps
whenever the cycle before made no read, so the taps are unchanged.

Resets alone
------------

Both resets are asynchronous active-low inputs, each synchronized inside its
own domain by a two-flop reset synchronizer. A domain is in reset from the
assertion of its reset pin until the second rising edge of its clock after the
release. Registers of the control logic take a synchronous reset from the
synchronizer. Datapath registers have none. In revision 1.1 ``rst_n`` also
has a reset synchronizer in the ``ring_clk`` domain, through which the ring
side sees a core reset.

Core reset alone (``rst_n``):
  The core drops its active page (taps read as zero, tap read enable low),
  drops ``armed`` and ``acknowledge``, sets its sticky core reset bit,
  clears a strobe error that it has not yet reported, and holds the output
  at zero with ``out_valid`` low until the next strobe and flush.
  ``in_valid``, the samples and the strobe are ignored while in reset. A strobe in the first cycle after the reset ends is taken as the
  first strobe. The answer register keeps its value.

  The ring side drops the handshake when it sees the core reset. It keeps
  its delays and their valid bits, its framing, refused and strobe error
  bits and its run tracking, and it forwards packets and answers reads
  throughout. With ``E1`` the first ``ring_clk`` edge after ``rst_n`` falls
  and ``R1`` the first after it rises, the events come in this order:

  1. From ``E1`` on, all four pages (eight in revision 2.0) are locked, and swap packets, tap writes
     and delay writes are refused with the sticky refused bit. At ``E1`` and
     ``E2`` the handshake still runs, so the ring side can raise a request
     for a swap accepted before ``E1`` and take an answer that the core gave
     before the reset.
  2. The output of the ring side's synchronizer on ``rst_n`` and the core's
     reset state each pass two ``ring_clk`` flops, so the ring side sees the
     core reset from ``E2``. At ``E3`` its handshake registers take it:
     ``request`` falls, the own query becomes outstanding, ``recovering``
     rises, the view of the active page is cleared and STATUS bit 15 is set.
     The own query is loaded at ``E3`` if ``request`` was already low, and at
     ``E4`` otherwise.
  3. The ring side holds its view until both the synchronizer on ``rst_n``
     has released (at ``R2``) and the synchronized reset state shows the core
     out of reset. With ``clk`` running the view ends at ``R4``. If ``clk``
     stops around the release, the view lasts until the core has left reset
     and the two flops have passed that on.
  4. At the first edge after the view has ended at which the synchronized
     ``acknowledge`` is low (``R5`` at the earliest), the ring side raises its
     own query. The core has seen ``request`` low by then, so it takes the
     query and answers it with no active page and, unless it has already
     answered a query that was on its way at the reset, the core reset bit.
     The answer unlocks the free pages, and ``recovering`` and ``request``
     fall.

  If ``rst_n`` falls within the setup time of ``E1``, steps 1 and 2 can each
  come one edge later. The output of the synchronizer on ``rst_n`` then
  reaches the page lock and the refusal logic within that edge. For a
  transfer at ``E1`` that would be taken without the reset, each register
  below samples the lock on its own (design review, DR-24):

  ============================= ==============================================
  register at ``E1``            outcome of a transfer due at ``E1``
  ============================= ==============================================
  DELAY p, value and valid bit  written, or unchanged
  tap write enable              the tap is written, or not
  tap write address and field   loaded, or kept from the previous tap write
  handshake registers           the swap is taken or not, and dropped with the
                                handshake either way
  refused bit                   set, or unchanged
  ============================= ==============================================

  A write can thus be made and reported as refused, or refused without a
  report. A tap can also be written at the page, band and field of the
  previous tap write, in the SRAM word of its own index. A release within the
  setup time of ``R1`` can delay step 3 by one edge. From ``E3`` until the
  answer, STATUS shows ``recovering``, ``request``, all four pages locked (PAGES all eight in revision 2.0),
  ``active_valid`` low and bit 15 set (interface specification, Registers).
  The reset may be of any length, and ``clk`` may stop around it.

  In revision 1.0 the ring side does not see a core reset itself. Its view
  stays as it was until the next answer, and a request that was high across
  the reset is answered with "no active page" and never applied. A reset while
  ``acknowledge`` is high is the exception (design review, DR-17). The ring
  side may already be taking the answer of the completed swap, so the reset
  must last at least three ``ring_clk`` cycles and a query must follow it.

Ring reset alone (``ring_rst_n``):
  The ring registers return to their reset values: all delay valid bits
  clear, the sticky bits clear, ``request`` low. The ring takes and forwards
  nothing while in reset. The core keeps its active page and delay. An armed
  swap is cancelled unless a strobe commits it first (Pages and swaps), and
  a committed one completes. On leaving reset the ring side ignores its
  input until it has seen ``ring_in_valid`` low, locks all four pages (eight
  in revision 2.0), and sends a query by itself. The answer unlocks the
  free pages.

  The tap write's page, band and field and the staged tap have no reset,
  and only the write enable takes the ring reset. So a ring reset at the
  edge that takes a tap write lets the tap be written whole at its own
  address or not at all, and a tap write taken one edge before a ring reset
  starts is written into the SRAM at the first edge of the reset, since the
  SRAM samples the write enable before the reset clears it.

Clock domains and crossings
---------------------------

``clk`` (888.9 ps) runs the datapath, the sequencer, the page control, the
delay SRAMs and the tap SRAM read port. ``ring_clk`` (10 ns) runs the ring
interface and the tap SRAM write port. They are asynchronous. Only these
signals cross:

======================= ================ ===================================
signal                  direction        scheme
======================= ================ ===================================
``rst_n``               pin to clk       reset synchronizer
``ring_rst_n``          pin to ring_clk  reset synchronizer
``rst_n`` (1.1)         pin to ring_clk  reset synchronizer, then two flops
core reset state (1.1)  core to ring     two-flop synchronizer
request                 ring to core     two-flop synchronizer
query, next page, D'    ring to core     held while request is high
acknowledge, armed      core to ring     two-flop synchronizer
answer register         core to ring     held while acknowledge is high
tap SRAM                ring to core     page lock and read enable
======================= ================ ===================================

The timing constraints bound every crossing path to one ``ring_clk`` period
with a maximum delay and no hold check.

The tap SRAM is written only on pages that the core does not read until a
handshake has passed. Every other crossing is a level that passes at least
two flops, and the data that goes with it is loaded before the level rises
and held while it is high. So the function holds at any ratio of the two
clock periods, as long as every crossing path stays within its bound of one
``ring_clk`` period. Timing is signed off at the rated periods only, and
counts in edges of one clock against events of the other (such as ``R4``,
or ``armed`` beside ``recovering`` for up to two ``ring_clk`` cycles)
assume the rated periods.

The ring side's synchronizer on ``rst_n`` asserts asynchronously, so its
output passes two more ``ring_clk`` flops before the handshake registers take
it, and all of them take it in the same edge. The core's reset state is the
output of the core's own reset synchronizer. It keeps the ring side's view of
the core reset until the core has really left reset, which matters when
``clk`` stops around the release.

Scan and clock gating
---------------------

Every flop except the two of each reset synchronizer is a scan flop. Chains 0
to 7 run on ``clk`` and chain 8 on ``ring_clk``, stitched by placement from
north to south. A register that the layout flow clones for fanout takes its
original's scan input, so the copy shifts in parallel with it and is not a
stage of its own. ``scan_en`` drives the test enable of every clock gate, so
shift reaches every register. The scan ports are declared in the RTL with the
outputs tied low until stitching.

Register groups with a load enable are clock gated by an integrated clock
gate of at least four registers: the delay line's pair and write data, the
FIR's shadow history and any history kept as a register file, the page and
configuration registers, and the ring staging registers. A gated register
with a synchronous reset takes the reset into its gate enable (enable = load
or reset), so that the reset acts when no load is decoded. In revision 1.1
the ring side's query flag, next page and D' are the exception. Their gate
takes either reset only while ``request`` is low (Pages and swaps), and the
reset lasts long enough for one such edge.

Revision 1.5 adds a clock gate in front of every SRAM clock pin, inside the
SRAM wrappers. Each gate is enabled by the register that the macro samples
as the enable of that port, so the gate passes exactly the edges at which
the macro acts, and ``scan_en`` opens it during shift like every other gate.
Each enable register is cleared synchronously by its domain's synchronized
reset, so a gate's enable only changes just after an edge of its clock,
every SRAM clock stops during a reset, and the first edge after it comes
with the first access.

==================================== ======== ============================== =================================
gate                                 clock    enable register                edges passed
==================================== ======== ============================== =================================
``u_delay_line.u_bankN.u_gate``      clk      ``bank_enable[N]``, delay line each read or write of bank N
``u_tap_store.u_wordN.u_read_gate``  clk      ``active_valid``, page control every edge while a page is active
``u_tap_store.u_wordN.u_write_gate`` ring_clk ``tap_write_enable[N]``, ring  each write into word N
==================================== ======== ============================== =================================

Floorplan
---------

The block is a strip, five times as high as it is wide, because the slice
column puts the receive path against its north edge and the combiner against
its south edge. The data flows from north to south:

1. input registers and analysis filter,
2. forward FFT,
3. the delay line, with its four SRAMs stacked in one column flush with the
   east core edge (R0, pins facing west into the logic) over the middle of
   the strip,
4. beside them the window registers, the FIR histories and the FIR, with the
   three tap SRAMs on the west core edge (MY, pins facing east) at the height
   of the FIR's tap registers, and the ring interface and page control next to
   them,
5. inverse FFT, synthesis filter and output registers.

The west-edge pins (clocks, resets, strobe and ring) lie outside the tap
SRAM stack's span, because its obstruction covers M1 to M4 there. Halos of
1 um around the SRAMs and soft blockages at their pin faces leave room for
the hold buffers that their inputs need.

The outline is derived from the scan netlist. At RTL freeze (OWN_TAPS = 5,
the RTL of commit ``79fc1ca``) the standard cells after the scan swap take
6,872 um2 and the seven SRAMs 3,511 um2 (4 x 16.72 x 42.0 and
3 x 8.36 x 28.0), 10,384 um2 together. At 54% this needs a core of
19,229 um2. A die five times as high as it is wide with a 2.16 um margin
comes out at 64.628 x 323.140 um (20,884 um2). Its rows give a core of
60.264 x 318.6 um, 19,200 um2, so the starting utilization is 54.08%. These
figures are fixed from RTL freeze on.

Clocking
--------

The core clock enters at the west edge near mid-height and is distributed by
one tree with a trunk along the strip and branches across it. The port
registers at the north and south ends are held within 30 ps of the mean
arrival (5% of the period would be 44 ps), so the tree is balanced over the
whole block. The SRAM clock pins are taken off the tree while it is built and
then hung on leaf buffers near them, because their large pin capacitance
would slow a whole leaf. The ring clock has a small tree near the west edge
for the ring interface and the tap SRAM write ports.

In revision 1.5 each SRAM clock pin is driven by its clock gate, and the gate
takes the place of the leaf buffer copy. Its clock input comes off the tree
while the tree is built and is then fed from the input of the register leaf
buffer nearest to the SRAM pin. The gate is placed halfway between that buffer
and the pin and sized like the copy (ICGx4, for the pin's 25 fF), so the SRAM
is clocked with the registers around it, with the gate's delay in place of the
buffer's. The gates are connected before the setup and hold repair of the
clock tree stage, which therefore sees their enables and the SRAM inputs
with the new clock arrival. The enable registers hang on register leaves of
the same tree, one leaf buffer below the gates' feeds, so an enable has
nearly a whole cycle of setup. Its hold at the gate gains a leaf buffer's
delay only where the register and the gate share a branch, and
``active_valid`` feeds three read gates on different branches, so the
clock-gating hold of every gate is left to the repair and the sign-off at
FF.

Power
-----

M1 and M2 rails, M5 and M6 straps over the cells and the SRAMs (whose supply
pins are on M4), and M7 straps, which are the block's supply pins. M8 and M9
belong to the chip's grid, and the drop analysis is fed where the chip's M8
straps cross the block's M7 straps (integration notes).

Compact floorplan
-----------------

The compact derivative is revision 1.1 on a smaller outline, for a chip
that wants the sixteen copies in less area. The RTL, the function, the
clocks, the port budgets, the pins by side and their order, and the latency
(P = 33) are those of revision 1.1. Only the outline and what follows from
it change, and nothing is added to the logic to make it fit.

Outline
~~~~~~~

The outline is derived from the same frozen 10,384 um2 of standard cells and
SRAMs as the 1.125 GHz block, at 65% instead of 54%. That needs a core of
15,975 um2. With the die five times as high as it is wide and the same
2.16 um margin, the die comes out at 59.144 x 295.720 um (17,490 um2, 16%
less than 20,884 um2). Its rows give a core of 54.810 x 291.330 um (1,015
sites by 1,079 rows), 15,968 um2, so the starting utilization is 65.03%.
The layout flow takes the frozen area and the 65% from its settings, so the
outline does not follow the netlist.

The layout of the 1.125 GHz block (release 1.3) shows where the cells go.
Its figures by unit are below (``scripts/unit_figures.py`` on the finished
layout of 1.3; the spans hold 80% of a unit's cells, and the wire is that of
the nets that the unit drives).

==================== ====== ========= =============== =========
unit                 cells  area um2  y span um       wire um
==================== ====== ========= =============== =========
analysis filter       4,399     745    290 to 316       12,594
forward FFT           4,811     738    253 to 293       15,293
delay line            1,099   3,019    165 to 241       20,360
tap store                70     709     90 to 167        3,735
subband FIR          20,619   3,434     79 to 247       70,637
inverse FFT           5,115     800     38 to 68        14,695
synthesis filter      5,483     921      6 to 31        15,334
control and ring        853     141    from 66 to 290    4,471
flow buffers          5,881     463    47 to 270        53,041
clock tree              510      96    28 to 292        13,672
==================== ====== ========= =============== =========

The delay line and tap store areas include their SRAMs (2,809 and 702 um2).
The sample input and output stage (136 cells, 25 um2) sit at the two ends.
The FIR holds 42% of the cells, 45% of the standard cell area and a third
of the wire, and it lies beside the delay SRAM column over the column's whole
height. Every other unit keeps to its own band of the strip.

SRAMs
~~~~~

The SRAMs keep the places that the data flow gives them in the
1.125 GHz block. The delay SRAMs are read into the window registers at the
north end of the FIR and written from the forward FFT, so their column
(4 x 42 um and three 0.54 um gaps, 169.62 um) stays flush with the east core
edge in R0 over the middle of the strip, from 62.2 to 231.8 um. Its top is
set from the SRAM heights alone and the gaps stack downwards, as in the
1.125 GHz block, so the column sits 0.8 um below the middle. The tap SRAMs
feed the FIR's tap registers and are written from the ring interface, so
their column (3 x 28 um and two gaps, 85.08 um) stays flush with the west
core edge in MY, from 62.7 um up to the middle of the strip at 147.8 um.
Each SRAM keeps its 1 um halo and the 4 um soft blockage at its pin face.

The FIR and the delay line use the space between the columns. Between the
halos it is 27.73 um wide along the tap column (37.09 um above it), against
33.18 um (42.54 um) in the 1.125 GHz block. The read data of the tap SRAMs
(3 x 64 bits) leaves their east face, and the window data leaves the delay
SRAMs' west face, on the horizontal layers. Along the 85 um of the tap
column M4 and M6 give 1,772 and 1,329 tracks across the channel.

Pins
~~~~

The pins are those of the 1.125 GHz block, shape for shape and in the same
order on every edge. The north and south pins keep their x positions
(19.9 to 28.3 um and 27.5 to 35.7 um), which lie well inside the narrower
edges. The west and east pins move down with the middle of the strip, by
13.632 um (284 M4 tracks), so the west window still starts 4 um above the
middle, 4.1 um clear of the tap SRAM column. The scan inputs start 4.1 um
above the delay SRAM column and the scan outputs end 6.3 um below it, both
outside its 1 um halo.

=============== ====== ===== =============================
edge            pins   layer span
=============== ====== ===== =============================
north               25 M5    x 19.9 to 28.3 um
south               29 M5    x 27.5 to 35.7 um
west                39 M4    y 151.9 to 161.3 um
east                19 M4    north and south of the delay SRAMs
=============== ====== ===== =============================

Power grid
~~~~~~~~~~

The grid is that of the 1.125 GHz block (Power), and the straps over the tap
SRAMs that release 1.3 added by an ECO are part of it from the start. The
power grid stage gives the tap SRAMs a grid of their own, with M5 straps on
a 1.08 um pitch and M6 straps on a 2.7 um pitch for each net, cut down to
their M4 supply pins and up to the M7 straps.

The M7 straps keep their width (0.544 um) and their offset from the core
edge, but their pitch goes from 10.8 to 9.6 um per net. At 10.8 um the
narrower core would hold five pairs, and only one strap of each net would
lie over the delay SRAM column (core x 38.1 to 54.8 um), whose four SRAMs
draw two thirds of the SRAM power. At 9.6 um the core holds six pairs, at
core x 1.0 to 49.0 um, so two straps of each net cross the delay column and
the tap column keeps its strap at 1.0 um. The pitch is 150 M7 tracks. The
chip's M8 straps (21.6 um per net, the first VDD strap 10.8 um above the
south edge) meet them at 84 VDD and 78 VSS points, against 90 and 84 in the
1.125 GHz block.

The block draws the same power (56.4 mW on the workload in 1.3) on 16% less
area. Its drop in 1.3 is 8.1 mV (1.16%) on VDD and 7.4 mV (1.06%) on VSS.
With five pairs the feed points would carry 29% more current each, and if
the whole drop lay in the straps and feeds it would reach 10.6 mV (1.52%),
over the 1.5% that leaves the chip half of each rail. The six pairs keep
the current per feed point within 8% of 1.3's, so we expect about 8.7 mV
(1.25%). The static analysis of the sign-off decides, with the SRAMs among
the points that it reports.

Clocks
~~~~~~

The clock structure is that of Clocking. The trunk of the core tree is
27 um shorter, and the ring tree serves the same cells near the west edge.

Density
~~~~~~~

The table gives the standard cell area of the finished 1.3 layout by unit
(flow buffers and clock tree shared out by unit) against the room for it in
each band of the compact core. The middle band runs along the delay SRAM
column and its halos, less the tap SRAM column and its halos. Its room is
given with and without the two pin channels (1,035 um2), which global
placement leaves empty and which legalization and repair may use.

======== ============== ======== ========== ========= ======= ===========
band     y um           room um2 net of     cells um2 density net density
                                 channels
======== ============== ======== ========== ========= ======= ===========
north    232.8 to 293.5    3,325      3,325     1,613     49%    49% (36%)
middle   61.2 to 232.8     5,550      4,515     4,094     74%    91% (75%)
south    2.2 to 61.2       3,236      3,236     1,874     58%    58% (43%)
======== ============== ======== ========== ========= ======= ===========

The figures in parentheses count the 1.3 cells in the bands of the
1.125 GHz core in the same way. The middle band cannot take all that lies
beside the delay column in 1.3, so part of the FIR has to move past the
column's ends. Global placement sees the netlist before the flow adds
buffers and clock tree (about 440 um2 of them in the middle band), so it
places about 3,650 um2 of logic there. At a target density of 0.74 the
band's net room holds 3,340 um2 of it, and about 300 um2 of the FIR moves
north and south, where the other bands have room. The buffers added later
bring the middle band to about 84% of its net room. Over the whole core the
finished cells are expected at 69% of the core (11,092 um2 in 1.3), and the
layout must end below 75%. Whether the middle band routes is decided by the
global route's overflow and the router's violations, which a density
ceiling would only approximate.

Low-power revision
------------------

Revision 1.5 is revision 1.1 with a clock gate in front of every SRAM clock
pin (Scan and clock gating), laid out on the compact floorplan as release
1.5. The function, the clocks, the port budgets, the outline, the pins shape
for shape, the grid with its M7 straps and feed points, and the latency
(P = 33) are those of release 1.4, so a chip floorplan for 1.4 takes 1.5
unchanged. The goal is at most 48.0 mW a copy on the workload at 1.125 GHz,
15% below the 56.5 mW of release 1.4, with at least 10 ps of setup slack left
at SS beyond the 27 ps uncertainty.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

In release 1.4 the SRAMs take 34.5 mW of the 56.5 mW. Of that, 11.6 mW is
the fixed figure of the requirements (2.0 mW a delay SRAM and 1.2 mW a tap
SRAM) and 22.9 mW comes from the SRAMs' Liberty views, almost all of it on
their clock pins. The views charge 1.345 pJ on each rising and each falling
clock edge whether or not the macro is enabled, so each clock pin costs
3.03 mW at 1.125 GHz and 0.27 mW at 100 MHz. The workload keeps the delay
line running for only a fifth of its length, because most of it loads taps
over the ring. The activity of the 1.4 sign-off gives these duties:

====================== ============================== ========
pin                    enable                         duty
====================== ============================== ========
delay SRAM ``clk``     ``ce_in``, each bank           4.4%
tap SRAM ``rclk``      ``ren_in``, all three          19.3%
tap SRAM ``wclk``      ``wen_in``, each word          5.4%
====================== ============================== ========

Expected saving
~~~~~~~~~~~~~~~

With the gates each clock pin switches only in the cycles that its enable
gives. On the workload that removes 4 x 3.03 x 0.956 = 11.6 mW at the delay
SRAMs, 3 x 3.03 x 0.807 = 7.3 mW at the tap read ports and 3 x 0.27 x 0.946
= 0.8 mW at the tap write ports, about 19.7 mW, which would bring the copy to
about 37 mW. The saving rests on the SRAMs' typical-only views and is an
estimate. In steady operation, with a page active and the delay line
running, the delay SRAMs are clocked in 4 of 16 cycles and the tap read port
in every cycle, so the saving there is 4 x 3.03 x 0.75 = 9.1 mW at the delay
SRAMs and 0.8 mW at the write ports. The ten gates add about 0.1 mW on their
clock inputs. In the standard cells the gates change little beyond that,
because the leaf buffer copies that they replace carried only the SRAM pins.

The whole saving lies in the charge that the SRAMs' views put on a clock
edge while the macro is disabled. A real macro spends little on such an edge
beyond its pin (25 fF at 0.7 V is about 14 uW at 1.125 GHz). The goal is
judged on the workload, which streams for the last 4.5 us of its 23.5 us
(from 19.0 us, once a page is active). In steady operation, with a page
active and the delay line running, the copy draws more than on the
workload, because the tap read ports and the datapath then run in every
cycle. The power in that window is given beside the workload's in the run
record. The SRAM clocks of a copy also start in two steps, the delay SRAMs
at the first strobe (about 3 mW a copy on the views' figures) and the tap
read ports at the first swap (about 9 mW), and the sixteen copies take each
step in the same cycle on the shared strobe (integration notes).

Eight-page revision
-------------------

Revision 2.0 is revision 1.5 with eight tap pages instead of four, laid out
on the compact floorplan as release 2.0. A slice then holds one active page,
one pending during a swap and up to six that firmware loads over the ring
ahead of time. Loading one page on all sixteen slices takes 7,168 ring
cycles, about 72 us (16 bands x 7 taps of three words and an idle cycle a
slice at 100 MHz, 54 us without the idle cycles), so with six free pages a
fading channel can run six steps ahead of the ring instead of two.
Firmware sees the new page numbers, hence the new major revision. The
datapath, word widths and rounding, ``OWN_TAPS`` = 5, delays 0 to 127, the
swap point, start-up and flush, each reset alone, scan, the SRAM clock gates
and the latency B + 16 D + P with P = 33 are those of revision 1.5. The
outline, pins shape for shape, grid, M7 straps, feed points, clocks and port
budgets are those of release 1.4, so release 2.0 drops into the slot of a
1.4 or 1.5 copy.

Pages
~~~~~

Everything that names a page carries three bits: the tap write's page, the
swap's page, the DELAY registers (eight of them, at 0x04 to 0x0B), the page
lock, the next page that crosses to the core with a swap, the core's active
and pending page and the answer. The packet fields, the PAGES register and
the CONFIG page count are given in the interface specification (Revision
2.0). Each new field lies in bits or at addresses that revision 1.1 ignores
or reads as zero, so firmware for revision 1.1 that uses pages 0 to 3 and
writes zero to the bits that it ignores runs unchanged. Firmware that sets
an ignored bit can name a page from 4 to 7 without meaning to. A tap write
with argument bit 0 set goes to page ``p`` + 4, and a swap with argument bit
2 set names page ``p`` + 4, which is refused while that page has no valid
delay.

The rules of Pages and swaps, Page lock and Resets alone hold with eight
pages. Outside recovery at most two pages are locked, the active one while
``active_valid`` is high and the pending one of a swap, and all eight while
recovering and from E1 of a core reset. A ring reset clears all eight delay
valid bits. The page fields keep the load groups of revision 1.5, each of
three bits. The next page crosses in the group held while ``request`` is
high, and the answer register holds all three bits of the active page
without a reset. A core reset in the setup time of E1 can still put a tap
at the place of the tap write before it (Resets alone), now on any of the
eight pages.

A scan test shifts random values through the SRAM wrappers' enable and
address registers with the gates open, so every tap is lost and firmware
reloads the pages after scan, as in revision 1.5.

Tap store
~~~~~~~~~

The three tap SRAMs are ``fakeregfile_128x64``, the register file of
revision 1.5 with one more address bit and the same Liberty timing and
power. The word for page ``p`` and band ``b`` is at address ``16 p + b``.
The read address is the core's active page and the band, and the write
address is the tap write's page and band, both registered as before. The
read data reaches the FIR's tap registers over the same path, so the SRAM
read paths keep their timing.

Tap SRAM column
~~~~~~~~~~~~~~~

The taller macros (33.6 um against 28.0 um) take the column from 85.0 to
101.9 um. The floorplan stacks them as before, from the top down with a gap
that the placement snaps to the grid (0.528 um here). It stays flush with
the west core edge in MY with its top at the middle of the strip, so the
west pins stay 4.1 um above it, and it reaches 16.8 um further south:

====== =============== ===============
SRAM   1.4 y um        2.0 y um
====== =============== ===============
word 0 119.856-147.856 114.240-147.840
word 1 91.344-119.344  80.112-113.712
word 2 62.832-90.832   45.984-79.584
====== =============== ===============

Word 2 now lies beside the inverse FFT (38 to 68 um in 1.3) and below the
FIR's span, so its read data, its read gate and the hold of its inputs are
not assumed to keep their 1.5 timing. The sign-off times them, and the run
record gives each tap SRAM's worst read path and the hold of its inputs and
gate. The south band loses about 150 um2 of its 3,236 um2 and keeps the 1.3
cells at 61%. Along the column the channel to the delay SRAM column keeps its
27.73 um between the halos, and M4 and M6 give 2,122 and 1,591 tracks across
it for the 3 x 64 read data.

The outline is release 1.4's, fixed at a die of 59.144 x 295.720 um and a
core of 54.810 x 291.330 um. The layout flow keeps deriving it from the
frozen 10,384 um2 at 65%, and that setting must not take the larger macros,
because 140.5 um2 more would give a die of about 17,720 um2, over the
17,520 um2 limit. The macros add 3 x 8.36 x 5.6 = 140.5 um2, 0.88% of the
core, so the starting utilization is 65.9% instead of 65.03%. The layout must
still end below 75%. Scan chain 8 on ``ring_clk`` grows by the 36 flops of
the four new delay registers and the wider page fields.

The tap SRAMs get the grid of release 1.4: M5 straps on a 1.08 um pitch and
M6 straps on a 2.7 um pitch of each net over each macro, cut down to its M4
supply pins and up to the M7 straps. The 128-word macro's LEF has 45 VDD
pin stripes on M4 against 19, so its current spreads over more vias. The
M7 straps keep their pitch of 9.6 um and their offset, the tap column keeps
its strap at core x 1.0 um, and the chip's M8 straps meet them at the same
84 VDD and 78 VSS points.

Power while streaming
~~~~~~~~~~~~~~~~~~~~~

The goal of release 2.0 is judged while samples stream: from the first
cycle of the workload in which a page is active and the delay line runs to
the end of the workload. In the testbench's time that is from 18,973 ns,
the ``clk`` edge at which the core's ``active_valid`` rises after the first
swap, to 23,498 ns, where the workload ends. The sign-off configuration
gives the window in those nanoseconds. The workload's packets and samples
are those of release 1.5, so the figures compare, and the run record gives
the whole workload's figure beside it and 1.5's power in the same window.
Release 1.5 draws 62.0 mW a copy in a window 0.1 us shorter at the start and
0.6 us at the end (19.1 to 22.9 us), and the goal is 64.0 mW. The tap SRAMs
have the same Liberty power as before, and the fixed SRAM figure of the
power analysis rises by 3 x 0.24 = 0.72 mW. The added logic is about 40
flops on the ring side, on a gated ``ring_clk``, and one more bit in the
core's page, answer and read address registers on ``clk``, so we expect
about 62.7 mW. The drop is judged at the streaming power, with 1.44 mW for
each tap SRAM (the 1.2 mW of the 64-word macro scaled by its Liberty area)
and 2.0 mW for each delay SRAM. Release 1.5 dropped 1.18% on VSS at its
streaming power, and the 0.7 mW more at the tap column should keep 2.0 below
1.3% on each rail.
