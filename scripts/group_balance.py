#!/usr/bin/env python3
"""Scan group balance of a Skiffwake netlist (Verilog or DEF)."""

import argparse
import re
import sys
from collections import defaultdict

# Registers outside the scan groups: the stagger counter on the ungated clock,
# and the spare flops, whose clocks are tied low.
UNGROUPED = re.compile(r"u_test_ctrl\.stagger")
SPARE = re.compile(r"spare_")
GATE_GROUP = re.compile(r"u_test_ctrl\.g_group\[(\d+)\]\.u_gate")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
TOLERANCE = 0.05


class Netlist:
    """Flat netlist: instance masters, pin nets and net loads."""

    def __init__(self):
        self.master = {}
        self.pins = defaultdict(dict)
        self.nets = defaultdict(list)
        self.outputs = {}
        self.ports = {}

    def connect(self, inst, pin, net):
        self.pins[inst][pin] = net
        self.nets[net].append((inst, pin))

    def driver(self, net):
        """Instance and pin that drive a net, or None."""
        for inst, pin in self.nets.get(net, []):
            if pin in self.outputs.get(self.master.get(inst), ()):
                return inst, pin
        return None


def clean(name):
    return name.replace("\\", "").strip()


def read_lef_outputs(paths):
    """Output pin names of every LEF macro."""
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return outputs


def read_verilog(path, outputs):
    """Read a flat structural netlist as synthesis or the layout writes it."""
    netlist = Netlist()
    netlist.outputs = outputs
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ident = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    cell = re.compile(r"(" + ident + r")\s+(" + ident + r")\s*\((.*?)\)\s*;", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(" + ident + r"(?:\s*\[\d+\])?)?\s*\)")
    body = text[text.index(";") + 1:]
    for match in cell.finditer(body):
        master, inst, ports = match.groups()
        if master in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        inst = clean(inst)
        netlist.master[inst] = master
        for pin_name, net in pin.findall(ports):
            if net:
                netlist.connect(inst, pin_name, clean(re.sub(r"\s+", "", net)))
    for left, right in re.findall(r"assign\s+(" + ident + r"(?:\s*\[\d+\])?)\s*=\s*("
                                  + ident + r"(?:\s*\[\d+\])?)\s*;", body):
        left, right = clean(re.sub(r"\s+", "", left)), clean(re.sub(r"\s+", "", right))
        for inst, pin_name in netlist.nets.pop(left, []):
            netlist.connect(inst, pin_name, right)
    return netlist


def is_flop(master):
    return re.match(r"sg13g2_s?df", master) is not None


def is_clock_gate(master):
    return CLOCK_GATE.match(master) is not None


def clock_group(netlist, inst, pin="CLK"):
    """Follow a clock pin back through buffers, inverters, test clock muxes and functional gates to a group gate."""
    net = netlist.pins[inst].get(pin)
    for _ in range(16):
        found = netlist.driver(net) if net else None
        if not found:
            return None
        source, _ = found
        master = netlist.master[source]
        if is_clock_gate(master):
            match = GATE_GROUP.search(source)
            if match:
                return int(match.group(1))
            net = netlist.pins[source].get("CLK")
        elif master.startswith("sg13g2_mux2"):
            net = netlist.pins[source].get("A1")
        elif re.match(r"sg13g2_(buf|inv)_", master):
            net = netlist.pins[source].get("A")
        else:
            return None
    return None


def spare_flops(netlist):
    return sorted(inst for inst, master in netlist.master.items() if is_flop(master) and SPARE.match(inst))


def group_flops(netlist):
    """Map each group to its flops; flops that reach no group are returned apart. Spares count in neither."""
    groups = defaultdict(list)
    lost = []
    for inst, master in netlist.master.items():
        if not is_flop(master) or UNGROUPED.search(inst) or SPARE.match(inst):
            continue
        group = clock_group(netlist, inst)
        if group is None:
            lost.append(inst)
        else:
            groups[group].append(inst)
    return groups, lost


def check_balance(groups, lost, report=print):
    """Each of the four groups holds a quarter of the flops, within 5% of that quarter."""
    passed = True
    total = sum(len(flops) for flops in groups.values())
    if total == 0:
        report("FAIL group balance: no flops found")
        return False
    if lost:
        report(f"FAIL group balance: {len(lost)} flops reach no group clock, such as {lost[0]}")
        passed = False
    if sorted(groups) != [0, 1, 2, 3]:
        report(f"FAIL group balance: groups found {sorted(groups)}, expected 0 to 3")
        passed = False
    quarter = total / 4
    for group in range(4):
        count = len(groups.get(group, []))
        share = count / total
        within = abs(count - quarter) <= TOLERANCE * quarter
        verdict = "PASS" if within else "FAIL"
        report(f"{verdict} group {group}: {count} of {total} flops ({100 * share:.2f}%, "
               f"{100 * (count - quarter) / quarter:+.1f}% of a quarter)")
        passed &= within
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat Verilog netlist")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell pin directions")
    args = parser.parse_args()
    try:
        print(f"reading {args.netlist}")
        netlist = read_verilog(args.netlist, read_lef_outputs(args.lef))
        groups, lost = group_flops(netlist)
        print(f"{len(spare_flops(netlist))} spare flops left out of the groups")
        passed = check_balance(groups, lost)
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL group balance could not run: {error!r}")
        return 2
    print("group balance: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
