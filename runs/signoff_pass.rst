Sign-off of the routed block
============================

After the fixes of the first whole run (``signoff_first.rst``), the block
was rebuilt from synthesis to GDS (``make backend``, 8 threads, under 4
minutes) at commit ``ac97c4b`` and taken through one whole
``signoff run signoff/subband_convolver.toml --record`` in modes ``func`` and
``shift`` at SS, TT and FF. It took 16 minutes and ended:

::

  SIGNOFF PASS subband_convolver: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpts of the report:

::

  PASS  slack        42 of 42 items passed
  PASS  electrical   13 of 13 items passed
  PASS  clocks       16 of 16 items passed
  PASS  crossings    6 of 6 items passed
  PASS  rtl          7 of 7 items passed
        note: not a full proof: 1442 of 31411 compare points rest on 20000 random cycles
  PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD at the 90 points of power.sources; VSS at the 84 points of power.sources
  PASS  drc          3 of 3 items passed
        note: 20747 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed
        note: survivor 105 (control): rtl/sequencer.sv:214: ... stuck at 1 in 'fir_shadow_write <= ...'

========================================= ============ ============================
figure                                    first run    this run
========================================= ============ ============================
setup slack, SS (ns)                      0.0293       0.0196
hold slack, FF (ns)                       -0.0014      0.0158
clock skew at port registers (ns)                      0.0149
clock slew at registers, TT (ps)                       26.0
static IR drop (%)                                     2.59 (18.1 mV)
power on the workload (mW)                56.4         57.4 (SRAMs 34.5)
cell area (um2)                           7,557        7,665
utilization at the end (%)                             58.7
wire length (mm)                          224          224
router violations, DRC violations                      0, 0
========================================= ============ ============================

The project's own checks (``make project_checks``) passed on the same
build: starting utilization 54.08% and final 58.21% with the die 5:1, clock
insertion at SS 184 to 196 ps on ``clk`` (skew 11.6 ps over 9,933
registers, SRAM clock pins 13 to 21 ps after the mean), no data-path flop
over 32 loads (worst 32), all nine scan chains shifted end to end (1,205
or 1,206 stages on ``clk``, 126 on ``ring_clk``), no unknown control output
after reset, and 95 and 2,127 cycles of latency on the routed netlist at
D = 0 and D = 127.

The survivor of the mutant draw makes the FIR's shadow write enable stuck
at 1. The shadow history then also shifts in zeros between swaps, but every
swap fills all of it before it becomes active, so no output changes; only
power does. No test can tell it apart, and the proof did not finish within
its time. The SRAM figures rest on typical-only Liberty with a 10% derate
and are estimates. The drop is the block's own, fed at the chip's M8
crossings; the chip's drop down to those points comes on top.

The same result came from ``make signoff`` in a clean clone of commit
``258605e``: it rebuilt the block from the RTL to GDS and the views, ran the
whole sign-off (``SIGNOFF PASS subband_convolver: 29 passed``, the record
check now within 2% of ``runs/signoff.csv``) and then the six project
checks (``0 of 6 project checks failed``), in 23.5 minutes on 8 threads.
