Design review
=============

The plan of the subband convolver was reviewed before any design work by
reviewers who had only the requirements and the plan. They worked concrete
cases through it and reported the faults they could show. A second reading of
the plan later found three more cases in the ring and page handling (DR-14 to
DR-16). DR-17 was found after the sign-off of revision 1.0, when a bench
case was made to reset the core while ``acknowledge`` is really high, and
revision 1.1 fixes it. The change for 1.1 was reviewed before its RTL was
written, by a reviewer who had only the requirements, the specification and
the proposed change. DR-18 to DR-23 are the faults found there, and DR-24
came from a reading of the released revision 1.1. The floorplan of the
compact derivative (specification, Compact floorplan) was reviewed before its
first layout run by a reviewer who had only the requirements and that
section, and DR-25 to DR-30 are its findings. Revision 1.5, which gates the
SRAM clocks, was reviewed before its layout by a reviewer who had only the
requirements and the changed sections of the specification, and DR-31 to
DR-39 are its findings. Revision 2.0, with eight tap pages, was reviewed
before its layout and its own testbench by a reviewer who had only the
requirements, the changed sections of the specification and the interface,
and DR-40 to DR-54 are its findings (a first reading, whose report was cut
short after three findings, made DR-43, DR-45 and DR-46 too). The table keeps each finding
with the fix now in the specification and the test or run that covers it.
Bench runs are named by their ``+test`` argument, and layout runs by their
name in ``runs/runs.csv``.

Area, macro fit, pin counts per edge, port timing, the SRAM read paths, the
clock tree, the power grid and flop fanout were recomputed in the first round
and held.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-1
     - serious
     - Reorder buffers after both FFTs add at least 9 cycles each, so P
       passes 40, and the inverse FFT's 15-cycle collection was in no term.
     - Bit-reversed slot order from the forward FFT through delay line and
       FIR into a decimation-in-time inverse FFT, no reorder buffer. The
       bank delay B is the register-free latency with both collections.
       P = 33.
     - ``latency`` (D = 0 and 127 against B + 16 D + P), ``workload``
       (``FIGURE pipeline_stages``), gate-level runs of the same bench.
   * - DR-2
     - serious
     - A swap from D = 10 to D = 20 gives ``x[n-11]`` where ``x[n-21]`` is due,
       and mixes delays for ``OWN_TAPS``-1 blocks.
     - Shadow history filled by a second SRAM read at the incoming D for
       ``OWN_TAPS``-1 blocks; taps, D and history switch together at band 0.
     - ``workload`` (D up and down), ``swap`` (D = 0 to 127 and back),
       every sample against the model.
   * - DR-3
     - serious
     - The swap request reaches the sixteen slices over 150 ns or more; a
       strobe inside that span applies the page on some slices a frame early.
     - ``armed`` is synchronized to the ring side and readable at any time;
       firmware strobes after every slice reports it.
     - ``swap`` (``armed`` read before the strobe, a strobe with no armed
       swap applies nothing, the swap point is block m + ``OWN_TAPS`` - 1).
   * - DR-4
     - serious
     - A core reset or a sticky bit changing while ``acknowledge`` is high
       changes the answer the ring side samples.
     - Answer register loaded before ``acknowledge`` rises, held while it is
       high, never reset.
     - ``core_reset`` (reset in each handshake phase, status read back);
       crossings check lists the answer as qualified data.
   * - DR-5
     - serious
     - A core reset right after a swap ends in one of three states,
       depending on whether the ring side caught a short ``acknowledge``.
     - A request high across a core reset is never applied; the core answers
       it with "no active page" and the core reset bit. In revision 1.1 the
       core does not answer it either, and the ring side drops it (DR-17).
     - ``core_reset``.
   * - DR-6
     - serious
     - A ring reset after word 1 of a packet lets the next slice join two
       packets and stay out of frame.
     - A packet is one unbroken run; wrong-length runs are discarded with a
       framing error; a slice leaving reset ignores input until
       ``ring_in_valid`` is low.
     - ``ring_reset`` (cut run, reset in mid-packet, leaving reset in
       mid-run).
   * - DR-7
     - serious
     - Gated control registers with a synchronous reset get no clock edge in
       reset, so a live page can look free after reset.
     - Gate enable = load or reset on every gated register with a
       synchronous reset.
     - The bring-up of every run (STATUS and lock right after the ring
       reset, refusals while recovering, then the answer); gate-level runs
       from random and all-ones states.
   * - DR-8
     - minor
     - A 48-word analysis line carries 360 unused flops or 15 uncounted
       cycles.
     - Analysis and synthesis lines of 33 words.
     - Specification (line length); synthesis flop count in the run records.
   * - DR-9
     - minor
     - Band 0's lower neighbour is one cycle old; an extra history write stage
       gives it lag 2 unseen.
     - Neighbours read from the lag-1 history by band index, without an
       extra write stage in the one-cycle case.
     - ``bands`` (energy only in band 0, only in band 15, leakage taps).
   * - DR-10
     - minor
     - With no active page the core still reads tap page 0 while firmware
       writes it.
     - Tap SRAM read enable low while no page is active.
     - ``ring_protocol`` (writes to page 0 with no page active, output
       stays zero).
   * - DR-11
     - minor
     - A swap packet just after a ring reset meets the ring side's own query
       on the single request line.
     - Refused with the sticky refused bit while the ring side recovers.
     - ``ring_reset`` and the bring-up of every run (swap in the first ring
       cycles after reset, refused).
   * - DR-12
     - minor
     - The outline was sized once, and only the core at 5:1, while
       ``OWN_TAPS`` moves utilization by about 1.4 points.
     - Die exactly 5:1, core derived inside it at 54% from the scan netlist
       frozen at RTL freeze.
     - Floorplan check in CI (aspect ratio, starting utilization).
   * - DR-13
     - minor
     - The clock pin at mid-height on the west edge lands on the tap SRAM
       stack, whose obstruction covers M1 to M4.
     - West-edge pins placed outside the stack's span.
     - Floorplan check in CI (pin sides, no pin beside a macro's span).
   * - DR-14
     - serious
     - A ring reset alone clears the per-page delays but the taps survive in
       the SRAM. A later swap to the preloaded page then applies the reset
       delay on one slice and the programmed one on the others, with no
       error shown.
     - A valid bit for each page's delay, cleared by ring reset and set by a
       delay write; a swap to a page without it is refused with the refused
       bit, so that slice never reports ``armed``.
     - ``ring_reset`` (swap to a preloaded page after a ring reset, then
       after rewriting the delay).
   * - DR-15
     - serious
     - A ring reset during the shadow fill drops the request, and the plan
       cancels an armed swap whose request falls, so one slice keeps the old
       page while fifteen switch.
     - The strobe commits an armed swap; a later fall of the request cancels
       nothing. The ring side's query after the reset is answered once the
       swap is complete.
     - ``ring_reset`` (ring reset in each fill block, swap point and query
       answer checked).
   * - DR-16
     - serious
     - A read reply has no defined way past the downstream slices: with hop
       count zero the next slice takes it too, so firmware reads only the
       last slice's status.
     - A reply flag in the header; every slice forwards flagged packets
       unchanged and never decodes them.
     - ``ring_protocol`` (reply-flagged packets forwarded unchanged and not
       decoded), and the three-slice ring chain test ``tb/ring_chain_tb.sv``
       (reads of the first slice return through the other two).
   * - DR-17
     - serious
     - A core reset while ``acknowledge`` is high drops it at once, but the
       ring side may already hold it in its synchronizer. With a reset of
       20 ``clk`` cycles or more, the ring side takes the answer of the
       completed swap (STATUS ``0446`` for page 2), although the core has
       dropped its page. With a reset of 18 cycles the core loads its
       "no active page" answer 0.8 ns before the ``ring_clk`` edge that
       samples it, so the answer can change while it is taken.
     - Revision 1.1. The ring side synchronizes ``rst_n`` itself and drops
       the handshake while it sees the core reset, and the core no longer
       answers a request that was high across the reset, so the answer
       register changes only in a new handshake. Revision 1.0 keeps the
       integration rule of a core reset of at least three ``ring_clk``
       cycles and a query after it.
     - ``reset_sweep`` (a core reset started in every phase of a swap and a
       query handshake), and the whole sweep with ``make reset_sweep``. On
       the 1.0 RTL it fails at the 18-cycle core reset, where the answer
       changes 1.3 ns and 0.4 ns before the ``ring_clk`` edge that takes
       it (``make reset_sweep_1_0``, run record ECO of revision 1.1).
   * - DR-18
     - moderate
     - With the ring side dropping the handshake on a core reset, a swap
       request raised just before a reset of one or two ``clk`` cycles can
       reach the core only after the reset. The core sees ``request`` low
       first, takes the swap and stays armed for about ten cycles until the
       ring side's drop arrives, so a strobe there commits a swap that the
       ring side has abandoned. If ``rst_n`` falls within the setup time of
       the edge that raises ``request``, the core can also take a mix of the
       swap's and the own query's page and delay.
     - The core arms nothing after a core reset until its first answer. A
       swap taken while its core reset bit is set sends it back to idle,
       where it waits for ``request`` to fall. After either reset the ring
       side loads its own query only once ``request`` is low, so the query
       flag, next page and D' never change in the edge in which ``request``
       falls.
     - ``reset_sweep`` and ``make reset_sweep`` (resets of 1 and 2 cycles
       from the cycle in which ``request`` rises).
   * - DR-19
     - minor
     - A ring side that takes the core reset straight from its synchronizer
       accepts a swap packet at the first ``ring_clk`` edge of the reset and
       drops it in the same edge, with no refused bit and no answer. A tap
       or delay write there is written. If ``rst_n`` falls within the setup
       time of that edge, each handshake register can take its reset value
       or its next value.
     - The ring side's view of the core reset passes two ``ring_clk`` flops
       before the handshake registers take it, so they all take it in one
       edge. Swap packets, tap writes and delay writes are refused from the
       first ``ring_clk`` edge of the synchronizer on ``rst_n``. A transfer at
       that edge can still be taken only if ``rst_n`` falls within its setup
       time (specification, Resets alone), and then the refused bit need not
       agree with it (DR-24).
     - ``reset_sweep`` and ``make reset_sweep`` (resets at several
       ``clk`` to ``ring_clk`` phases, and a swap packet, a tap write and a
       STATUS read in the first ring cycle after the ring side sees the core
       reset end).
   * - DR-20
     - moderate (serious if the chip stops ``clk`` around a core reset)
     - If ``clk`` is stopped while ``rst_n`` rises, the ring side's view of
       the core reset ends before the core leaves reset, and the ring side
       raises its own query. The core leaves reset with ``request`` high but
       never seen low, and since it no longer answers such a request, it
       waits. The ring side holds ``request`` and refuses every packet that
       could help, so only a ring reset clears it.
     - The core's reset state crosses into ``ring_clk`` through a two-flop
       synchronizer, and the ring side holds its view of the core reset
       until the core has left reset.
     - ``reset_sweep`` and ``make reset_sweep`` with ``clk`` running. No run
       stops ``clk``.
   * - DR-21
     - minor
     - Firmware that clears STATUS bit 15 after a core reset but before the
       answer to the own query sees the bit set again by that answer and
       counts one reset twice. ``armed`` can read 1 beside ``recovering``
       after a core reset, so firmware at step 3 of the swap sequence could
       count the slice as armed.
     - None in the RTL. The interface specification (Registers) states that
       a set of bit 15 wins over CLEAR in the same cycle, that firmware
       clears bit 15 only after ``recovering`` has fallen, and that
       ``armed`` can read 1 beside ``recovering`` for up to two
       ``ring_clk`` cycles after a core reset.
     - ``reset_sweep`` and ``make reset_sweep`` (STATUS after every core
       reset).
   * - DR-22
     - moderate
     - The specification and the interface specification described revision
       1.0 in the core reset cases (the answer to a request high across the
       reset, the ring side's view and page lock, STATUS after a core reset,
       the outcomes and the crossings), and the testbench is written from
       them.
     - Both documents describe revision 1.1 and say what revision 1.0 does
       where it differs.
     - Documentation.
   * - DR-23
     - minor
     - The proposed reset term in the answer's load enable (``answer_load``
       and not ``rst``) cannot keep the edge that starts a core reset from
       loading the answer, because ``rst`` rises asynchronously inside the
       register's setup window. It also adds an asynchronous path into a
       register that is never reset.
     - No reset term. A load in that edge is harmless, because the ring side
       takes nothing while it sees the core reset and the next load rewrites
       every bit.
     - ``make reset_sweep``, whose bound-in check finds no answer that
       changed within one ``ring_clk`` period before a take and no take
       while the ring side sees the core reset.
   * - DR-24
     - minor
     - The ring side's synchronizer on ``rst_n`` asserts its output
       asynchronously, and that output locks all four pages and feeds the
       refusal logic with no flop between. If ``rst_n`` falls within the
       setup time of the first ``ring_clk`` edge after it, the registers that
       take a transfer at that edge and the sticky refused bit each sample
       the lock on their own. A delay write is made or not, and the refused
       bit is set or not, so the write can be made and reported as refused,
       or refused and not reported. A tap write has the same four outcomes,
       and because its write enable and its address and field registers also
       decide apart, it can write the new tap at the page, band and field of
       the previous tap write. A swap there is dropped with the handshake
       whatever the refused bit shows.
     - No RTL change in revision 1.1. The specification (Resets alone) gives
       the outcomes at that edge. The integration notes (Resets) give the rule
       for firmware: after a core reset it waits for ``recovering`` to fall,
       clears the refused bit, writes the delays and taps of the pages it
       will use again, and reads STATUS once more before it sends a swap.
     - None. In RTL simulation the lock reaches every register in the same
       edge, so the split outcomes cannot be shown there.
   * - DR-25
     - serious
     - The density table of the compact plan counts the two SRAM pin
       channels (1,035 um2) as room. Net of them the middle band's cells
       (4,094 um2) fill 91% of its room, against 75% in 1.3 on the same
       count, and the width left beside the tap column is 19.7 um, not
       27.7 um.
     - The table gives the room with and without the channels and the spill
       past the column ends that follows. The pin channels stay, because the
       SRAM inputs need their hold buffers there.
     - ``compact_b``: global route without overflow (tightest gcell 91%),
       no router violation, middle band at 62% of its room and 76% net of
       the channels (``scripts/unit_figures.py --bands``).
   * - DR-26
     - moderate
     - At a target density of 0.74 the middle band's room (4,107 um2 on the
       plan's count) holds all 4,094 um2, so the stated 200 um2 spill does
       not follow. Global placement also sees the netlist before about
       440 um2 of buffers and clock tree are added there.
     - The spill is derived from the room net of the channels and the
       netlist before the flow's buffers (about 300 um2 at 0.74), and the
       finished density of the band is stated from that.
     - ``compact_b``: a tenth of the FIR's cells lie more than 3.6 um north
       of the column's top, and the north and south bands end at 66% and
       64%, the middle band at 62% (76% net of the channels).
   * - DR-27
     - moderate
     - With the M7 pitch of 10.8 um the narrower core holds five pairs of
       straps, and only one strap of each net lies over the delay SRAM
       column, whose SRAMs draw two thirds of the SRAM power. The drop
       estimate scaled by 1.2 where the current per feed point rises by 1.29.
     - Six pairs at 9.6 um per net from the same offset, two of each net over
       the delay column, 84 VDD and 78 VSS feed points.
     - ``compact_a`` (10.8 um): 9.5 mV (1.36%) on VSS at a delay SRAM.
       ``compact_b`` (9.6 um): 8.0 mV (1.14%) on VSS at a tap SRAM, the
       delay SRAMs at 5.7 mV at most.
   * - DR-28
     - moderate
     - The delay SRAM column is 0.8 um below the middle of the strip,
       because its top is set from the SRAM heights and the gaps stack
       downwards, and a scan pin moved down with the middle could come
       closer than 4 um to the column.
     - No change to the column, which is placed as in the 1.125 GHz block.
       The floorplan stage stops on a pin beside an SRAM column or its
       halo. The scan pins end 6.3 um below and start 4.1 um above the
       column.
     - ``compact_b`` floorplan; the sign-off's routing and DRC checks.
   * - DR-29
     - moderate
     - A ceiling of 75% on the whole core lets 884 um2 more cells than 1.3
       land in the middle band, which could pass the ceiling and still not
       route.
     - No band ceiling. The global route's overflow and the router's
       violations decide whether the band routes, and the sign-off's routing
       check judges the result. The band densities are reported for every
       run that decides the floorplan.
     - ``compact_b``: no overflow after the global route's repair, no router
       violation, whole core at 69.7%.
   * - DR-30
     - minor
     - The plan calls the FIR a third of the logic, where it holds 42% of the
       cells and 45% of the standard cell area.
     - Figures corrected in the plan.
     - None needed.
   * - DR-31
     - moderate
     - A clock gate is slower than the buffer copy that it replaces, so the
       SRAM clock arrives later. That costs setup on the delay SRAM read
       into the window register at SS and hold at the SRAM inputs (about
       50 ps a pin) at FF.
     - The gate keeps the copy's feed and drive (ICGx4), and it is connected
       before the setup and hold repair of the clock tree stage. The run
       record compares the SRAM clock arrival, the read paths and the input
       hold with release 1.4.
     - ``low_power_b``: run record, SRAM clocks and paths.
   * - DR-32
     - moderate
     - The gates join the tree after it is built, so their load on the feed
       net was never balanced, and a connection made after the hold repair
       would leave the enables and SRAM inputs unrepaired.
     - The gate's clock pin takes the place of the copy's on the same net,
       and the repair of the clock tree stage runs after the connection.
     - ``low_power_b``: ``make check_clock_tree`` (port registers within
       30 ps of the mean) and the sign-off's clock-gating checks at FF.
   * - DR-33
     - moderate
     - ``active_valid`` feeds three read gates on different branches, so it
       cannot sit one buffer below every gate's feed as the plan claimed. A
       hold miss at a gate's enable shortens a clock pulse.
     - The claim is withdrawn. The clock-gating hold of each gate is left to
       the repair and to the sign-off's timing at FF.
     - ``low_power_b``: clock-gating hold of the ten gates at FF (run
       record).
   * - DR-34
     - minor
     - The tap store was described as reading zero while no page is active
       and as holding its read data, which one macro cannot both do.
     - The plan names ``read_valid`` as the register that clears the taps,
       and states what the SRAM models do on an edge with the enable low and
       without an edge.
     - Bench ``core_reset`` and ``reset_sweep`` on revision 1.5, and
       ``make reset_x_check`` on its routed netlist.
   * - DR-35
     - serious
     - A gate held open changes no output, so no test sees it, and the X
       that the delay SRAM model gave between accesses in 1.4 is gone.
     - A check bound into the SRAM wrappers (``tests/sram_gate_check.sv``)
       fails on a gated edge without its enable and on a count of gated
       edges that differs from the count of enabled ones. It runs with all
       nine bench runs as a project check of 1.5 and in CI, and fails on
       a copy of the RTL with a gate held open (``make check_tests``). It
       runs on the RTL only, since the routed netlist has no wrappers.
     - ``make sram_gates`` on revision 1.5: 10 gates in each of the nine
       runs, no miss.
   * - DR-36
     - moderate
     - The saving holds on the workload, which streams for its last fifth
       only, but not in steady operation, where the tap read ports run in
       every cycle, and the static drop now depends on the activity used.
     - The goal is judged on the workload, as the limits state. The run
       record gives the power and the drop of 1.4 and 1.5 also in the
       streaming window of the workload (19.1 to 22.9 us).
     - ``low_power_b``: sign-off power and drop in the streaming window
       (run record).
   * - DR-37
     - minor
     - The whole saving lies in the charge that the SRAM views put on a
       clock edge while the macro is disabled, and the SRAM clocks of all
       sixteen copies start on the same strobe.
     - The plan says so, and the integration notes give the steps at the
       first strobe and the first swap.
     - None needed.
   * - DR-38
     - minor
     - The plan did not say whether reads are issued at D = 0, at D' = 0 or
       for blocks under the flush rule, which would cost edges whose data is
       thrown away.
     - None are issued (the main and shadow reads exclude the bypass and
       invalid blocks), and the plan now says so.
     - ``make sram_gates``: gated edges equal enabled ones in
       ``latency`` (D = 0 and D = 127) and ``swap`` (D' = 0 to 127).
   * - DR-39
     - minor
     - An enable register cleared directly by an asynchronously asserting
       reset could change inside the gate's setup window and shorten a write
       pulse.
     - The three enable registers are cleared synchronously by their
       domain's synchronized reset, and the plan says so.
     - The sign-off's crossings check on ``low_power_b``, and the reset
       sweep on revision 1.5.
   * - DR-40
     - moderate
     - The plan said that all eight pages are locked exactly while
       ``recovering`` is set, but after a core reset the locks are set from
       E1 and ``recovering`` only from E3, so a read at E1 or E2 shows all
       locks with ``recovering`` low.
     - The interface now says that the locks are set from E1 and that
       firmware takes recovery from ``recovering``.
     - ``review``: PAGES and STATUS read in every ring cycle from E1 to the
       answer of the own query.
   * - DR-41
     - moderate
     - Reading PAGES, STATUS and PAGES until the PAGES words agree does not
       give a consistent view, because a whole reset and recovery fits
       between two reads and can leave PAGES as it was.
     - The rule also compares the fields that STATUS shares with PAGES and
       ``recovering`` with all eight locks, and takes a newly set bit 15 as a
       core reset whatever the words show.
     - ``review``: the three reads with a core reset, a ring reset and an
       answer between them. ``pages``: STATUS and PAGES read back to back
       across each of ten answers.
   * - DR-42
     - moderate
     - Step 5 of the swap sequence (``active_page`` = n and ``request`` low)
       accepts a slice that lost its page in a core reset when n is 0, and
       waits for ever after a ring reset that cancelled the swap.
     - Step 5 also needs ``active_valid``, and a reset shown in STATUS sends
       firmware back to step 1 on that slice.
     - ``review``: a swap from 7 to 0 with a core reset between steps 4 and
       5, and a swap with a ring reset between steps 2 and 4.
   * - DR-43
     - moderate
     - The plan did not say which tap write registers take a ring reset. If
       the page and band took it and the write enable did not, a tap could
       be written into the active page, which a ring reset leaves in use.
     - The page, band, field and staged tap are one clock-gated group
       without a reset, and only the write enable takes the ring reset, so a
       tap is written whole at its own address or not at all. A tap write
       taken one edge before the reset starts is written at its first edge.
       The next page and the answer keep their held groups with three bits.
     - ``pages``: ring resets meeting the last word and the idle cycle of a
       tap write to page 7, band 15, tap 7, with every output compared with
       the model. The sign-off's equivalence and rtl checks hold the RTL's
       registers and their resets.
   * - DR-44
     - moderate
     - The expected power left out the 0.72 mW more that the power analysis
       adds for the larger tap SRAMs, and 1.5's 62.0 mW was measured in a
       different window.
     - The plan expects about 62.7 mW, gives the window in the testbench's
       time (18,973 to 23,498 ns) and compares with 1.5 in the same window.
     - ``make low_power_target TARGET=streaming_power``: 1.5 draws 61.7 mW in
       2.0's window. The sign-off of 2.0 (run record).
   * - DR-45
     - moderate
     - If the frozen area of the outline took the larger macros, the die
       would grow to about 17,720 um2, over the limit and out of the slot of
       a 1.4 copy.
     - The die and core are fixed at release 1.4's, the setting stays at
       10,384 um2 and 65%, and the starting utilization of 65.9% is checked
       on its own.
     - ``pins_match`` (outline, pins and M7 straps equal to 1.4's) and
       ``check_utilization`` on the 2.0 layout.
   * - DR-46
     - moderate
     - The plan assumed that the tap SRAM read paths keep their timing,
       but word 2 moves 16.8 um south, beside the inverse FFT and below the
       FIR, with its read gate on another leaf of the tree.
     - The specification gives each macro's place and leaves the read
       paths, the gate's hold and the inputs' hold to the sign-off. The run
       record gives each tap SRAM's worst paths.
     - The sign-off of 2.0 at SS and FF, and its paths by unit (run
       record).
   * - DR-47
     - minor
     - A query's page bits, which the interface calls ignored, show in
       ``pending_page`` as in revision 1.1, and the plan did not say whether
       they lock a page.
     - A query loads its page bits into ``pending_page`` and locks nothing.
     - ``review``: a query with argument 0x87, then a tap write and a delay
       write to page 7 while it is outstanding.
   * - DR-48
     - minor
     - After a core reset the ring side's view is page 0 without
       ``active_valid``, and the rules on the active page did not say that
       page 0 is then neither locked nor refused.
     - The lock and the refusal name the active page only while
       ``active_valid`` is high.
     - ``review``: a core reset, then a swap to page 0.
   * - DR-49
     - minor
     - Firmware for revision 1.1 that sets the ignored bits names pages 4 to
       7 without meaning to: its tap writes land on page p + 4 and its swaps
       are refused. Revision 1.1's locked testbench sets swap argument bits
       6:2 at random, so its runs fail on revision 2.0.
     - The outcomes are stated in the interface. A page-mode register that
       keeps four pages after each ring reset was not taken, because 2.0
       firmware that missed a ring reset would then write its taps into the
       wrong page without a refusal.
     - ``review``: the 1.1 sequence with every ignored bit set. ``make
       eight_pages_compatibility``: each run of the locked testbench is
       listed with its reason.
   * - DR-50
     - minor
     - Scan shift opens the SRAM gates with random enables and addresses, so
       the taps are lost, and the plan did not say so or give the chain
       lengths.
     - The specification says that firmware reloads the pages after scan,
       as in 1.5.
     - ``scan_shift`` on the 2.0 layout (chain lengths in the run record).
   * - DR-51
     - minor
     - The column's gap, bottom and span did not add up between the
       sections.
     - The specification gives each tap SRAM's place in 1.4 and 2.0.
     - ``check_floorplan_final`` on the 2.0 layout.
   * - DR-52
     - minor
     - The supply stripes of the new macro and the drop of both rails were
       not backed by a figure.
     - The macro's LEF has 45 VDD stripes on M4 against 19, and the drop is
       given for each rail.
     - The sign-off's drop of 2.0 on both rails (run record).
   * - DR-53
     - minor
     - The ring time to load a page left out the idle cycle after each
       packet.
     - 7,168 ring cycles, about 72 us for a page on sixteen slices.
     - None needed.
   * - DR-54
     - minor
     - "A committed swap always completes" holds only for a ring reset.
     - Pages and swaps now says that a core reset drops it.
     - ``page_resets``: a core reset with a swap to page 5 committed.
