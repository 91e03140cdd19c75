First whole sign-off of the routed block
========================================

The first routed pass (``make backend`` at commit ``42731d1``, then the
cloned-net naming fix of ``245ba8c``) went through one whole
``signoff run signoff/subband_convolver.toml``, in both modes at SS and FF.
It took 18 minutes. Of 34 checks, 24 passed, 5 had nothing to judge and 5
failed:

::

  FAIL  crossings    unlisted/func: 18 crossings with no [[crossing]] entry
  FAIL  electrical   slew/func/SS: worst hold6596/Y 0.3294 ns (at most 0.32)
                     port_buffers: 27 ports meet logic with no buffer or pad between
  FAIL  slack        hold/func/FF: -0.001449 ns, scan_in[4] to u_sample_input.x_q[3]/SI
  FAIL  rtl          registers: 2203 of 9785 registers' next states differ from the RTL
                     note: 359 registers of the final netlist have no partner: ..._clone1
  ERROR record       runs/signoff.csv has no row for subband_convolver

The rest passed: bench, coverage and mutants, gate-level runs on both
netlists from random and all-ones starts, equivalence of the final netlist
with the synthesized one (cloned registers included), structure, macros,
placement, grid, routing (0 violations), DRC, LVS, parasitics, corners,
clocks, SDC, exceptions, constrained, power (56.4 mW on the workload) and
the static drop (then still fed over all M7 pins).

Causes and fixes:

- Crossings: the handshake's synchronizers and its qualified data had no
  entries. They are now listed with their scheme and reason.
- Port buffers: the sample input register gates ``in_valid`` and the data
  with ``pass`` in front of the flop, so the pins met an AND gate. Placement
  now puts a buffer on every data port.
- Slew: a hold buffer added on the global routes drove a load whose slew
  grew past the limit once the wires were extracted. Repair on the global
  routes now keeps a 10% margin and runs again after hold repair.
- Hold: the scan input went straight into a scan flop with 0 ps of input
  delay. The port buffer adds the missing delay.
- RTL comparison: the cloned registers have no partner in the RTL, so the
  registers they feed could not be proved. The same check passes on the
  placed netlist, before cloning (7 of 7 items, 1,444 of 30,097 points on
  random cycles). The equiv check proves every copy against the synthesized
  netlist, so the cloned registers are listed under ``[[retimed]]``.
- Record: the next whole run is made with ``--record``.

========================= =============== ===============
figure                    first run       target
========================= =============== ===============
setup slack, SS           +29.3 ps        >= 0
hold slack, FF            -1.4 ps         >= 0
cell area                 7,557 um2
wire length               224 mm
power, workload           56.4 mW
========================= =============== ===============
