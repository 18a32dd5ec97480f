#!/usr/bin/env python3
# ==============================================================================
# cost_report.py    ECO cells by class against release 1.2
# ==============================================================================

import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(")

# Cells that the router and the fill step place and remove on every round
SKIPPED = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp")

CLASSES = (
    ("clock leaf copies", re.compile(r"^eco_(leaf_copy|far_side|clock_leaf)_")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("clock buffers", re.compile(r"^\\?(clkbuf|clknet|subtree_pad|core_trunk|link_port)")),
    ("other buffers", re.compile(r".")),
)


def read_cells(file_name):
    cells = {}
    with open(file_name) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match is None or match.group(1).startswith(SKIPPED):
                continue
            cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        sys.exit(f"cost_report: FAIL no cell read from {file_name}")
    return cells


def class_of(name):
    for label, pattern in CLASSES:
        if pattern.search(name):
            return label
    return "other buffers"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cost_report.py RELEASE_NETLIST ECO_NETLIST")
    release = read_cells(sys.argv[1])
    eco = read_cells(sys.argv[2])

    counts = {}
    for name in eco.keys() - release.keys():
        key = (class_of(name), "added")
        counts[key] = counts.get(key, 0) + 1
    for name in release.keys() - eco.keys():
        key = (class_of(name), "removed")
        counts[key] = counts.get(key, 0) + 1
    resized = sum(1 for name in eco.keys() & release.keys() if eco[name] != release[name])

    print(f"{'class':<20} {'added':>7} {'removed':>8}")
    for label, _ in CLASSES:
        print(f"{label:<20} {counts.get((label, 'added'), 0):>7} {counts.get((label, 'removed'), 0):>8}")
    print(f"{'resized cells':<20} {resized:>7}")
    print(f"{'cells':<20} {len(release):>7} {len(eco):>8}  (release, ECO; fill, decap and diodes left out)")


main()
