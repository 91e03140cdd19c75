#!/usr/bin/env python3
"""Loads of every data-path flop in the routed netlist."""
import argparse
import sys

from gate_netlist import Connectivity, Netlist, lef_pin_directions

MOST_LOADS = 32
FLOP_PREFIXES = ("SDF", "DFF")
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
RESET_SYNCHRONIZERS = ("u_core_reset_sync.", "u_ring_reset_sync.")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    args = parser.parse_args()
    design = Connectivity(Netlist(args.netlist), lef_pin_directions(args.lef))

    # Loads are the leaf cell input pins and output ports behind the flop's output, counted through
    # the buffers and inverters of repair as the cloning step counts them. A flop whose output
    # reaches a clock pin drives a clock net and is left out, as are the reset synchronizers' flops.
    counts = []
    skipped_clock = skipped_reset = 0
    for name, (master, _) in design.netlist.instances.items():
        if not master.startswith(FLOP_PREFIXES):
            continue
        if name.startswith(RESET_SYNCHRONIZERS):
            skipped_reset += 1
            continue
        net = design.output_net(name)
        if net is None:
            raise ValueError(f"flop {name} has no single output net")
        leaves = design.leaves(net)
        if any(pin in CLOCK_PINS for _, pin, _ in leaves):
            skipped_clock += 1
            continue
        counts.append((len(leaves), name))
    if not counts:
        raise ValueError("no data-path flop in the netlist")

    counts.sort(reverse=True)
    over = [(count, name) for count, name in counts if count > MOST_LOADS]
    print(f"      {len(counts)} data-path flops, {skipped_reset} reset synchronizer flops and "
          f"{skipped_clock} flops on clock nets left out")
    for count, name in counts[:5]:
        print(f"      {count:4d} loads  {name}")
    passed = not over
    print(f"{'PASS' if passed else 'FAIL'}  flop_fanout: worst {counts[0][0]} loads ({counts[0][1]}), "
          f"{len(over)} flops over {MOST_LOADS}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"ERROR  the check could not run: {error}")
        sys.exit(2)
