#!/usr/bin/env python3
"""Timing with the metal fill"""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TAG = "fill-timing"
MODES = ("func", "mbist", "shift", "capture")

# cell, pad and memory views of each corner, and the capacitance scale that
# sign-off applies to the nominal extraction rules
CORNERS = {
    "slow": ("slow_1p08V_125C", "sg13g2_io_slow_1p08V_3p0V_125C.lib", "slow_1p08V_125C", 1.12),
    "typ": ("typ_1p20V_25C", "sg13g2_io_typ_1p2V_3p3V_25C.lib", "typ_1p20V_25C", 1.0),
    "fast": ("fast_1p32V_m40C", "sg13g2_io_fast_1p32V_3p6V_m40C.lib", "fast_1p32V_m55C", 0.88),
}

# Each case gives every net either no fill load or the load of grounded fill.
# Real, floating fill lies between the two for every net, so the cases with
# clock and data nets apart bound hold and setup from both sides.
CASES = {
    "none": "no fill, as sign-off extracts",
    "fill": "grounded fill on every net",
    "clock": "grounded fill on clock nets only",
    "data": "grounded fill on data nets only",
}
CUT_OHMS = "Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2"


def progress(text):
    print(f"{TAG}: {text}", flush=True)


def arguments():
    build = ROOT / "build" / "skiffwake"
    parser = argparse.ArgumentParser(description="extract the routed chip with its metal fill and time every "
                                                 "mode and corner with it")
    parser.add_argument("--gds", default=str(build / "final.gds"), help="GDS with the fill")
    parser.add_argument("--database", default=str(build / "final.odb"), help="routed database the GDS came from")
    parser.add_argument("--def", dest="def_file", default=str(build / "final.def"),
                        help="the same layout as DEF, for the clock edge check")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "fill_timing"))
    parser.add_argument("--timer", default="openroad -no_init -no_splash -exit")
    parser.add_argument("--python", default=sys.executable)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "ihp-sg13g2"))
    parser.add_argument("--sram-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                           "ihp-sg13g2", "libs.ref", "sg13g2_sram"))
    parser.add_argument("--sram-name", default="RM_IHPSG13_2P_512x32_c2_bm_bist")
    parser.add_argument("--rules", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2",
                                                        "libs.tech", "librelane", "openrcx",
                                                        "IHP_rcx_patterns.rules"))
    parser.add_argument("--signoff-report", help="report.json of a sign-off run of the same layout, "
                                                 "whose slacks the no-fill case must repeat")
    parser.add_argument("--least-setup", type=float, default=0.0, help="ns, every mode at every corner")
    parser.add_argument("--least-hold", type=float, default=0.0, help="ns, every mode at every corner")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    return parser.parse_args()


def run(command, log, environment=None, timeout=3600):
    """Run one command into its log; return its exit status, or a word for a failure to run."""
    with open(log, "w") as out:
        try:
            return subprocess.run(command, cwd=ROOT, env=dict(os.environ, **(environment or {})),
                                  stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return "time-out"
        except OSError as error:
            out.write(f"{error}\n")
            return "not started"


def finished(path):
    """Lines of a result file that ends with 'done', else None."""
    if not path.exists():
        return None
    lines = path.read_text().split("\n")
    lines = [line for line in lines if line.strip()]
    if not lines or lines[-1] != "done":
        return None
    return lines[:-1]


def corner_libs(args, corner):
    cells, pads, memory, _ = CORNERS[corner]
    platform = Path(args.platform) / "lib"
    return [platform / f"sg13g2_stdcell_{cells}.lib", platform / pads,
            Path(args.sram_dir) / "lib" / f"{args.sram_name}_{memory}.lib"]


def read_spef(path):
    """Header lines, name map and the section of each net."""
    header, names, sections = [], {}, {}
    current = None
    with open(path) as spef:
        part = "header"
        for line in spef:
            if line.startswith("*NAME_MAP"):
                part = "names"
                header.append(line)
                continue
            if line.startswith("*D_NET"):
                part = "nets"
                current = line.split()[1]
                sections[current] = [line]
                continue
            if part == "nets":
                sections[current].append(line)
            else:
                if part == "names":
                    entry = re.match(r"(\*\d+)\s+(\S+)\s*$", line)
                    if entry:
                        names.setdefault(entry.group(2).replace("\\", ""), []).append(entry.group(1))
                    elif line.strip():
                        part = "ports"
                header.append(line)

    # keep the names of nets, since an instance can share a net's name
    nets = {}
    for name, indices in names.items():
        found = [index for index in indices if index in sections]
        if len(found) == 1:
            nets[name] = found[0]
    return header, nets, set(names), sections


def write_spef(path, header, order, choose, scale):
    with open(path, "w") as out:
        for line in header:
            if line.startswith("*C_UNIT"):
                line = f"*C_UNIT {scale:g} PF\n"
            out.write(line)
        for net in order:
            out.writelines(choose(net))


def clock_figures(text):
    """Insertion, skew and closest group edges of each corner, as the edge check prints them."""
    figures = {}
    corner = None
    for line in text.splitlines():
        heading = re.match(r"(\w+) corner, (\w+) mode", line)
        if heading:
            corner = heading.group(1)
            continue
        for name, pattern in (("clk_core insertion", r"insertion delay from the pad pin: ([\d.]+) ns"),
                              ("clk_core skew", r"skew of the tree: ([\d.]+) ns"),
                              ("closest shift group edges", r"closest edges of two groups: .*, (-?[\d.]+) ns apart")):
            found = re.search(pattern, line)
            if found and corner:
                figures[f"{name}, {corner}"] = float(found.group(1))
    return figures


def main():
    args = arguments()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    failures = []

    inputs = [Path(args.gds), Path(args.database), Path(args.def_file), Path(args.rules)]
    inputs += [lib for corner in CORNERS for lib in corner_libs(args, corner)]
    inputs += [ROOT / "sdc" / f"{mode}.sdc" for mode in MODES]
    missing = [str(path) for path in inputs if not path.is_file()]
    for path in missing:
        progress(f"missing file {path}")
    if missing:
        progress("FAILED")
        sys.exit(1)
    timer = shlex.split(args.timer)

    def timing_session(mode, corner, output, spef=None, clock_nets=None):
        environment = {"FILL_LIBS": " ".join(map(str, corner_libs(args, corner))),
                       "FILL_DATABASE": str(Path(args.database).resolve()),
                       "FILL_SDC": str(ROOT / "sdc" / f"{mode}.sdc"),
                       "FILL_OUTPUT": str(output)}
        if spef:
            environment["FILL_SPEF"] = str(spef)
        if clock_nets:
            environment["FILL_CLOCK_NETS"] = str(clock_nets)
        command = timer[:1] + ["-threads", str(args.threads)] + timer[1:] + [str(ROOT / "flow" / "fill_timing.tcl")]
        return run(command, output.with_suffix(".log"), environment, args.timeout)

    # Take the fill shapes from the GDS, and list the clock nets of each mode.
    progress(f"fill shapes of {args.gds}")
    shapes = work / "fill_shapes.txt"
    status = run([args.python, str(ROOT / "scripts" / "fill_shapes.py"), args.gds, str(shapes)],
                 work / "fill_shapes.log")
    print((work / "fill_shapes.log").read_text(), end="")
    if status != 0:
        progress(f"FAIL the fill shapes could not be read (exit {status})")
        progress("FAILED")
        sys.exit(1)

    pool = concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs)
    extractions = {}
    for case, shape_file in (("none", ""), ("fill", str(shapes))):
        spef = work / f"{case}_nominal.spef"
        spef.unlink(missing_ok=True)
        environment = {"FILL_DATABASE": str(Path(args.database).resolve()), "FILL_CUT_OHMS": CUT_OHMS,
                       "FILL_SHAPES": shape_file, "FILL_RULES": args.rules, "FILL_SPEF": str(spef)}
        extractions[case] = pool.submit(run, timer + [str(ROOT / "flow" / "fill_extract.tcl")],
                                        work / f"extract_{case}.log", environment, args.timeout)
        progress(f"extracting with {CASES[case]}, log in extract_{case}.log")
    listings = {}
    for mode in MODES:
        output = work / f"clock_nets_{mode}.txt"
        output.unlink(missing_ok=True)
        listings[mode] = (pool.submit(timing_session, mode, "slow", output, clock_nets=output), output)

    clock_nets = set()
    for mode, (future, output) in listings.items():
        status = future.result()
        lines = finished(output)
        if status != 0 or lines is None:
            failures.append(f"{mode}: the clock nets could not be listed, see {output.with_suffix('.log').name}")
            continue
        clock_nets.update(line.replace("\\", "") for line in lines)
        progress(f"{mode}: {len(lines)} clock nets")
    spefs = {}
    for case, future in extractions.items():
        status = future.result()
        spef = work / f"{case}_nominal.spef"
        log = (work / f"extract_{case}.log").read_text()
        if status != 0 or not spef.is_file() or "fill_extract: wrote" not in log:
            failures.append(f"extraction with {CASES[case]} failed (exit {status}), see extract_{case}.log")
            continue
        added = re.search(r"fill_extract: (\d+) fill rectangles added", log)
        if case == "fill" and not added:
            failures.append("the fill was not added to the extracted database")
            continue
        spefs[case] = spef
        progress(f"extracted with {CASES[case]}" + (f", {added.group(1)} rectangles" if added else ""))
    if failures:
        for failure in failures:
            progress(f"FAIL {failure}")
        progress("FAILED")
        sys.exit(1)

    # Write each case at each corner, clock and data nets taken apart.
    header, names, all_names, plain = read_spef(spefs["none"])
    _, filled_names, _, filled = read_spef(spefs["fill"])
    if names != filled_names or set(plain) != set(filled):
        progress("FAIL the two extractions name different nets")
        progress("FAILED")
        sys.exit(1)
    indices = {names[name] for name in clock_nets if name in names}
    unknown = sorted(name for name in clock_nets if name not in all_names)
    if unknown:
        progress(f"FAIL {len(unknown)} clock nets are not named in the parasitics, such as {unknown[0]}")
        progress("FAILED")
        sys.exit(1)
    unwired = sorted(name for name in clock_nets if name not in names)
    if unwired:
        progress(f"{len(unwired)} clock nets have no wires to extract: {' '.join(unwired)}")
    total = {case: 0.0 for case in CASES}
    choosers = {
        "none": lambda net: plain[net],
        "fill": lambda net: filled[net],
        "clock": lambda net: filled[net] if net in indices else plain[net],
        "data": lambda net: plain[net] if net in indices else filled[net],
    }
    order = list(plain)
    for case, choose in choosers.items():
        total[case] = sum(float(choose(net)[0].split()[2]) for net in order)
        for corner, (_, _, _, scale) in CORNERS.items():
            write_spef(work / f"{case}_{corner}.spef", header, order, choose, scale)
    clock_total = sum(float(plain[net][0].split()[2]) for net in indices)
    clock_filled = sum(float(filled[net][0].split()[2]) for net in indices)
    progress(f"{len(indices)} clock nets: {clock_total:.2f} pF without fill, {clock_filled:.2f} pF with "
             f"(+{100 * (clock_filled / clock_total - 1):.1f}%); all nets: {total['none']:.2f} pF without fill, "
             f"{total['fill']:.2f} pF with (+{100 * (total['fill'] / total['none'] - 1):.1f}%), nominal rules")

    # Time every case, mode and corner.
    sessions = {}
    for case in CASES:
        for mode in MODES:
            for corner in CORNERS:
                output = work / f"timing_{case}_{mode}_{corner}.txt"
                output.unlink(missing_ok=True)
                sessions[(case, mode, corner)] = (pool.submit(timing_session, mode, corner, output,
                                                              spef=work / f"{case}_{corner}.spef"), output)
    progress(f"{len(sessions)} timing sessions, {args.jobs} at a time")

    results = {}
    for key, (future, output) in sessions.items():
        status = future.result()
        lines = finished(output)
        log = output.with_suffix(".log")
        if status != 0 or lines is None:
            failures.append(f"{' '.join(key)}: the timing session failed (exit {status}), see {log.name}")
            continue
        annotation = re.search(r"Found (\d+) unannotated drivers", log.read_text())
        values = dict(line.split() for line in lines)
        results[key] = {name: (None if value == "none" else float(value)) for name, value in values.items()}
        results[key]["unannotated"] = int(annotation.group(1)) if annotation else None
    progress(f"timing sessions finished in {time.time() - started:.0f} s")

    # Check the clock edges, insertion and skew without and with the fill.
    edges = {}
    for case in ("none", "fill"):
        edges[case] = pool.submit(run, [args.python, str(ROOT / "scripts" / "check_shift_edges"), args.def_file,
                                        "--work", str(work / f"edges_{case}"),
                                        "--spef", f"slow={work / f'{case}_slow.spef'}",
                                        "--spef", f"fast={work / f'{case}_fast.spef'}"],
                                  work / f"edges_{case}.log", None, args.timeout)
        progress(f"clock edge check with {CASES[case]}, log in edges_{case}.log")
    pool.shutdown()
    clocks = {}
    for case, future in edges.items():
        status = future.result()
        text = (work / f"edges_{case}.log").read_text()
        clocks[case] = clock_figures(text)
        if status != 0 or "edges: PASSED" not in text:
            failures.append(f"the clock edge check with {CASES[case]} failed (exit {status}), see edges_{case}.log")
            failures += [f"  {line}" for line in text.splitlines() if "FAIL" in line and "FAILED" not in line]
    progress(f"clock edge checks finished in {time.time() - started:.0f} s")

    # The no-fill case must repeat sign-off's slacks.
    if args.signoff_report:
        figures = json.load(open(args.signoff_report))["figures"]
        worst = 0.0
        for mode in MODES:
            for corner, (cells, _, _, _) in CORNERS.items():
                for check in ("setup", "hold"):
                    key = f"{check}_slack_{mode}_{cells}_ns"
                    mine = results.get(("none", mode, corner), {}).get(check)
                    if key not in figures or mine is None:
                        failures.append(f"no-fill {check} of {mode} at {corner}: nothing to compare with {key}")
                        continue
                    worst = max(worst, abs(mine - figures[key]))
        progress(f"no-fill slacks against the sign-off report: largest difference {1000 * worst:.1f} ps")
        if worst > 0.002:
            failures.append(f"the no-fill case differs from sign-off by {1000 * worst:.1f} ps")

    # Table of slacks
    print()
    print(f"Worst slack (ns) of every mode and corner; setup and hold of all paths, outputs in parentheses")
    print(f"{'mode':<8} {'corner':<5} {'check':<6} " + " ".join(f"{case:>17}" for case in CASES)
          + f" {'least-none':>11}")
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                cells = []
                for case in CASES:
                    value = results.get((case, mode, corner), {})
                    whole, outputs = value.get(check), value.get(f"{check}_outputs")
                    text = "failed" if not value else (f"{whole:+.3f}" if whole is not None else "none")
                    text += f" ({outputs:+.3f})" if outputs is not None else " (none)"
                    cells.append(f"{text:>17}")
                    least = args.least_setup if check == "setup" else args.least_hold
                    for name, slack in ((check, whole), (f"{check} at outputs", outputs)):
                        if slack is not None and slack < least:
                            failures.append(f"{mode} {corner} {name} {slack:+.3f} ns with {CASES[case]}, "
                                            f"under {least:+.3f}")
                    if value and value.get("unannotated") is None:
                        failures.append(f"{case} {mode} {corner}: the parasitic annotation was not reported")
                none = results.get(("none", mode, corner), {}).get(check)
                bound = [results.get((case, mode, corner), {}).get(check) for case in CASES]
                effect = (min(bound) - none) if none is not None and None not in bound else None
                print(f"{mode:<8} {corner:<5} {check:<6} " + " ".join(cells)
                      + (f" {effect:+11.3f}" if effect is not None else f" {'-':>11}"))

    # Clock figures without and with the fill
    print()
    print("Clock figures (ns) from extracted parasitics, without fill and with grounded fill on every net:")
    print(f"{'figure':<44} {'none':>8} {'fill':>8} {'change':>8}")
    for key in sorted(set(clocks["none"]) | set(clocks["fill"])):
        none, fill = clocks["none"].get(key), clocks["fill"].get(key)
        if none is None or fill is None:
            failures.append(f"clock figure '{key}' was not reported in both cases")
            continue
        print(f"{key:<44} {none:8.3f} {fill:8.3f} {fill - none:+8.3f}")
    for case in ("none", "fill"):
        if len(clocks[case]) != 6:
            failures.append(f"{len(clocks[case])} of 6 clock figures were reported with {CASES[case]}")

    for failure in failures:
        progress(f"FAIL {failure}")
    progress("FAILED" if failures else "PASSED")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
