#!/usr/bin/env python3
"""East sent counter with a wrong full-scale value."""

import argparse
import shutil
import sys
from pathlib import Path

# The drawn mutant inverts bit 3 of 16'hFFFF where the east link's sent count
# saturates, so it holds 16'hFFF7. The counter function is shared by every
# count of both links, so the copy gets a parameter that only u_link_east sets.
EDITS = [
    ("nbr_link.sv",
     "module nbr_link (\n",
     "module nbr_link #(\n  parameter logic [15:0] SENT_FULL = 16'hFFFF\n) (\n"),
    ("nbr_link.sv",
     "      sent_count <= saturate(sent_count, 2'(sent[0]) + 2'(sent[1]));\n",
     "      sent_count <= saturate(sent_count, 2'(sent[0]) + 2'(sent[1]))\n"
     "                  ^ (({1'b0, sent_count} + 17'(2'(sent[0]) + 2'(sent[1]))) > 17'hFFFF\n"
     "                     ? SENT_FULL ^ 16'hFFFF : 16'h0000);\n"),
    ("skiffwake_core.sv",
     "  nbr_link u_link_east (\n",
     "  nbr_link #(.SENT_FULL(16'hFFF7)) u_link_east (\n"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="RTL folder")
    parser.add_argument("copy", help="folder that receives the changed copy")
    args = parser.parse_args()

    source = Path(args.source)
    copy = Path(args.copy)
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(source, copy)

    # apply each edit where it matches exactly once
    for name, old, new in EDITS:
        path = copy / name
        text = path.read_text()
        count = text.count(old)
        if count != 1:
            print(f"sent_count_mutant: {name}: {count} matches of {old.strip()!r}, need 1")
            return 1
        path.write_text(text.replace(old, new))
        print(f"sent_count_mutant: {name}: {old.strip()!r} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
