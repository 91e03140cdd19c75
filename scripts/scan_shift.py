#!/usr/bin/env python3
"""Scan chains of the routed netlist, traced from scan_in to scan_out, and a testbench that shifts through them."""
import argparse
import re
import sys

from gate_netlist import Connectivity, Netlist, lef_pin_directions

SCAN_FLOP_PREFIX = "SDF"


def read_report(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) clock (\S+) flops (\d+)\b", line)
            if match:
                chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not chains:
        raise ValueError(f"{path}: no chain lines")
    return chains


# Stages of one chain, each exactly one flop: a register copy made by cloning must be a stage of its
# own, never shift beside its original. Each flop carries the parity of its value against scan_in;
# an SDFH flop has QN alone, so every stage inverts.
def trace(design, index):
    port_in, port_out = f"scan_in[{index}]", f"scan_out[{index}]"
    if port_in not in design.netlist.ports or port_out not in design.netlist.ports:
        raise ValueError(f"no port {port_in} or {port_out}")
    sources = [(design.resolve(port_in), 0)]
    seen = set()
    stages = 0
    while True:
        stage = {}
        out_parity = None
        for net, parity in sources:
            for instance, pin, inverted in design.leaves(net):
                if instance == "PIN" and pin == port_out:
                    out_parity = parity ^ inverted
                elif pin == "SI" and design.master(instance).startswith(SCAN_FLOP_PREFIX):
                    value = parity ^ inverted
                    if stage.get(instance, value) != value:
                        raise ValueError(f"chain {index}: {instance} is reached with both polarities")
                    stage[instance] = value
        if out_parity is not None:
            if stage:
                raise ValueError(f"chain {index}: scan_out branches off before stage {stages + 1}")
            return stages, out_parity, seen
        if not stage:
            raise ValueError(f"chain {index} breaks after {stages} stages")
        if len(stage) > 1:
            raise ValueError(f"chain {index} forks at stage {stages + 1} into {len(stage)} flops, such as {sorted(stage)[:2]}")
        if seen & set(stage):
            raise ValueError(f"chain {index} loops at stage {stages + 1}")
        seen.update(stage)
        stages += 1
        sources = [(design.pin_net(flop, "QN"), value ^ 1) for flop, value in stage.items()]


TESTBENCH = """\
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};
  localparam int SHIFTS = {shifts};
  localparam real HALF_NS = 5.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire out_valid;
  wire [13:0] out_i;
  wire [13:0] out_q;
  wire ring_out_valid;
  wire [15:0] ring_out_data;

  {top} dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .in_valid(1'b0),
    .in_i(12'd0),
    .in_q(12'd0),
    .out_valid(out_valid),
    .out_i(out_i),
    .out_q(out_q),
    .frame_strobe(1'b0),
    .ring_in_valid(1'b0),
    .ring_in_data(16'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks at 100 MHz, in phase
  always #(HALF_NS) clk = ~clk;
  always #(HALF_NS) ring_clk = ~ring_clk;

  logic [15:0] lfsr [CHAINS];
  logic sent [CHAINS][SHIFTS];
  int compared [CHAINS];
  int errors [CHAINS];

  function automatic logic [15:0] next_state(input logic [15:0] state);
    return {{state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]}};
  endfunction

  // Each chain gets its own pseudo-random bits, applied half a cycle before the shifting edge, and
  // checked at the falling edge once the first bit can have arrived
  initial begin
    int failed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hace1 ^ 16'(chain * 16'h1f35);
      compared[chain] = 0;
      errors[chain] = 0;
    end
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][shift] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = next_state(lfsr[chain]);
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        logic expected;
        first = shift - LENGTH[chain] + 1;
        if (first < 0) continue;
        expected = sent[chain][first] ^ INVERTED[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 5)
            $display("ERROR chain %0d, shift %0d: scan_out %b, expected %b", chain, shift, scan_out[chain], expected);
          errors[chain]++;
        end
      end
    end
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, LENGTH[chain], compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] < LENGTH[chain]) failed++;
    end
    if (failed == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d chains)", failed);
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--report", required=True, help="scan chain report of the layout flow")
    parser.add_argument("--output", required=True, help="testbench to write")
    args = parser.parse_args()
    netlist = Netlist(args.netlist)
    design = Connectivity(netlist, lef_pin_directions(args.lef))
    report = read_report(args.report)
    failures = 0

    lengths, inverted = [], []
    on_chains = set()
    for index in sorted(report):
        clock, reported = report[index]
        stages, parity, flops = trace(design, index)
        on_chains |= flops
        passed = stages == reported
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  chain_{index}: {stages} stages on {clock} in the netlist, "
              f"{reported} in the scan report, "
              f"scan_out {'inverted' if parity else 'equal'} to scan_in")
        lengths.append(stages)
        inverted.append(parity)
    if sorted(report) != list(range(len(report))):
        raise ValueError(f"chains {sorted(report)} in the report are not numbered from 0")

    scan_flops = {name for name, (master, _) in netlist.instances.items() if master.startswith(SCAN_FLOP_PREFIX)}
    missing = sorted(scan_flops - on_chains)
    failures += bool(missing)
    print(f"{'PASS' if not missing else 'FAIL'}  scan_flops_on_chains: {len(scan_flops) - len(missing)} of "
          f"{len(scan_flops)}" + (f", such as {missing[:3]} off every chain" if missing else ""))

    with open(args.output, "w") as handle:
        handle.write(TESTBENCH.format(
            top=netlist.top, chains=len(lengths), lengths=", ".join(map(str, lengths)),
            inverted=", ".join(f"1'b{bit}" for bit in inverted), shifts=2 * max(lengths) + 16))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"ERROR  the chains could not be traced: {error}")
        sys.exit(2)
