#!/usr/bin/env python3
"""Restate the setup arcs of asynchronous inputs in a timing model."""

import re
import sys

MARK = "asynchronous input: setup arcs hold no clock latency"
CHECKS = ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling")


def fail(message):
    print(f"model_async_arcs: FAIL {message}")
    sys.exit(1)


def group_end(text, start):
    # index just past the brace that closes the group opening at start
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("a group is not closed")


def numbers(text):
    try:
        return [float(value) for value in re.sub(r'[\s"\\]', "", text).split(",")]
    except ValueError:
        fail(f"cannot read the values ({text.strip()[:60]})")


def read_templates(text):
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{", text):
        body = text[match.end():group_end(text, match.start())]
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body))
        indices = {key: numbers(value) for key, value in re.findall(r'index_(\d)\s*\(([^)]*)\)', body)}
        templates[match.group(1)] = [(variables[key], indices.get(key)) for key in sorted(variables)]
    return templates


def read_figures(path):
    figures = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        try:
            port, clock, need = fields[0], fields[1], float(fields[2])
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot read '{line}'")
        clocks = figures.setdefault(port, {})
        clocks[clock] = max(clocks.get(clock, need), need)
    if not figures:
        fail(f"{path} lists no path end")
    return figures


def restate(table, axes, target):
    # Set the table to target at zero slews and drop the fall with the clock's
    # slew, which came from the latency that the chip's budget ignores.
    if axes is None:
        return [[target]]
    related = [position for position, (variable, _) in enumerate(axes) if variable == "related_pin_transition"]
    for variable, index in axes:
        if index is None or index[0] != 0.0:
            fail(f"the table of {variable} does not start at zero slew")
    if len(axes) == 1:
        offset = target - table[0][0]
        if related:
            return [[table[0][0] + offset for _ in table[0]]]
        return [[value + offset for value in table[0]]]
    offset = target - table[0][0]
    if related == [0]:
        return [[value + offset for value in table[0]] for _ in table]
    if related == [1]:
        return [[row[0] + offset for _ in row] for row in table]
    return [[value + offset for value in row] for row in table]


def main():
    if len(sys.argv) != 4:
        fail("usage: model_async_arcs.py MODEL.lib FIGURES OUTPUT.lib")
    model_path, figures_path, output_path = sys.argv[1:]

    try:
        with open(model_path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {model_path}: {error.strerror}")
    if MARK in text:
        fail(f"{model_path} has been restated already")
    templates = read_templates(text)
    figures = read_figures(figures_path)

    # FIGURES has a line for each path end of a port, as the model's session
    # measured it: port, capturing clock or "-", and arrival plus check in ns.
    # Every setup or recovery arc of the port takes the largest figure of its
    # clock or of the ends without a clock.
    edits = []
    for port, clocks in sorted(figures.items()):
        match = re.search(r'pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(port), text)
        if not match:
            fail(f"the model has no pin {port}")
        pin_end = group_end(text, match.start())
        clockless = clocks.get("-", float("-inf"))
        arcs = set()
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", text[:pin_end]):
            if timing.start() < match.start():
                continue
            body_end = group_end(text, timing.start())
            body = text[timing.start():body_end]
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?\s*;', body)
            if not kind or kind.group(1) not in CHECKS:
                continue
            clock = related.group(1) if related else ""
            if clock not in clocks:
                fail(f"{port}: the model has a {kind.group(1)} arc against {clock or 'no clock'}, "
                     f"but no path end of that clock was measured")
            target = max(clocks[clock], clockless)
            arcs.add(clock)
            for table in re.finditer(r"(rise|fall)_constraint\s*\(\s*(\w+)\s*\)\s*\{", body):
                table_end = group_end(body, table.start())
                values = re.search(r"values\s*\((.*?)\)\s*;", body[table.start():table_end], re.S)
                if not values:
                    fail(f"{port} against {clock}: a table has no values")
                template = table.group(2)
                axes = None if template == "scalar" else templates.get(template)
                if template != "scalar" and axes is None:
                    fail(f"{port} against {clock}: no template {template}")
                own = dict(re.findall(r"index_(\d)\s*\(([^)]*)\)", body[table.start():table_end]))
                if axes and own:
                    axes = [(variable, numbers(own[str(position + 1)]) if str(position + 1) in own else index)
                            for position, (variable, index) in enumerate(axes)]
                rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values.group(1))]
                width = len(axes[-1][1]) if axes else 1
                height = len(axes[0][1]) if axes and len(axes) == 2 else 1
                if len(rows) != height or any(len(row) != width for row in rows):
                    fail(f"{port} against {clock}: the {template} table is not {height} by {width}")
                restated = restate(rows, axes, target)
                start = timing.start() + table.start() + values.start(1)
                end = timing.start() + table.start() + values.end(1)
                edits.append((start, end, ",\\\n ".join(
                    '"%s"' % ",".join(f"{value:.5f}" for value in row) for row in restated)))
                print(f"model_async_arcs: {port} {kind.group(1)} against {clock}, {table.group(1)}: "
                      f"{rows[0][0]:.3f} ns in the model, {target:.3f} ns needed, "
                      f"{target - rows[0][0]:+.3f} ns")
        missing = sorted(set(clocks) - arcs - {"-"})
        if not arcs:
            fail(f"{port}: the model has no setup or recovery arc")
        if missing:
            fail(f"{port}: path ends of {', '.join(missing)} have no arc in the model")
        edits.append((match.end(), match.end(), f"\n      /* {MARK} */"))

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(output_path, "w") as handle:
        handle.write(text)
    print(f"model_async_arcs: {len(edits) - len(figures)} tables of {', '.join(sorted(figures))} "
          f"restated in {output_path}")


if __name__ == "__main__":
    main()
