#!/usr/bin/env python3
"""Antenna markers of a KLayout report database."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

NUMBER = re.compile(r"(?:float|real|double)\s*:\s*([-+0-9.eE]+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the .lyrdb of the antenna run")
    parser.add_argument("--limit", type=float, required=True,
                        help="antenna ratio up to which a marker may stand")
    args = parser.parse_args()

    # read the markers and any ratio that they carry
    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"antenna report: FAIL, cannot read {args.report}: {error}")
        return 2
    listed = root.find("categories")
    categories = [element.findtext("name") for element in (listed.iter("category") if listed is not None else [])]
    if not categories:
        print(f"antenna report: FAIL, no rule categories in {args.report}")
        return 2
    items = root.find("items")
    markers = defaultdict(list)
    for item in (items if items is not None else []):
        category = (item.findtext("category") or "").strip().strip("'")
        ratios = [float(match) for value in item.iter("value")
                  for match in NUMBER.findall(value.text or "")]
        markers[category].append(max(ratios) if ratios else None)

    # list each rule with its markers
    print(f"antenna report: {len(categories)} rules checked")
    over = 0
    for category in sorted(markers):
        ratios = [ratio for ratio in markers[category] if ratio is not None]
        unknown = len(markers[category]) - len(ratios)
        above = sum(1 for ratio in ratios if ratio > args.limit)
        worst = f", worst ratio {max(ratios):.1f}" if ratios else ""
        print(f"  {category}: {len(markers[category])} markers{worst}, "
              f"{above} above {args.limit:g}, {unknown} without a ratio")
        over += above + unknown
    verdict = "PASS" if over == 0 else "FAIL"
    print(f"antenna report: {verdict}, {sum(len(v) for v in markers.values())} markers, "
          f"{over} above the limit or without a ratio")
    return 0 if over == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
