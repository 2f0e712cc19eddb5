#!/usr/bin/env python3
"""Scratch DEF for routing only an ECO's touched nets, every other wire held as a blockage.

held_def.py PATCHED.DEF WINDOWS TECH.LEF OUT.DEF

WINDOWS has a line 'NET XMIN YMIN XMAX YMAX' (database units) for each touched net. Every other net
keeps only its port connections, and its wires and vias inside any window become layer blockages.
"""
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def fail(message):
    sys.exit(f"{sys.argv[0].rsplit('/', 1)[-1]}: {message}")


def tech(path):
    """Default wire widths and the shapes of each via, in database units."""
    text = open(path).read()
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    if not units:
        fail(f"no DATABASE MICRONS in {path}")
    scale = int(units.group(1))
    widths = {}
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(2), re.M)
        if width and re.search(r"TYPE\s+ROUTING", match.group(2)):
            widths[match.group(1)] = round(float(width.group(1)) * scale)
    vias = {}
    for match in re.finditer(r"^VIA\s+(\S+).*?$(.*?)^\s*END\s+\1", text, re.M | re.S | re.I):
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                x1, y1, x2, y2 = (round(float(v) * scale) for v in words[1:5])
                shapes.append((layer, x1, y1, x2, y2))
        vias[match.group(1)] = shapes
    if not widths or not vias:
        fail(f"no routing layer or via read from {path}")
    return widths, vias


def sections(text):
    """The NETS statements and the text around them."""
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail("no NETS section")
    head = text[:start + 1]
    body = text[text.index(";", start) + 1:end]
    tail = text[end + 1:]
    statements = [s.strip() for s in body.split(";") if s.strip().startswith("-")]
    return head, statements, tail


def shapes(routing, widths, vias):
    """Rectangles of a net's regular wiring."""
    found = []
    for path in re.split(r"\bNEW\b", routing):
        words = path.replace("+ ROUTED", " ").replace("+ FIXED", " ").strip()
        if not words:
            continue
        match = re.match(r"(\S+)\s*(.*)", words, re.S)
        layer, rest = match.group(1), match.group(2)
        rest = re.sub(r"\b(TAPER|TAPERRULE\s+\S+|STYLE\s+\d+|MASK\s+\d+|VIRTUAL)\b", " ", rest)
        if layer not in widths:
            fail(f"unknown layer {layer} in '{path.strip()}'")
        x = y = None
        tokens = re.findall(r"\(\s*[^)]*\)|RECT\s*\([^)]*\)|[A-Za-z_][\w]*", rest)
        last = None
        for token in tokens:
            if token.startswith("RECT"):
                dx1, dy1, dx2, dy2 = (int(v) for v in re.findall(r"-?\d+", token))
                found.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
            elif token.startswith("("):
                point = POINT.match(token)
                if not point:
                    fail(f"cannot read point {token}")
                nx = x if point.group(1) == "*" else int(point.group(1))
                ny = y if point.group(2) == "*" else int(point.group(2))
                half = widths[layer] // 2
                extension = max(half, int(point.group(3) or 0))
                if last is not None:
                    found.append((layer, min(last[0], nx) - extension, min(last[1], ny) - extension,
                                  max(last[0], nx) + extension, max(last[1], ny) + extension))
                else:
                    found.append((layer, nx - extension, ny - extension, nx + extension, ny + extension))
                x, y = nx, ny
                last = (x, y)
            else:
                if token not in vias:
                    fail(f"unknown via {token}")
                for via_layer, x1, y1, x2, y2 in vias[token]:
                    found.append((via_layer, x + x1, y + y1, x + x2, y + y2))
                top = [s[0] for s in vias[token] if s[0] in widths]
                layer = top[-1] if top else layer
                last = None
    return found


def main():
    if len(sys.argv) != 5:
        fail("usage: held_def.py PATCHED.DEF WINDOWS TECH.LEF OUT.DEF")
    patched, windows_path, tech_lef, out = sys.argv[1:]
    widths, vias = tech(tech_lef)
    windows = {}
    for line in open(windows_path):
        words = line.split()
        if len(words) != 5:
            fail(f"cannot read '{line.strip()}' in {windows_path}")
        windows[words[0]] = tuple(int(v) for v in words[1:])
    if not windows:
        fail(f"no window in {windows_path}")

    head, statements, tail = sections(open(patched).read())
    nets = []
    blockages = []
    found = set()
    for statement in statements:
        name = statement.split()[1]
        routed = re.search(r"\+\s*(ROUTED|FIXED)\b", statement)
        connections = statement[:routed.start()] if routed else statement
        if name in windows:
            found.add(name)
            if routed:
                fail(f"touched net {name} still has wires")
            nets.append(connections)
            continue
        ports = re.findall(r"\(\s*PIN\s+\S+\s*\)", connections)
        nets.append(" ".join([f"- {name}"] + ports))
        if not routed:
            continue
        for shape in shapes(statement[routed.start():], widths, vias):
            layer, x1, y1, x2, y2 = shape
            for wx1, wy1, wx2, wy2 in windows.values():
                if x1 <= wx2 and x2 >= wx1 and y1 <= wy2 and y2 >= wy1:
                    blockages.append(shape)
                    break
    missing = set(windows) - found
    if missing:
        fail(f"touched nets not in the DEF: {' '.join(sorted(missing))}")

    special = head.find("\nSPECIALNETS ")
    if special < 0:
        fail("no SPECIALNETS section")
    lines = [f"BLOCKAGES {len(blockages)} ;"]
    lines += [f"    - LAYER {l} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;" for l, x1, y1, x2, y2 in blockages]
    lines.append("END BLOCKAGES")
    text = head[:special + 1] + "\n".join(lines) + "\n" + head[special + 1:]
    text += f"NETS {len(nets)} ;\n" + "".join(f"    {n} ;\n" for n in nets) + tail
    open(out, "w").write(text)
    print(f"held_def: {len(windows)} touched nets, {len(statements) - len(windows)} held, "
          f"{len(blockages)} blockages in their windows")


if __name__ == "__main__":
    main()
