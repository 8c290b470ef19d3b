#!/usr/bin/env python3
"""Scan flop clocks of a Skiffwake netlist, traced to the group clock gates."""

import argparse
import re
import sys
from collections import Counter

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import group_balance  # noqa: E402

GROUPS = 4
CLOCK_PORT = "clk_core"
ENABLE_PORT = "scan_en"


def is_scan_flop(master):
    return master.startswith("sg13g2_sdf")


def is_group_gate(inst, master):
    return group_balance.is_clock_gate(master) and group_balance.GATE_GROUP.search(inst) is not None


def pad_net(netlist, port):
    """Core-side net of the input pad on a port, or None."""
    for inst, pin in netlist.nets.get(port, []):
        if pin == "pad" and netlist.pins[inst].get("p2c"):
            return netlist.pins[inst]["p2c"]
    return None


class ClockTrace:
    """Group gates behind each clock net, through buffers, inverters, muxes and functional gates."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def sources(self, net, depth=0):
        """Group gates and other stops (cells that no clock passes) behind a net."""
        if net in self.memo:
            return self.memo[net]
        gates, stops = set(), set()
        found = self.netlist.driver(net) if net else None
        if depth > 32:
            stops.add("a clock path over 32 cells")
        elif found:
            inst, pin = found
            master = self.netlist.master[inst]
            inputs = []
            if is_group_gate(inst, master):
                gates.add(inst)
            elif group_balance.is_clock_gate(master):
                inputs = ["CLK"]
            elif master.startswith("sg13g2_mux2"):
                inputs = ["A0", "A1"]
            elif re.match(r"sg13g2_(buf|inv)_", master):
                inputs = ["A"]
            elif not master.startswith("sg13g2_IOPad"):
                stops.add(f"{inst} ({master})")
            for input_pin in inputs:
                more_gates, more_stops = self.sources(self.netlist.pins[inst].get(input_pin), depth + 1)
                gates |= more_gates
                stops |= more_stops
        self.memo[net] = (gates, stops)
        return gates, stops


def through_buffers(netlist, net):
    """Net at the start of the buffer and inverter chain that drives a net,
    or None where the chain inverts."""
    inverted = False
    for _ in range(256):
        found = netlist.driver(net) if net else None
        if not found or not re.match(r"sg13g2_(buf|inv)_", netlist.master[found[0]]):
            return None if inverted else net
        inverted ^= netlist.master[found[0]].startswith("sg13g2_inv_")
        net = netlist.pins[found[0]].get("A")
    return None


def first_cell(netlist, net):
    """Net behind the buffers and inverters of the clock tree that drive a net."""
    for _ in range(256):
        found = netlist.driver(net) if net else None
        if not found or not re.match(r"sg13g2_(buf|inv)_", netlist.master[found[0]]):
            return net
        net = netlist.pins[found[0]].get("A")
    return net


def check(netlist, report=print):
    passed = True
    trace = ClockTrace(netlist)

    def result(name, ok, detail):
        nonlocal passed
        report(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        passed &= ok

    # the four group gates, each on the core clock pad
    group_gates = {inst: int(group_balance.GATE_GROUP.search(inst).group(1))
                   for inst, master in netlist.master.items() if is_group_gate(inst, master)}
    report(f"{len(group_gates)} group gates found")
    numbers = sorted(group_gates.values())
    result("group gates", numbers == list(range(GROUPS)),
           f"groups {numbers}, expected one gate for each of 0 to {GROUPS - 1}")
    clock = pad_net(netlist, CLOCK_PORT)
    for inst, group in sorted(group_gates.items(), key=lambda item: item[1]):
        gates, stops = trace.sources(netlist.pins[inst].get("CLK"))
        upstream = clock is not None and through_buffers(netlist, netlist.pins[inst].get("CLK")) == clock
        result(f"group gate {group}", upstream and not gates and not stops,
               f"{inst} on the {CLOCK_PORT} pad" if upstream and not gates and not stops
               else f"{inst} is not clocked from the {CLOCK_PORT} pad alone")

    # each scan flop behind exactly one group gate
    functional = {inst for inst, master in netlist.master.items()
                  if group_balance.is_clock_gate(master) and inst not in group_gates
                  and not group_balance.SPARE.match(inst)}
    scan_flops = sorted(inst for inst, master in netlist.master.items() if is_scan_flop(master))
    spare_scan = [inst for inst in scan_flops if group_balance.SPARE.match(inst)]
    result("spare flops", not spare_scan, f"{len(spare_scan)} spare flops are scan flops"
           + (f", such as {spare_scan[0]}" if spare_scan else ""))
    report(f"tracing the clocks of {len(scan_flops)} scan flops")
    counts = Counter()
    gated = 0
    wrong = []
    for inst in scan_flops:
        net = netlist.pins[inst].get("CLK")
        gates, stops = trace.sources(net)
        counts[len(gates)] += 1
        found = netlist.driver(first_cell(netlist, net)) if net else None
        gated += found is not None and found[0] in functional
        if len(gates) != 1 or stops:
            wrong.append((inst, gates, stops))
    result("scan flops exist", len(scan_flops) > 0, f"{len(scan_flops)} scan flops")
    detail = (f"{counts[1]} of {len(scan_flops)} reach exactly one group gate, {gated} of them through a "
              f"functional gate; {counts[0]} reach none, {sum(v for k, v in counts.items() if k > 1)} several")
    result("scan flop groups", not wrong, detail)
    for inst, gates, stops in wrong[:8]:
        report(f"  {inst}: " + (f"group gates {sorted(gates)}" if gates else "no group gate")
               + (f", clock stops at {sorted(stops)[0]}" if stops else ""))

    # functional gates: test enable from scan_en
    enable = pad_net(netlist, ENABLE_PORT)
    off_scan = sorted(inst for inst in functional
                      if enable is None or through_buffers(netlist, netlist.pins[inst].get("SCE")) != enable)
    result("functional gate test enables", not off_scan,
           f"{len(functional) - len(off_scan)} of {len(functional)} functional gates take {ENABLE_PORT}"
           + (f", not {off_scan[0]}" if off_scan else ""))
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat Verilog netlist after scan insertion")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell pin directions")
    args = parser.parse_args()
    try:
        print(f"reading {args.netlist}")
        netlist = group_balance.read_verilog(args.netlist, group_balance.read_lef_outputs(args.lef))
        passed = check(netlist)
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL scan group check could not run: {error!r}")
        return 2
    print("scan groups: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
