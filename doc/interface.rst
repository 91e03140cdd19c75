Subband convolver interface
===========================

This is what the chip sees of the subband convolver at its pins: the sample
buses, the frame strobe, the register ring and the scan ports, with every
packet, register and status bit. The arithmetic and the cycle timing inside
the block are in the specification. Both documents describe revision 1.1.
Where revision 1.0 behaves differently around a core reset, they say what it
does. The last section gives what revision 2.0, with eight tap pages,
changes.

Ports
-----

======================= ===== ====== ========== ===== ==========================================
port                    dir   width  clock      edge  function
======================= ===== ====== ========== ===== ==========================================
``clk``                 in    1                 west  core clock, 888.9 ps
``rst_n``               in    1      async      west  core reset, active low
``ring_clk``            in    1                 west  ring clock, 10 ns
``ring_rst_n``          in    1      async      west  ring reset, active low
``in_valid``            in    1      clk        north input sample valid
``in_i``, ``in_q``      in    12     clk        north input sample, signed
``out_valid``           out   1      clk        south output sample valid
``out_i``, ``out_q``    out   14     clk        south output sample, signed
``frame_strobe``        in    1      clk        west  frame strobe, one cycle
``ring_in_valid``       in    1      ring_clk   west  ring word valid
``ring_in_data``        in    16     ring_clk   west  ring word
``ring_out_valid``      out   1      ring_clk   west  forwarded word valid
``ring_out_data``       out   16     ring_clk   west  forwarded word
``scan_en``             in    1                 east  scan shift enable
``scan_in``             in    9                 east  scan chain inputs
``scan_out``            out   9                 east  scan chain outputs
======================= ===== ====== ========== ===== ==========================================

All ports are registered inside the block, except the clocks, the resets
(which go to reset synchronizers) and the scan ports. Scan chains 0 to 7 are
clocked by ``clk`` and chain 8 by ``ring_clk``. In functional use ``scan_en``
is held low.

Sample buses
------------

The input bus carries one sample a cycle and has no backpressure. A cycle with
``in_valid`` low is taken as a zero sample. Samples are ignored during a core
reset and until the first frame strobe after it.

The output bus carries one sample a cycle once ``out_valid`` has risen. After
a core reset ``out_valid`` is low and ``out_i`` and ``out_q`` are zero. The
first strobe after the reset starts the stream, and ``out_valid`` rises 192
cycles after that strobe (with ``OWN_TAPS`` = 5; 16 cycles fewer for each tap
less). It then stays high in every cycle, across page swaps, until the
next core reset. Output sample ``y[j]`` is on the pins 63 cycles after input
sample ``x[j]``, and the channel's bulk delay D adds ``16 D`` cycles to the
response inside it.

Frame strobe
------------

``frame_strobe`` is high for one cycle. The first strobe after a core reset
sets the block phase, and the sample in the next cycle is the first of a
block. Every later strobe must come a multiple of 16 cycles after it. Such a
strobe commits an armed swap, and does nothing otherwise. A strobe off that
grid is ignored and sets the strobe error bit, which the next page answer
reports unless a core reset clears it first. The chip's timing block issues
the strobe on firmware command, after firmware has read ``armed`` from every
slice.

Register ring
-------------

The ring is a daisy chain of the sixteen slices on ``ring_clk``. A word on
``ring_in_data`` in one ring cycle is on ``ring_out_data`` in the next, changed
or not, unless the slice drops it. Words are 16 bits, and ``ring_out_data`` is
zero while ``ring_out_valid`` is low.

Framing
~~~~~~~

A packet is one unbroken run of words with ``ring_in_valid`` high. Packets
must be separated by at least one cycle with ``ring_in_valid`` low. The first
word is the header:

====== ==========================================================
bits   field
====== ==========================================================
15     reply flag
14     broadcast flag
13:10  hop count
9:8    opcode
7:0    argument
====== ==========================================================

============= ====== ======= ===================================================
packet        opcode words   argument and data
============= ====== ======= ===================================================
write         0      2       argument = register address; word 1 = data
read          1      2       argument = register address; word 1 = any, replaced
write tap     2      3       argument = {page[1:0], band[3:0], 00}; word 1 bits
                             15:13 = tap index, bits 9:0 = I; word 2 bits 9:0 = Q
swap          3      1       argument bit 7 = query flag, bits 1:0 = page
============= ====== ======= ===================================================

Bits not listed are ignored. Tap indices 0 to ``OWN_TAPS``-1 are the own
taps, 6 is the lower neighbour tap (a) and 7 the upper neighbour tap (b).
Other indices are refused with the sticky refused bit, and nothing is
written.

Addressing and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~

A slice treats a packet by its header:

- Reply flag set: forwarded unchanged and never decoded, whatever the hop
  count.
- Broadcast flag set: taken by every slice and forwarded unchanged. A read is
  never broadcast: a broadcast read is forwarded unchanged and taken by none.
- Hop count zero: taken by this slice. A write, tap write or swap is consumed
  (not forwarded). A read is forwarded as its reply: the header with the reply
  flag set, and word 1 replaced by the value that the register holds in the
  ring cycle in which word 1 arrives. A change at the edge that ends that
  cycle shows only in a later read.
- Hop count above zero: forwarded with the count decreased by one.

So a packet for slice ``s`` (counted from the ring's input) carries hop count
``s``, and the reply of a read travels through the slices after it unchanged
and leaves the last slice to firmware.

A slice checks the length of every run that is not a reply against its
opcode. A run of the wrong length is discarded: nothing in it is taken, even
if it was addressed to this slice, and the sticky framing error bit is set.
A read of the wrong length addressed to this slice still leaves as a reply of
the same length with word 1 replaced, since it is forwarded word by word
before its length is known. It sets the framing error bit like any run of
the wrong length, and has no other effect. A write, tap write or swap takes
effect at the clock edge that ends the first idle cycle after its last word,
so a read sent after one idle cycle already sees it.

Registers
---------

======== =========== ===== ==================================================
address  register    type  contents
======== =========== ===== ==================================================
0x00     STATUS      RO    see below
0x01     CLEAR       W     write 1 to a sticky bit position to clear it;
                           reads as zero
0x02     CONFIG      RO    bits 2:0 = ``OWN_TAPS``
0x04+p   DELAY p     RW    bits 6:0 = bulk delay D of page p, bit 15 = valid
                           (read only, set by a write, cleared by ring reset)
======== =========== ===== ==================================================

Other addresses read as zero and ignore writes. A delay write to a locked page
is refused with the refused bit. Writes to read-only bits are ignored.

STATUS bits:

===== ================= ========== =========== ====================================================
bits  name              after ring after core  meaning
                        reset      reset (1.1)
===== ================= ========== =========== ====================================================
1:0   active_page       0          0           active page, from the last answer
2     active_valid      0          0           a page is active, from the last answer
3     armed             core's     0           the core holds an armed swap (synchronized)
4     request           1          1           a swap or query was accepted and is not yet answered
6:5   pending_page      0          0           page of the outstanding or last swap
7     recovering        1          1           waiting for the answer to the own query after either
                                               reset (in 1.0 after a ring reset only)
11:8  locked            1111       1111        page p locked (bit 8 + p)
12    framing_error     0          kept        sticky: a run of the wrong length was seen
13    refused           0          kept        sticky: a write or swap was refused
14    strobe_error      0          kept        sticky: the core saw a strobe off the grid
15    core_reset        0          1           sticky: the core was reset
===== ================= ========== =========== ====================================================

The "after ring reset" column is the value in the first cycles after a ring
reset ends: the ring side has raised its own query. The "after core reset"
column is the value in revision 1.1 while the ring side recovers from a core
reset, from the edge after its handshake registers have taken the reset until
the answer to its own query (specification, Resets alone). Bits 12 to 14 keep
their values through a core reset. Two bits can lag behind the others there.
``pending_page`` changes one edge later if ``request`` was high when the
reset was taken. ``armed`` crosses on its own synchronizer and can read 1
beside ``recovering`` for up to two ``ring_clk`` cycles, for as long as
``clk`` is stopped if it stops before ``rst_n`` falls, and at power-up until
``clk`` runs. In revision 1.0 a core reset changes no ring register. STATUS
keeps its old view, ``armed`` falls, and bit 15 is set only by the next
answer. Once the answer to the own query arrives, ``request`` and
``recovering`` fall and ``locked`` shows only the active page.

The core's sticky bits (14 and 15) arrive with each answer and are ORed into
the status. The core sets its core reset bit on every core reset, so the
first answer after one reports it. In revision 1.1 the ring side also sets
bit 15 itself when it takes the core reset, and holds it set for as long as
it sees the reset. A set of bit 14 or 15 wins over a CLEAR in the same
cycle. So a CLEAR of bit 15 has no effect while the ring side sees a core
reset, and one that comes after that but before the answer to the own query
is undone by the answer, which reports the same reset again. Firmware should
therefore clear bit 15 only after ``recovering`` has fallen, or it counts one
reset twice. A ring reset clears the ring side's sticky bits, and it wins
over a core reset that the ring side sees in the same cycle. So a core reset
bit delivered just before a ring reset is lost with them. If the two resets
overlap, bit 15 is set again after the ring reset, at the latest by the
answer to the own query.

Swap sequence
-------------

Firmware swaps all sixteen slices from page 0 to page 1 like this:

1. Write the taps of page 1 with tap write packets, and its delay with a
   write to DELAY 1, on every slice (broadcast if they are the same).
2. Send a swap packet for page 1 (broadcast or one a slice).
3. Read STATUS from every slice until all show ``armed``.
4. Have the timing block issue one frame strobe on the grid.
5. Read STATUS until every slice shows ``active_page`` = 1 and ``request``
   low. Page 0 is then free.

The new page takes effect at a fixed block after the strobe, the same on
every slice (see the specification, Pages and swaps). Page 1's taps and delay
cannot be written between steps 2 and 5 because the page is locked.

Outcomes where requests meet
----------------------------

==================================================== ==============================================================
case                                                 outcome
==================================================== ==============================================================
tap or delay write to the active page                refused, sticky refused bit, nothing written
tap or delay write to the pending page               refused, sticky refused bit
tap or delay write to any page while recovering      refused (all four pages are locked)
tap write to a free page during a swap               written; the core never reads a free page
swap packet while ``request`` is high                refused, sticky refused bit
swap packet while recovering                         refused, sticky refused bit
swap naming the active page                          refused, sticky refused bit
swap to a page whose delay is not valid              refused, sticky refused bit
query while ``request`` is high                      refused, sticky refused bit
strobe in the cycle the core arms                    a strobe commits only if ``armed`` was already high while the
                                                     strobe was on the pins; a strobe in the cycle at whose end
                                                     the core arms changes nothing
on-grid strobe while armed                           commits the swap, except at the two edges given in the rows
                                                     above and below; a committed swap completes whatever the
                                                     request does
off-grid strobe while armed                          ignored, strobe error; the swap stays armed
strobe while a committed swap fills                  changes nothing
request falls while armed (ring reset)               the swap is cancelled, ``armed`` falls, unless a strobe
                                                     commits it first (below)
request falls after the strobe (ring reset)          the swap completes, no acknowledge for it
query after a ring reset during a committed swap     answered after the swap completes, with the new page
ring reset in the middle of a packet                 nothing of it is taken; the words already forwarded reach the
                                                     next slice as a short run, which it discards with a framing
                                                     error
ring reset ends in the middle of a run               the rest of the run is neither taken nor forwarded
first ring cycle after a ring reset                  the slice raises its own query; every word is ignored until
                                                     ``ring_in_valid`` has been low
swap packet in the first cycles after a ring reset   refused (recovering), sticky refused bit
CLEAR write in the cycle an answer sets bit 14 or 15 the bit stays set
tap write, delay write or swap packet that takes     judged by the locks and ``request`` as they were before that
effect at the ``ring_clk`` edge that takes an answer edge
off-grid strobe sampled at the edge at which the     the strobe error goes out with the following answer
core loads an answer
on-grid strobe while armed and ``request`` falls     a strobe sampled at the first or second ``clk`` edge after
(ring reset)                                         ``request`` falls commits the swap, which completes without
                                                     acknowledge. One sampled at the third edge, at which the armed
                                                     swap is dropped, commits nothing, although ``armed`` was high
                                                     while it was on the pins (each edge one later within the first
                                                     flop's setup time, as in the specification's Pages and swaps,
                                                     step 1)
tap write whose taking edge meets the start of a     written whole at its own address or not at all
ring reset                                           (specification, Resets alone)
tap write taken one edge before a ring reset starts  written into the SRAM at the first edge of the reset
two packets without an idle cycle between            one run of the wrong length, discarded with a framing error
STATUS read while ``armed`` changes                  the synchronized value of the cycle in which word 1 arrives
tap SRAM write and read on one address               cannot happen: writes go to unlocked pages, reads to the active
                                                     one
==================================================== ==============================================================

Around a core reset the two revisions differ. The table gives both. E1 and
E2 are the first and second ``ring_clk`` edges after ``rst_n`` falls, and the
order of events after them is given in the specification (Resets alone).

================================================ ==================================================== ====================================================
core reset                                       revision 1.1                                         revision 1.0
================================================ ==================================================== ====================================================
with no request high                             The ring side clears its view and runs its own       The ring side keeps showing the old active page,
                                                 query. STATUS comes to show no active page and bit   also one whose answer it has just taken, until
                                                 15 without a query from firmware.                    firmware queries. The answer shows no active page
                                                                                                      and the core reset bit.
while a request is taken, armed or committed     The active page is dropped. The request, the ring    The active page is dropped, and ``armed`` and
                                                 side's own query included, is neither applied nor    acknowledge fall. The request, high across the
                                                 answered. The ring side drops it and runs its own    reset, is answered "no active page" with the core
                                                 query, whose answer shows no active page. A swap     reset bit and never applied.
                                                 must be sent again.
while answering (acknowledge high)               The ring side can still take the held answer at E1   The active page is dropped and acknowledge falls.
                                                 or E2, and then clears its view as above. The answer With a reset of at least three ``ring_clk`` cycles
                                                 does not change while the ring side takes it.        the ring side takes either the completed swap's
                                                                                                      answer, if its synchronizer already held
                                                                                                      acknowledge, or "no active page" with the core reset
                                                                                                      bit. A shorter reset can change the answer while the
                                                                                                      ring side takes it (design review, DR-17), so a
                                                                                                      query must follow every core reset.
short, with a request still on its way           The request reaches the core after it has left reset The core takes the request as a new one. A swap is
                                                 and seen ``request`` low. A swap is taken but never  armed and applied, and the first strobe can commit
                                                 armed, and the core waits in idle for ``request`` to it with block 0 marked. The answer carries the core
                                                 fall. A query is answered, which clears the core     reset bit.
                                                 reset bit, but the ring side does not take that
                                                 answer. The ring side then runs its own query, whose
                                                 answer lacks the core reset bit, and bit 15 is set
                                                 anyway.
swap packet, tap write or delay write            Refused with the sticky refused bit, from E1 until   Taken or refused as without the reset, by the ring
                                                 the answer to the own query.                         side's old page lock.
transfer at E1 with ``rst_n`` in its setup time  A tap or delay write is made or not, and the refused Taken as without the reset.
                                                 bit set or not, each on its own, and a tap can land
                                                 at the previous tap write's place (specification,
                                                 Resets alone). A swap is dropped with the
                                                 handshake, without an answer.
read or STATUS read                              Answered and forwarded. STATUS shows all pages       Answered, with the ring side's view unchanged.
                                                 locked from E1 and the values of the "after core
                                                 reset" column once the handshake registers have
                                                 taken the reset.
CLEAR of bit 15                                  No effect while the ring side sees the reset. After  The bit is cleared, and the next answer sets it
                                                 that and before the answer to the own query, the     again.
                                                 answer sets the bit again.
``ring_rst_n`` low at the same time              The slice recovers until both resets have ended and  The ring side's own query is answered once the core
                                                 runs one own query after the later release. Its      has left reset, with no active page and the core
                                                 answer shows no active page. The ring reset clears   reset bit.
                                                 bit 15, and the bit is set again after it, by the
                                                 ring side's view of the core reset if that is still
                                                 on, or else by the answer.
first ring cycle after the ring side's view ends The ring side raises its own query once the          The ring side has no view of the core reset.
                                                 synchronized acknowledge is low. Swap packets, tap
                                                 writes and delay writes are still refused
                                                 (recovering), and reads are answered.
first ``clk`` cycle after the reset              A strobe there is the first strobe, and samples      As in revision 1.1, except that a request high there
                                                 before it are ignored. A request high there is taken is answered "no active page" with the core reset
                                                 only after the core has seen it low.                 bit.
================================================ ==================================================== ====================================================

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each domain
leaves reset on the second rising edge of its own clock after the pin rises,
and takes transfers from the next cycle. After a ring reset a slice takes a
run only after it has seen ``ring_in_valid`` low in a cycle after the reset
has ended, so the first header it can take is in the second cycle. No port
of a domain accepts a transfer while that domain is in reset.

In revision 1.1 the ring side also synchronizes ``rst_n``. During a core
reset the ring port keeps forwarding packets and answering reads, and it
refuses swap packets, tap writes and delay writes from the first ``ring_clk``
edge after ``rst_n`` falls until the answer to its own query. The core reset
may be of any length, and ``clk`` may stop around it. In revision 1.0 the ring port takes packets as usual
during a core reset, and a core reset must last at least three ``ring_clk``
cycles and be followed by a query (design review, DR-17). The effects of each
reset alone are given in the specification (Resets alone).

Revision 2.0: eight pages
-------------------------

Revision 2.0 holds eight tap pages instead of four, so firmware can keep up
to six future channel states loaded while one page is active and one is
pending. Everything above holds for it with the changes of this section.
The ports, the ring framing, forwarding and timing, the swap handshake and
both resets are those of revision 1.1 (and of 1.5, whose SRAM clock gates
firmware does not see). Every new field lies in bits or at addresses that
revision 1.1 ignores or reads as zero, so firmware written for 1.1 that uses
pages 0 to 3 and writes zero to every bit that 1.1 ignores runs unchanged.

Packets
~~~~~~~

The third page bit goes into header bits that revision 1.1 ignores:

============= ====== ======= ===================================================
packet        opcode words   argument and data
============= ====== ======= ===================================================
write         0      2       argument = register address; word 1 = data
read          1      2       argument = register address; word 1 = any, replaced
write tap     2      3       argument = {page[1:0], band[3:0], 0, page[2]};
                             word 1 bits 15:13 = tap index, bits 9:0 = I;
                             word 2 bits 9:0 = Q
swap          3      1       argument bit 7 = query flag, bits 2:0 = page
============= ====== ======= ===================================================

A tap write to page ``p`` and band ``b`` therefore has the argument
``((p & 3) << 6) | (b << 2) | (p >> 2)``. Page 5, band 15 is 0x7D and page 7,
band 15 is 0xFD. A swap to page 6 has the argument 0x06. Bits not listed are
still ignored: bit 1 of a tap write's argument, bits 6:3 of a swap's, and in
a query the page bits.

Registers
~~~~~~~~~

======== =========== ===== ==================================================
address  register    type  contents
======== =========== ===== ==================================================
0x00     STATUS      RO    as in revision 1.1, with the low bits of the pages
0x01     CLEAR       W     as in revision 1.1
0x02     CONFIG      RO    bits 2:0 = ``OWN_TAPS``, bits 7:4 = number of
                           pages (8)
0x03     PAGES       RO    the page view, see below
0x04+p   DELAY p     RW    bits 6:0 = bulk delay D of page p, bit 15 = valid,
                           for p = 0 to 7 (0x04 to 0x0B)
======== =========== ===== ==================================================

Addresses from 0x0C up read as zero and ignore writes without a refusal, as
every address without a register did in revision 1.1. Writes to STATUS,
CONFIG and PAGES are ignored. Revision 1.1 reads zero in CONFIG bits 7:4 and
at 0x03, so firmware takes a page count of zero as four pages.

STATUS keeps the layout of revision 1.1. Its page fields hold the low bits:
bits 1:0 are ``active_page[1:0]``, bits 6:5 are ``pending_page[1:0]`` and bits
11:8 are the locks of pages 0 to 3. While page 5 is active, for example,
STATUS shows active page 1 and page 1 unlocked.

PAGES holds the whole page view in one word:

===== ================= ========== ========== ===========================================
bits  name              after ring after core meaning
                        reset      reset
===== ================= ========== ========== ===========================================
2:0   active_page       0          0          active page, from the last answer
3     active_valid      0          0          a page is active, from the last answer
4     request           1          1          a swap or query was accepted and is not yet
                                              answered (STATUS bit 4)
7:5   pending_page      0          0          page of the outstanding or last swap
15:8  locked            0xFF       0xFF       page p locked (bit 8 + p)
===== ================= ========== ========== ===========================================

All eight pages are locked while STATUS shows ``recovering``, and after a
core reset also from E1, two or three edges before ``recovering`` rises
(specification, Resets alone). Firmware takes recovery from ``recovering``.
At other times at most two pages are locked, the active one while
``active_valid`` is high and the pending one of an outstanding swap. A query
locks nothing, but it loads its page bits into ``pending_page`` as in
revision 1.1. The "after" columns have the meaning of STATUS's, and
``pending_page`` can change one edge later after a core reset in the same
way.

Reading a consistent view
~~~~~~~~~~~~~~~~~~~~~~~~~

The data word of a read reply is the register's value in one ring cycle
(Addressing and forwarding). An answer from the core changes
``active_page``, ``active_valid``, ``request``, ``recovering`` and ``locked``
at one edge, so each register is consistent in itself. Two reads
are two packets, and an answer can arrive between them. A STATUS read before
the answer and a PAGES read after it then disagree, and the later one is the
newer view. Firmware for revision 2.0 therefore takes every page field from
PAGES alone and only the sticky bits, ``armed`` and ``recovering`` from
STATUS. Where it needs both in one view, for example ``armed`` together with
the pending page, it reads PAGES, STATUS and PAGES again. It accepts the
three words only if the two PAGES words are equal, the fields that STATUS
shares with them agree (``active_page[1:0]``, ``active_valid``, ``request``,
``pending_page[1:0]`` and the locks of pages 0 to 3), and ``recovering``
agrees with all eight locks being set. Otherwise it reads again. A whole
reset and recovery can fit between two reads and leave PAGES as it was, and
the comparison of the shared fields catches a STATUS word taken inside it.
A newly set bit 15 means a core reset since the last look, whatever the
words show. ``armed`` comes from its own synchronizer and is not tied to an
answer.

Swap sequence
~~~~~~~~~~~~~

Firmware swaps all sixteen slices from page ``a`` to page ``n`` (any two
pages from 0 to 7) like this:

1. Write the taps of page ``n`` and its delay to DELAY ``n`` on every slice.
2. Send a swap packet for page ``n``.
3. Read STATUS from every slice until all show ``armed``.
4. Have the timing block issue one frame strobe on the grid.
5. Read PAGES until every slice shows ``active_page`` = ``n``,
   ``active_valid`` high and ``request`` low. Page ``a`` is then free.

Firmware for revision 1.1 does step 5 with STATUS, which gives the same
answer for pages 0 to 3. A reset in the middle of the sequence shows in
STATUS (``recovering``, bit 15, and ``refused`` for a swap taken during
recovery), and firmware then starts again from step 1 on that slice, unless
the answer to the own query shows page ``n`` active and valid: a ring reset
before the strobe cancels the swap unless the strobe still commits it
(Outcomes where requests meet), and a slice on which it was committed has
swapped with the others. After a core reset no page is active and PAGES
reads ``active_page`` = 0 with ``active_valid`` low, which step 5 does not
take for page 0. A core reset can also leave the tap of the last tap write
before it at the place of the tap write before that (specification, Resets
alone), so firmware reloads the page of the last tap write after a core
reset.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table of revision 1.1 holds for all eight pages: a write to a locked page
is refused, and all eight pages are locked while recovering. These cases are
new or change:

==================================================== ==============================================================
case                                                 outcome
==================================================== ==============================================================
tap or delay write to page 4 to 7 while it is active refused, sticky refused bit, nothing written
or pending
tap or delay write to page 4 to 7 while recovering   refused (all eight pages are locked)
tap write to page ``p`` and to page ``p`` + 4        two words; the SRAM address holds all three page bits
swap naming the active page (for example 5 to 5)     refused, sticky refused bit
swap to page 4 to 7 whose delay is not valid         refused, sticky refused bit
swap from any page to any other                      taken, for example 7 to 0, 3 to 4 and 4 to 3
swap or tap write with an ignored bit set to one     that bit is ignored; a tap write's argument bit 0 is page[2]
                                                     and a swap's bit 2 is page[2], which firmware for revision
                                                     1.1 must send as zero
write to DELAY 7 (0x0B)                              written unless page 7 is locked
read or write at 0x0C and above                      reads zero, write ignored, no refusal
write to STATUS, CONFIG or PAGES                     ignored, no refusal
STATUS or PAGES read at the edge of an answer        each word whole, from before the answer if its edge ends the
                                                     cycle in which word 1 arrives
query with page bits set (for example 0x87)          taken; ``pending_page`` shows 7, no page is locked by it
swap to page 0 after a core reset                    taken if DELAY 0 is valid: no page is active, so page 0 is
                                                     neither locked nor the active page
==================================================== ==============================================================

Resets
~~~~~~

The resets act as in revision 1.1 (Resets, and the specification's Resets
alone), with "all four pages" read as all eight:

============================== ========================================= =========================================
item                           ring reset                                core reset
============================== ========================================= =========================================
DELAY 0 to 7                   value 0, valid bit clear                  kept
taps in the SRAMs              kept                                      kept
locks (PAGES bits 15:8)        0xFF from the first edge after the reset  0xFF from E1 until the answer to the own
                               until the answer to the own query         query
active page (core)             kept, taps still read                     dropped, taps read as zero
active page (ring side view)   0, not valid, until the answer            0, not valid, from E3 until the answer
pending page                   0 with the own query                      0 with the own query, at E3 or E4
armed swap                     cancelled if not yet committed            dropped
committed swap                 completes; the answer to the own query    dropped with the active page
                               shows the new page
answer to the own query        the core's active page, any of 0 to 7     no active page, core reset bit
============================== ========================================= =========================================
