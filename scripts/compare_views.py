#!/usr/bin/env python3
"""Largest change of each port group's boundary arcs between two timing views."""

import argparse
import re
import sys

ARC_NAMES = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "rising_edge": "clock to output",
    "combinational": "through",
}
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def read_arcs(path):
    """{(pin, related, timing_type, table): [values]} of one Liberty view."""
    arcs = {}
    pin = related = kind = table = None
    with open(path) as view:
        for line in view:
            text = line.strip()
            match = re.match(r'pin\("([^"]+)"\)', text)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'related_pin\s*:\s*"([^"]+)"', text)
            if match:
                related = match.group(1)
                continue
            match = re.match(r"timing_type\s*:\s*(\w+)", text)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r"(\w+)\(", text)
            if match and match.group(1) in TABLES:
                table = match.group(1)
                continue
            match = re.match(r'values\("([^)]*)"\)', text)
            if match and table:
                values = [float(value) for value in re.split(r'[",\s]+', match.group(1)) if value]
                arcs[(pin, related, kind, table)] = values
                table = None
    if not arcs:
        raise SystemExit(f"{path}: no timing arcs found")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    arguments = parser.parse_args()
    old = read_arcs(arguments.old)
    new = read_arcs(arguments.new)
    if set(old) != set(new):
        missing = sorted(set(old) ^ set(new))[:5]
        raise SystemExit(f"the views differ in their arcs, for example {missing}")

    # Worst entry of each port group and arc kind
    worst = {}
    for key, values in old.items():
        pin, related, kind, table = key
        if len(values) != len(new[key]):
            raise SystemExit(f"{pin} {kind} {table}: tables of different size")
        group = re.sub(r"\[\d+\]$", "", pin)
        name = ARC_NAMES.get(kind, kind)
        for before, after in zip(values, new[key]):
            change = after - before
            entry = worst.get((group, name))
            if entry is None or abs(change) > abs(entry[3]):
                worst[(group, name)] = (pin, before, after, change)

    print(f"{'port':16} {'arc':16} {'worst pin':20} {'old':>8} {'new':>8} {'change':>8}")
    for (group, name), (pin, before, after, change) in sorted(worst.items(), key=lambda item: -abs(item[1][3])):
        print(f"{group:16} {name:16} {pin:20} {before:8.3f} {after:8.3f} {change:+8.3f}")


if __name__ == "__main__":
    sys.exit(main())
