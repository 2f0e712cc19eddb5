#!/usr/bin/env python3
"""Nets whose wiring differs between two DEF files of one design (base and ECO)."""
import argparse
import re
import sys


def nets(path):
    """Each regular net's routing statements, keyed by net name."""
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"eco_nets: no NETS section in {path}")
    found = {}
    for statement in text[start:end].split(";")[1:]:
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        routing = statement.find("+ ROUTED")
        found[name] = " ".join(statement[routing:].split()) if routing >= 0 else ""
    if not found:
        sys.exit(f"eco_nets: no net read from {path}")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("eco")
parser.add_argument("--touched", help="ECO log whose 'spare_eco: routed again NET' lines name the touched nets")
args = parser.parse_args()

base = nets(args.base)
eco = nets(args.eco)
touched = set()
if args.touched:
    touched = set(re.findall(r"^spare_eco: routed again (\S+)", open(args.touched).read(), re.M))
    if not touched:
        sys.exit(f"eco_nets: no touched net in {args.touched}")

added = sorted(set(eco) - set(base))
removed = sorted(set(base) - set(eco))
changed = sorted(name for name in set(base) & set(eco) if base[name] != eco[name])
others = [name for name in changed if name not in touched]
print(f"nets: {len(base)} in base, {len(eco)} in ECO, {len(added)} added, {len(removed)} removed")
print(f"wiring changed: {len(changed)} nets, {len(changed) - len(others)} of them touched by the ECO")
for name in added:
    print(f"  added    {name}")
for name in changed:
    print(f"  {'touched' if name in touched else 'other  '}  {name}")
