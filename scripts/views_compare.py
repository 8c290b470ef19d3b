#!/usr/bin/env python3
"""Compare the port slacks of the timing model with those of flat timing.

    views_compare.py CORNER MODEL.txt FLAT.txt [--optimistic 0.010] [--pessimistic 0.25]

Each file holds one line a port, as flow/views_compare.tcl writes it: name,
direction, worst setup slack and worst hold slack in ns, or "none". A port
fails where one side times a path that the other does not, where the model's
slack exceeds the flat one by more than --optimistic (the model would hide a
miss), or falls short of it by more than --pessimistic. Exits 1 on any
failure, on a port that only one file lists, or on a line it cannot read.
"""

import argparse
import sys


def read(path):
    ports = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4 or fields[1] not in ("input", "output"):
                raise SystemExit(f"views_compare: {path}:{number}: cannot read '{line.rstrip()}'")
            name, direction, setup, hold = fields
            try:
                values = [None if value == "none" else float(value) for value in (setup, hold)]
            except ValueError:
                raise SystemExit(f"views_compare: {path}:{number}: cannot read '{line.rstrip()}'")
            ports[name] = (direction, *values)
    if not ports:
        raise SystemExit(f"views_compare: {path} lists no port")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("corner")
    parser.add_argument("model")
    parser.add_argument("flat")
    parser.add_argument("--optimistic", type=float, default=0.010)
    parser.add_argument("--pessimistic", type=float, default=0.25)
    args = parser.parse_args()

    model, flat = read(args.model), read(args.flat)
    failures = []
    rows = []
    for name in sorted(set(model) | set(flat)):
        if name not in model or name not in flat:
            failures.append(f"{name}: listed only in the {'model' if name in model else 'flat'} file")
            continue
        for check, index in (("setup", 1), ("hold", 2)):
            m, f = model[name][index], flat[name][index]
            if m is None and f is None:
                continue
            if m is None or f is None:
                failures.append(f"{name} {check}: timed only in the {'flat chip' if m is None else 'model'}")
                continue
            difference = m - f
            rows.append((name, check, m, f, difference))
            if difference > args.optimistic:
                failures.append(f"{name} {check}: model {m:.3f} ns, flat {f:.3f} ns, "
                                f"optimistic by {difference:.3f} ns")
            elif -difference > args.pessimistic:
                failures.append(f"{name} {check}: model {m:.3f} ns, flat {f:.3f} ns, "
                                f"pessimistic by {-difference:.3f} ns")

    compared = len(rows)
    if rows:
        worst_over = max(rows, key=lambda row: row[4])
        worst_under = min(rows, key=lambda row: row[4])
        print(f"views_compare: {args.corner}: {compared} slacks of {len(model)} ports compared; "
              f"largest model excess {worst_over[4]:+.3f} ns ({worst_over[0]} {worst_over[1]}), "
              f"largest shortfall {worst_under[4]:+.3f} ns ({worst_under[0]} {worst_under[1]})")
    for failure in failures:
        print(f"views_compare: {args.corner}: FAIL {failure}")
    if failures or not rows:
        print(f"views_compare: {args.corner}: FAIL, {len(failures)} findings")
        return 1
    print(f"views_compare: {args.corner}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
