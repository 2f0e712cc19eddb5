#!/usr/bin/env python3
"""Wires of the touched nets from the scratch routing, as odb wire-encoder commands.

held_wires.py ROUTED.DEF WINDOWS TECH.LEF OUT.TCL

Fails when a touched net has no wires or when any of its shapes leaves every window, since the
held wires outside the windows were not in the scratch design.
"""
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from held_def import POINT, fail, sections, shapes, tech  # noqa: E402


def main():
    if len(sys.argv) != 5:
        fail("usage: held_wires.py ROUTED.DEF WINDOWS TECH.LEF OUT.TCL")
    routed_def, windows_path, tech_lef, out = sys.argv[1:]
    widths, vias = tech(tech_lef)
    windows = {}
    for line in open(windows_path):
        words = line.split()
        windows[words[0]] = tuple(int(v) for v in words[1:])
    head, statements, tail = sections(open(routed_def).read())

    lines = ["set tech [[ord::get_db] getTech]", "set block [ord::get_db_block]", "set encoder [odb::dbWireEncoder]"]
    done = set()
    for statement in statements:
        name = statement.split()[1]
        if name not in windows:
            continue
        routed = re.search(r"\+\s*ROUTED\b", statement)
        if not routed:
            fail(f"touched net {name} was not routed")
        routing = statement[routed.start():]
        for layer, x1, y1, x2, y2 in shapes(routing, widths, vias):
            if not any(x1 >= wx1 and y1 >= wy1 and x2 <= wx2 and y2 <= wy2 for wx1, wy1, wx2, wy2 in windows.values()):
                fail(f"{name} has a {layer} shape ({x1} {y1}) ({x2} {y2}) outside every window")
        lines += [f"set net [$block findNet {{{name}}}]",
                  f'if {{$net eq "NULL" || [$net getWire] ne "NULL"}} {{ error "held_wires: net {name} missing or wired" }}',
                  "$encoder begin [odb::dbWire_create $net]"]
        for path in re.split(r"\bNEW\b", routing.replace("+ ROUTED", " ")):
            path = path.strip()
            if not path:
                continue
            layer, rest = path.split(None, 1)
            lines.append(f"$encoder newPath [$tech findLayer {layer}] ROUTED")
            x = y = None
            for token in re.findall(r"\(\s*[^)]*\)|RECT\s*\([^)]*\)|[A-Za-z_]\w*", rest):
                if token.startswith("RECT"):
                    lines.append("$encoder addRect " + " ".join(re.findall(r"-?\d+", token)))
                elif token.startswith("("):
                    point = POINT.match(token)
                    x = x if point.group(1) == "*" else int(point.group(1))
                    y = y if point.group(2) == "*" else int(point.group(2))
                    extension = f" {point.group(3)}" if point.group(3) else ""
                    lines.append(f"$encoder addPoint {x} {y}{extension}")
                elif token in vias:
                    lines.append(f"$encoder addTechVia [$tech findVia {token}]")
                else:
                    fail(f"{name} uses {token}, which is not a via of the technology")
        lines.append("$encoder end")
        done.add(name)
    missing = set(windows) - done
    if missing:
        fail(f"touched nets not in {routed_def}: {' '.join(sorted(missing))}")
    open(out, "w").write("\n".join(lines) + "\n")
    print(f"held_wires: {len(done)} nets")


main()
