#!/usr/bin/env python3
# Outline and pins of a built LEF against release 1.0's pin table in the integration notes
#
# python3 scripts/check_pins.py LEF DOCUMENT
#
# The table between the pin table markers of DOCUMENT (written by scripts/pin_table.py from release 1.0's LEF)
# gives the outline and, for every signal pin, its direction, edge, layer, centre and size. The LEF must give the
# same outline and the same signal pins, each at the same place, on the same layer and of the same size, to
# 0.001 um. Antenna areas are not compared: they follow the cells behind the pins. Every line of the table must
# parse; a missing table, outline or pin fails.
import re
import sys

from lef import LefError, read_lef
from pin_table import BEGIN, END, DIRECTIONS

TOLERANCE = 0.001


def read_table(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        sys.exit(f"CHECK PINS FAIL: {error}")
    if lines.count(BEGIN) != 1 or lines.count(END) != 1:
        sys.exit(f"CHECK PINS FAIL: {path} holds no single pin table")
    block = lines[lines.index(BEGIN) + 1:lines.index(END)]
    outline = None
    pins = {}
    problems = []
    for line in block:
        found = re.fullmatch(r"Outline: ([0-9.]+) x ([0-9.]+) um\.", line.strip())
        if found:
            outline = (float(found.group(1)), float(found.group(2)))
            continue
        if not line.startswith("   ``"):
            continue
        found = re.fullmatch(r"   ``([^`]+)``\s+(\S+)\s+(\S+)\s+(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+) x ([0-9.]+)(\s.*)?",
                             line)
        if not found:
            problems.append(f"unparsed table line: {line.strip()}")
            continue
        name, direction, edge, layer = found.group(1, 2, 3, 4)
        x, y, width, height = (float(value) for value in found.group(5, 6, 7, 8))
        if name in pins:
            problems.append(f"pin {name} is listed twice")
        pins[name] = (direction, edge, layer, x, y, width, height)
    if outline is None:
        problems.append("the table gives no outline")
    if not pins:
        problems.append("the table lists no pin")
    return outline, pins, problems


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_pins.py LEF DOCUMENT")
    lef_path, document = sys.argv[1:]
    outline, table, problems = read_table(document)
    try:
        macros = read_lef(lef_path)
    except LefError as error:
        sys.exit(f"CHECK PINS FAIL: {error}")
    if "saft" not in macros:
        sys.exit(f"CHECK PINS FAIL: {lef_path} holds no macro saft")
    macro = macros["saft"]
    width, height = macro.size
    failures = list(problems)

    if outline is not None:
        if abs(width - outline[0]) > TOLERANCE or abs(height - outline[1]) > TOLERANCE:
            failures.append(f"outline {width:.3f} x {height:.3f} um, table {outline[0]:.3f} x {outline[1]:.3f} um")
        else:
            print(f"PASS  outline {width:.3f} x {height:.3f} um")

    signals = {name: pin for name, pin in macro.pins.items() if pin.use not in ("POWER", "GROUND")}
    for name in sorted(set(table) - set(signals)):
        failures.append(f"pin {name} of the table is not in the LEF")
    for name in sorted(set(signals) - set(table)):
        failures.append(f"pin {name} of the LEF is not in the table")
    same = 0
    for name in sorted(set(table) & set(signals)):
        pin = signals[name]
        if not pin.shapes:
            failures.append(f"pin {name} has no shape in the LEF")
            continue
        x0, y0, x1, y1 = pin.box()
        edges = pin.edges(width, height)
        built = (DIRECTIONS.get(pin.direction, pin.direction or "?"), edges[0] if len(edges) == 1 else "/".join(edges),
                 ", ".join(pin.layers()), (x0 + x1) / 2, (y0 + y1) / 2, x1 - x0, y1 - y0)
        expected = table[name]
        differences = []
        for label, got, want in zip(("direction", "edge", "layer"), built[:3], expected[:3]):
            if got != want:
                differences.append(f"{label} {got}, table {want}")
        for label, got, want in zip(("x", "y", "width", "height"), built[3:], expected[3:]):
            if abs(got - want) > TOLERANCE:
                differences.append(f"{label} {got:.3f} um, table {want:.3f} um")
        if differences:
            failures.append(f"pin {name}: " + "; ".join(differences))
        else:
            same += 1
    print(f"{'PASS' if same == len(table) else 'FAIL'}  {same} of {len(table)} pins of the table at their place, "
          f"layer and size")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"CHECK PINS FAIL: {len(failures)} differences between {lef_path} and the pin table of {document}")
        sys.exit(1)
    print(f"CHECK PINS PASS: {lef_path} has release 1.0's outline and all {len(table)} pins")


if __name__ == "__main__":
    main()
