"""Gate-level simulation helpers"""

import re
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH_DIR = ROOT / "tests" / "cases" / "gatelevel"
DEFAULT_NETLIST = ROOT / "build" / "skiffwake" / "placed.v"

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_LO", "L_HI", "p2c", "A_DOUT", "B_DOUT"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def progress(tag, text):
    print(f"{tag}: {text}", flush=True)


# the four group clock gates; every other integrated gate is functional
GROUP_GATE = re.compile(r"u_test_ctrl\.g_group\\?\[\d+\\?\]\.u_gate")


class Netlist:
    """Flat gate-level netlist with the driver of every net."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for cell, name, body in INSTANCE.findall(text):
            if cell in KEYWORDS:
                continue
            name = name.strip()
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            raise ValueError(f"no cell instances in {path}")

    def pad_net(self, port):
        """Core-side net of the pad on a port."""
        for inst, pin in self.loads.get(port, []) + [self.driver.get(port, (None, None))]:
            if inst is None:
                continue
            pins = self.pins[inst]
            for core_pin in ("p2c", "c2p"):
                if core_pin in pins:
                    return pins[core_pin]
        raise ValueError(f"no pad on port {port}")

    def is_scan_flop(self, inst):
        return self.cells[inst].startswith("sg13g2_sdf")

    def follow_buffers(self, net):
        """Trace a net back through buffers and delay cells, counting inversions."""
        inverted = 0
        while net in self.driver:
            inst, _ = self.driver[net]
            cell = self.cells[inst]
            if re.match(r"sg13g2_(buf|dlygate\w*|inv)_\d+$", cell):
                inverted ^= cell.startswith("sg13g2_inv")
                net = self.pins[inst]["A"]
            else:
                break
        return net, inverted

    def clock_path(self, inst):
        """Walk a flop's clock back to its group gate, through buffers,
        inverters, test clock muxes and functional clock gates. Returns the
        inversion and the functional gates passed."""
        net = self.pins[inst]["CLK"]
        inverted = 0
        gates = []
        for _ in range(64):
            net, flip = self.follow_buffers(net)
            inverted ^= flip
            if net not in self.driver:
                break
            driver, _ = self.driver[net]
            cell = self.cells[driver]
            if cell.startswith("sg13g2_mux2"):
                net = self.pins[driver]["A1"]
            elif cell.startswith("sg13g2_slgcp") and not GROUP_GATE.search(driver):
                gates.append(driver)
                net = self.pins[driver]["CLK"]
            else:
                break
        return bool(inverted), gates

    def clock_inverted(self, inst):
        """True when a flop's clock reaches it inverted from its group gate."""
        return self.clock_path(inst)[0]

    def behind_gate(self, inst):
        """True when a functional clock gate lies between a flop and its group gate."""
        return bool(self.clock_path(inst)[1])


def trace_chains(netlist, scan_ins, scan_outs):
    """Walk each chain back from its scan output pad to its scan input pad."""
    chains = []
    for chain, (port_in, port_out) in enumerate(zip(scan_ins, scan_outs)):
        start = netlist.pad_net(port_in)
        pad_side, _ = netlist.follow_buffers(netlist.pad_net(port_out))
        mux, _ = netlist.driver.get(pad_side, (None, None))
        if mux is None or not netlist.cells[mux].startswith("sg13g2_mux2"):
            raise ValueError(f"chain {chain}: {port_out} is not driven by a scan mux")
        net = netlist.pins[mux]["A1"]
        flops = []
        inversions = 0
        while True:
            net, flip = netlist.follow_buffers(net)
            inversions ^= flip
            if net == start:
                break
            inst, pin = netlist.driver.get(net, (None, None))
            if inst is None or pin != "Q" or not netlist.is_scan_flop(inst):
                raise ValueError(f"chain {chain}: net {net} after {len(flops)} flops is neither "
                                 f"a scan flop output nor {port_in}")
            flops.append(inst)
            if len(flops) > len(netlist.cells):
                raise ValueError(f"chain {chain} loops")
            net = netlist.pins[inst]["SCD"]
        flops.reverse()
        falling = sum(netlist.clock_inverted(inst) for inst in flops)
        chains.append({"chain": chain, "scan_in": port_in, "scan_out": port_out, "flops": flops,
                       "length": len(flops), "falling": falling, "inverted": inversions})
    return chains


def hierarchical(inst, pin):
    """Hierarchical reference to a pin of a netlist instance under dut."""
    name = inst if inst.startswith("\\") else "\\" + inst
    return f"dut.{name} .{pin}"


def write_sources(work, files, include_dirs=()):
    path = Path(work) / "sources.f"
    lines = [f"+incdir+{directory}" for directory in include_dirs]
    lines += [str(file) for file in files]
    path.write_text("\n".join(lines) + "\n")
    return path


def run_simulation(tag, template, sources, top, work, log, plusargs=(), timeout=1800):
    """Run the simulator command template and echo the bench's own progress lines.

    Returns the exit status and the log lines. A missing command, a time-out or
    a crash all come back as a non-zero status."""
    if not template:
        progress(tag, "no simulator command given")
        return 127, []
    command = template.format(sources=sources, top=top, work=work)
    argv = shlex.split(command) + list(plusargs)
    progress(tag, f"simulating {top}, log in {log}")
    started = time.time()
    lines = []
    try:
        process = subprocess.Popen(argv, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=work, errors="replace")
    except FileNotFoundError as error:
        progress(tag, f"cannot start the simulator: {error}")
        return 127, lines
    watchdog = threading.Timer(timeout, process.kill)
    watchdog.start()
    try:
        with open(log, "w") as handle:
            for line in process.stdout:
                handle.write(line)
                lines.append(line.rstrip("\n"))
                if line.startswith(tag + ":"):
                    print(line, end="", flush=True)
        status = process.wait()
    finally:
        watchdog.cancel()
        if process.poll() is None:
            process.kill()
    if time.time() - started >= timeout:
        progress(tag, f"simulation stopped after {timeout} s")
        return 124, lines
    progress(tag, f"simulator exit {status} after {time.time() - started:.0f} s")
    return status, lines


def require_files(tag, files):
    missing = [str(file) for file in files if not Path(file).is_file()]
    for file in missing:
        progress(tag, f"missing file {file}")
    return not missing


def finish(tag, failures):
    if failures:
        for failure in failures:
            progress(tag, f"FAIL {failure}")
        progress(tag, "FAILED")
        sys.exit(1)
    progress(tag, "PASSED")


def common_arguments(parser, work_name):
    parser.add_argument("netlist", nargs="?", default=str(DEFAULT_NETLIST))
    parser.add_argument("--model", action="append", default=[], help="cell or memory model")
    parser.add_argument("--simulator", default="",
                        help="command template with {sources}, {top} and {work}")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / work_name))
    parser.add_argument("--timeout", type=int, default=1800)


def simulate_bench(tag, args, design_files, benches, top, plusargs=()):
    """Simulate a bench in this folder on the design, and return the failures."""
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    benches = [BENCH_DIR / bench for bench in benches]
    if not require_files(tag, list(design_files) + benches + args.model):
        return ["inputs missing"]
    sources = write_sources(work, args.model + [Path(file).resolve() for file in design_files] + benches)
    status, lines = run_simulation(tag, args.simulator, sources, top, work, work / f"{top}.log",
                                   plusargs=plusargs, timeout=args.timeout)
    failures = []
    if status != 0:
        failures.append(f"simulator exit {status}")
    if not any(line.startswith(f"{tag}: bench done, 0 errors") for line in lines):
        failures.append("the bench did not finish without errors")
    return failures
