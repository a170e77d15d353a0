#!/usr/bin/env python3
"""Power of a sign-off run by unit and by cell class.

Reads the sign-off's power/instances.tsv (one row an instance, watts) and
prints milliwatts by class (registers, clock tree, clock gates, hold buffers,
other buffers, inverters, AO32, other logic, spares, macros) and by unit (the first
level of the instance path, lanes apart).

    python3 flow/power_breakdown.py build/signoff/NAME/power/instances.tsv
"""
import csv
import re
import sys
from collections import defaultdict


def cell_class(name, cell):
    if cell.startswith("fakeram") or cell.startswith("fakeregfile"):
        return "macro"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill"
    base = name.rsplit(".", 1)[-1]
    if name.startswith("spare_"):
        return "spare"
    if base.startswith(("clkbuf", "clkload", "clknet", "clkinv", "delaybuf")):
        return "clock_tree"
    if cell.startswith("ICG"):
        return "clock_gate"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "register"
    if base.startswith("hold"):
        return "hold_buffer"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith("INV"):
        return "inverter"
    if cell.startswith("AO32"):
        return "ao32"
    return "logic"


def unit(name):
    parts = name.split(".")
    if len(parts) == 1 or not parts[0].startswith("u_"):
        return "top"
    if parts[0] == "u_evaluator" and len(parts) > 2 and parts[1].startswith("g_lane"):
        return parts[0] + "." + parts[1]
    if parts[0] == "u_control" and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0]


def main(path):
    by_class = defaultdict(lambda: [0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    total = 0.0
    rows = 0
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            rows += 1
            power = float(row["total_w"]) * 1e3
            klass = cell_class(row["instance"], row["cell"])
            by_class[klass][0] += 1
            by_class[klass][1] += power
            by_unit[unit(row["instance"])][klass] += power
            total += power
    if rows == 0:
        sys.exit("no instances read from " + path)
    print(f"total {total:.2f} mW over {rows} instances")
    print("\nby class (cells, mW)")
    for klass, (count, power) in sorted(by_class.items(), key=lambda item: -item[1][1]):
        print(f"  {klass:14s} {count:7d} {power:8.2f}")
    print("\nby unit (mW: all, registers, clock tree, hold buffers, logic with inverters and AO32)")
    for name, parts in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        logic = parts["logic"] + parts["inverter"] + parts["ao32"] + parts["buffer"]
        print(f"  {name:26s} {sum(parts.values()):7.2f} {parts['register']:7.2f} "
              f"{parts['clock_tree'] + parts['clock_gate']:7.2f} {parts['hold_buffer']:7.2f} {logic:7.2f}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
