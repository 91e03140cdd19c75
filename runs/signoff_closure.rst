Closure of the routed block
===========================

This record covers the sign-off of the block after the register copies
joined the scan chains, with the lock's goals on the frozen outline
(``die_area_um2`` between 20,883 and 20,885) and on the register stages
(``bench_pipeline_stages`` exactly 33). The block was rebuilt from the RTL to
GDS at commit ``3ed17ff`` (``make backend``, 8 threads), and the testbench
of commit ``50eac21`` was run on it. One whole
``signoff run signoff/subband_convolver.toml --record`` took 23 minutes and
ended::

  PASS  goals        5 of 5 items passed
  PASS  rtl          7 of 7 items passed
        note: not a full proof: 1442 of 31399 compare points rest on 20000 random cycles
  PASS  mutants      2 of 2 items passed
        note: survivor 105 (control): rtl/sequencer.sv:214: ... stuck at 1 in 'fir_shadow_write <= ...'
  figures: ... power_mw=56.402 period_ns=0.889 setup_slack_ns=0.029727 hold_slack_ns=0.002656
  SIGNOFF PASS subband_convolver: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds its figures (commit ``2ecb687``). Against the
previous whole run (``signoff_pass.rst``):

========================================= ============== ==============
figure                                    ``ac97c4b``    ``50eac21``
========================================= ============== ==============
setup slack, func at SS (ps)              +19.6          +29.7
hold slack, FF (ps)                       +15.8          +2.7
clock skew at port registers (ps)         14.9           13.5
clock slew at registers (ps)              26.0           25.3
static IR drop (%)                        2.59           2.59 (18.1 mV)
power on the workload (mW)                57.4           56.4 (SRAMs 34.5)
cell area (um2)                           7,665          7,566
wire length (mm)                          224            224
scan chain stages                         9,769          10,056
router violations, DRC violations         0, 0           0, 0
========================================= ============== ==============

``make project_checks`` passed all nine checks on the same build
(``0 of 9 project checks failed``, 7.7 minutes), and ``make vt_share`` found
no SLVT cell among the 43,538 placed cells.

Scan over the register copies
-----------------------------

Cloning had left its copies shifting beside their originals, so their own
captures never reached a scan output. ``flow/clone.tcl`` now stitches the
chains again after the last cloning round, by location over every flop and
copy, and keeps the port buffers at both ends (90 buffers that only fed
scan inputs went). Cloning counts the functional loads against 31, so that
each flop with its single scan load stays within 32. The 287 copies of 223
flops are now chain stages of their own:

========= ======================== ========================
chains    before (global placement) after (cloning)
========= ======================== ========================
0 to 7    1,205 or 1,206 on clk    1,240 or 1,241 on clk
8         126 on ring_clk          129 on ring_clk
all       9,769 flops              10,056 flops
========= ======================== ========================

The scan shift simulation of the routed netlist traced all nine chains and
shifted every one end to end with no wrong bit, and the floorplan and scan
check on the finished layout found 10,056 of 10,056 scan flops on a chain
(``check_floorplan_final``). The trace now fails on a register that shifts
beside another (``make check_tests``: "chain 5 forks at stage 1 into 2
flops").

The shadow history
------------------

The specification (Subband convolver specification, History) now says that
the shadow history holds its contents outside the fill blocks of a swap. The
surviving mutant holds the FIR's shadow write enable at 1, so the shadow line
shifts zeros in every cycle. It changes no output in any cycle: a fill
rewrites all 63 positions before the line becomes active, and outputs are
zero while ``out_valid`` is low. The sign-off bench may not look inside the
design, and the mutant run builds it against a flattened netlist, so no
bench check can see the rule, and the survivor stays (19 of 20 control
mutants caught, against a bar of 14).

The rule is checked outside sign-off instead. ``tb/shadow_hold_check.sv`` is
bound into the testbench, derives the fill window from the strobes it sees,
and compares the shadow line with the cycle before. ``make shadow_hold``
(also in CI) passed all eight runs, for example "shadow history held in
26076 cycles, 5 fills seen of 5 swaps committed" in the workload run. With
the mutant applied to a copy of the sequencer it fails at once ("shadow
history line 1 position 0 went from xxxxxxx to 0000000 outside a fill"),
which ``make check_tests`` repeats.

Equivalence of the routed netlist
---------------------------------

The equivalence checker pairs registers one to one, so a direct job on the
routed netlist could not pair the 287 copies. ``make equivalence_final``
runs two jobs on the routed netlist (scan outputs removed, ``scan_en`` held
at 0). The first proves the RTL equal to the netlist with every copy folded
onto its source, and the second proves the folded netlist equal to the
routed one:

::

  rtl: reference.v against folded.v, EQUIVALENT (exit 0), 835 of 835 points proven, 0 failed, 0 undecided, 24 s
  copies: routed.v against folded.v, EQUIVALENT (exit 0), 41075 of 41075 points proven, 0 failed, 0 undecided, 11 s
  PASS  equivalence_final: 41910 points proven, 0 failed, 0 undecided in 2 jobs, 35 s

The second job takes each copy to power up with its source's value. Three
copies (``u_ring.tap_field``) sit behind the tap port's clock gate and may
hold another value until the first tap write. That write loads all of them
in the edge that raises the write enable, and the write mask that they drive
is read only with the enable high, so no stored tap can differ. A routed
netlist with one AND gate of the FIR swapped for an OR failed the target
(``NOT-EQUIVALENT``, out_i[0] in frame 4,794) in 10 minutes. That run is not
part of ``make check_tests``, which has no routed netlist in CI.

Sign-off's own RTL comparison still leaves the 1,442 points behind the
copies to random cycles, as its note says.

Worst paths
-----------

Setup, ``func`` at SS, +29.7 ps. In the subband FIR, from the tap operand
``u_fir.imag_tap_q[6][0]`` to the product ``u_fir.ad[6][22]`` (the upper
neighbour's tap times the sample's Q part)::

  0.2212 ^ u_fir.imag_tap_q[6][0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  0.3364 ^ .../QN         0.4532 v _59038_/Y (OA222x2)    0.5239 ^ _59049_/CON (FAx1)
  0.7630 ^ _59139_/CON    0.8446 v remap4275/Y (AOI21x1)  0.9866 ^ _59366_/Y (XOR2x1)
  1.0693 ^ u_fir.ad[6][22]$_DFF_P_/CLK   1.0163 data required   0.0297 slack (MET)

The partial-product selection and a carry-save tree of full adders take
0.65 ns in one stage. The launch register is clocked 41 ps after the capture
register: both hang five buffers below the pin, but the launch branch passes
two buffers loaded with 27 and 30 fF. To gain margin we would move the
selection into the operand register stage, or rebalance that branch of the
tree.

Hold, FF, +2.7 ps (the same in ``func`` and ``shift``). From ``scan_in[0]``
through its port buffer to the SI pin of ``u_analysis.line_q[6][3]``, the
first stage of chain 0::

  0.1062   input external delay at the mean clock arrival
  0.1283 v input2080/Y (BUFx2_ASAP7_75t_R)
  0.1378 v u_analysis.line_q[6][3]$_DFF_P_/SI   arrival
  0.1351   required (clock 0.1252, uncertainty 8 ps, hold 1.9 ps)   0.0027 slack (MET)

Stitching by location puts the chain's head next to its scan input, so the
path is one buffer long. The flow's hold repair saw it at +11 ps on its own
parasitics and left it. Next we would give the scan input ports a hold
margin of their own, or a delay cell after each port buffer, since those
inputs have 355 ps of setup budget and use about 100.

``shift`` at SS, +4.99 ns in a 10 ns ``ring_clk`` cycle. From
``ring_in_data[12]`` through the ring's packet decoder to
``u_ring.ring_out_data[11]``: 0.68 ns of logic after the 4 ns input budget,
with two hold buffers at the port. Nothing limits it.

Electrical, worst items of sign-off's check: slew 273 ps against a limit of
320 ps at ``u_fir.operand_i[5][1]$_DFF_P__clone1/SE`` (the scan enable tree,
SS); capacitance 5.8 fF against 23.0 fF at ``remap4075/Y`` (FF). Neither
Liberty nor the SDC limits fanout, and the project's check found no
data-path flop over 32 loads (worst 32, ``u_fir.operand_q[6][8]``).

Bench case of a core reset while acknowledge is high
----------------------------------------------------

The ``core_reset`` run meant to reset the core while ``acknowledge`` is
high reset it 86 cycles after the strobe, during the last fill block. It now
resets right after the ring side's synchronizer has taken ``acknowledge``,
for 40 cycles, and expects the completed swap's answer followed by a query
that shows no active page and the core reset bit. Varying that reset in a
scratch copy of the bench showed a window (design review, DR-17): at 18
cycles the core reloads its answer 0.8 ns before the ``ring_clk`` edge that
samples it, and from 20 cycles on the ring side takes the completed swap's
answer although the core has dropped its page. The RTL is unchanged. The
integration notes ask for a core reset of at least three ``ring_clk``
cycles and a query after it.

Pictures
--------

``units.png`` shows the placed cells coloured by top-level unit (synthesis
cells take the unit of the registers and SRAMs that they feed), the SRAMs by
name and the pin groups, from north (sample input, analysis filter, forward
FFT) through the FIR beside the delay SRAMs to the inverse FFT, synthesis
filter and sample output in the south. ``routed.png`` shows the cells and the
M1 to M6 routing with the supply grid and M7 hidden. Both are generated by
``make backend`` from this layout.

Unchecked
---------

- The SRAMs' timing, power and drop figures rest on typical-only views.
- The routed equivalence takes copies to power up like their sources, and
  the bad-netlist run of ``equivalence_final`` was done once, by hand.
- The shadow-history rule is checked only in the project's four-state runs,
  not by sign-off.
- DR-17 is open in the RTL.
