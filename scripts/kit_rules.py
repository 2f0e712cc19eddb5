#!/usr/bin/env python3
# Selected rules of the kit's extra DRC deck, run hierarchically (KLayout deep mode) on a GDS
#
# python3 scripts/kit_rules.py GDS OUT [--rule NAME ...] [--threads N] [--topcell saft]
#
# The sign-off's drc check runs the kit's extra rules flat on one thread for each deck, which takes
# hours for the latch-up rules on this block. This script is a faster own check: it writes a run-time deck into OUT made of the kit's
# extra deck (libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc under $PDK_ROOT) with every
# rule block dropped except the named ones, and every layer derivation that they do not need,
# runs it in deep mode, and counts the markers of each
# named rule in the report. The kit's file is read where it lies; nothing of it is kept in the
# repository. It fails if a rule is not in the deck, if KLayout fails or does not report that it
# completed, if a named rule has no category in the report, or if any named rule has a marker.
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

DECK = "libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"
BLOCK_START = re.compile(r"^\s*->\s")
BLOCK_END = re.compile(r'^\s*end\.\(\)\.output\("([^"]+)"')
LAST_RULE = re.compile(r"^puts\(\"Number of DRC errors")
ASSIGNMENT = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*) = ")
IDENTIFIER = re.compile(r"\b[A-Za-z_][A-Za-z0-9_]*\b")


def fail(message):
    print(f"kit_rules: FAIL {message}")
    sys.exit(1)


def trim(lines, rules):
    """Keep the deck's header and layer derivations, the named rule blocks and its closing lines."""
    first = next((i for i, line in enumerate(lines) if BLOCK_START.match(line)), None)
    last = next((i for i, line in enumerate(lines) if LAST_RULE.match(line)), None)
    if first is None or last is None or last < first:
        fail("the kit's deck has no rule blocks in the expected form")
    blocks = {}
    i = first
    while i < last:
        if BLOCK_START.match(lines[i]):
            j = i
            while j < last and not BLOCK_END.match(lines[j]):
                j += 1
            if j == last:
                fail(f"rule block at line {i + 1} of the kit's deck has no output line")
            name = BLOCK_END.match(lines[j]).group(1)
            blocks.setdefault(name, []).append(lines[i:j + 1])
            i = j + 1
        else:
            i += 1
    missing = [rule for rule in rules if rule not in blocks]
    if missing:
        fail(f"rules not in the kit's deck: {', '.join(missing)}")
    body = []
    for rule in rules:
        for block in blocks[rule]:
            body.extend(line.lstrip("\t") for line in block)

    # Layer derivations: the single-line assignments after $start_time. Keep those that the kept
    # blocks need, directly or through other derivations, in their order.
    start = next((i for i, line in enumerate(lines[:first]) if line.startswith("$start_time")), None)
    if start is None:
        fail("the kit's deck has no $start_time line ahead of its layer derivations")
    derived = {}
    for i in range(start + 1, first):
        line = lines[i]
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = ASSIGNMENT.match(line)
        if not match:
            fail(f"line {i + 1} of the kit's deck is not a layer derivation: {line.strip()}")
        derived[match.group(1)] = i
    needed = set()
    pending = set(IDENTIFIER.findall("".join(body)))
    while pending:
        name = pending.pop()
        if name in derived and name not in needed:
            needed.add(name)
            pending |= set(IDENTIFIER.findall(lines[derived[name]].split("=", 1)[1]))
    kept = [lines[i] for i in sorted(derived[name] for name in needed)]
    return lines[:start + 1] + kept + body + lines[last:], len(blocks), len(kept), len(derived)


def categories(report):
    """Marker count for each category of a KLayout report database."""
    root = ET.parse(report).getroot()
    counts = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            counts.setdefault(name.strip("'\""), 0)
    for item in root.iter("item"):
        name = (item.findtext("category") or "").strip("'\"")
        counts[name] = counts.get(name, 0) + 1
    return counts


def windows(gds, topcell, out, size, halo):
    """Cut the layout into windows of SIZE um, each widened by HALO um on every side (clipped to the
    die), and write each as a GDS of its own, its cells kept as cells."""
    import klayout.db as db  # the KLayout Python module, as in $PYTHON_EXE
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(topcell)
    if top is None:
        fail(f"no cell {topcell} in {gds}")
    die = top.dbbox()
    columns = max(1, int(-(-die.width() // size)))
    rows = max(1, int(-(-die.height() // size)))
    step_x, step_y = die.width() / columns, die.height() / rows
    result = []
    for row in range(rows):
        for column in range(columns):
            core = db.DBox(die.left + column * step_x, die.bottom + row * step_y,
                           die.left + (column + 1) * step_x, die.bottom + (row + 1) * step_y)
            box = core.enlarged(halo, halo) & die
            index = layout.clip(top.cell_index(), box.to_itype(layout.dbu))
            name = f"w{row}_{column}"
            layout.cell(index).name = name
            path = os.path.join(out, name, "window.gds")
            os.makedirs(os.path.dirname(path), exist_ok=True)
            options = db.SaveLayoutOptions()
            options.add_cell(index)
            layout.write(path, options)
            result.append((name, path, core, box))
    return result


def run_one(run_deck, gds, topcell, out, threads):
    """Run the trimmed deck on one layout; return (status message or None, counts, minutes)."""
    report = os.path.join(out, "rules.lyrdb")
    log = os.path.join(out, "rules.log")
    for path in (report, log):
        if os.path.exists(path):
            os.remove(path)
    command = ["klayout", "-b", "-r", run_deck,
               "-rd", f"input={os.path.abspath(gds)}", "-rd", f"topcell={topcell}",
               "-rd", f"report={os.path.abspath(report)}", "-rd", f"log={os.path.abspath(log)}",
               "-rd", "run_mode=deep", "-rd", f"threads={threads}"]
    start = time.time()
    with open(os.path.join(out, "klayout.out"), "w", encoding="utf-8") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, check=False)
    minutes = (time.time() - start) / 60
    if result.returncode != 0:
        return f"klayout ended with status {result.returncode}; see {out}/klayout.out", None, minutes
    if not os.path.isfile(log) or "completed in" not in open(log, encoding="utf-8").read():
        return f"klayout did not report that the deck completed; see {log}", None, minutes
    if not os.path.isfile(report):
        return f"no report at {report}", None, minutes
    return None, categories(report), minutes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--rule", action="append", dest="rules")
    parser.add_argument("--threads", type=int, default=4, help="KLayout threads for each run")
    parser.add_argument("--topcell", default="saft")
    parser.add_argument("--deck", help="the kit's extra deck (default: under $PDK_ROOT)")
    parser.add_argument("--window", type=float, default=0,
                        help="cut the layout into windows of this many um (0: the whole layout at once)")
    parser.add_argument("--halo", type=float, default=30, help="um added around each window")
    parser.add_argument("--jobs", type=int, default=1, help="windows run side by side")
    args = parser.parse_args()
    rules = args.rules or ["LU.c", "LU.c1"]

    deck = args.deck
    if deck is None:
        root = os.environ.get("PDK_ROOT")
        if not root:
            fail("PDK_ROOT is not set")
        deck = os.path.join(root, "ihp-sg13g2", DECK)
    if not os.path.isfile(deck):
        fail(f"no deck at {deck}")
    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")

    with open(deck, encoding="utf-8") as handle:
        lines = handle.read().splitlines(keepends=True)
    trimmed, total, kept, derived = trim(lines, rules)
    os.makedirs(args.out, exist_ok=True)
    run_deck = os.path.join(args.out, "rules.drc")
    with open(run_deck, "w", encoding="utf-8") as handle:
        handle.write("# Generated by scripts/kit_rules.py from the kit's extra deck: "
                     + ", ".join(rules) + " only\n")
        handle.writelines(trimmed)
    print(f"kit_rules: {len(rules)} of {total} rules and {kept} of {derived} layer derivations"
          f" of {deck}, deep mode, {args.threads} threads a run")

    if args.window > 0:
        parts = windows(args.gds, args.topcell, args.out, args.window, args.halo)
        print(f"kit_rules: {len(parts)} windows of at most {args.window:g} um, each with {args.halo:g} um"
              f" around it, {args.jobs} side by side")
    else:
        parts = [("whole", args.gds, None, None)]
    start = time.time()
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for name, path, core, box in parts:
            out = os.path.dirname(path) if args.window > 0 else args.out
            top = name if args.window > 0 else args.topcell
            jobs.append((name, box, pool.submit(run_one, run_deck, path, top, out, args.threads)))
        results = [(name, box, job.result()) for name, box, job in jobs]
    minutes = (time.time() - start) / 60

    status = 0
    totals = {rule: 0 for rule in rules}
    for name, box, (error, counts, run_minutes) in results:
        where = f"{name} ({box})" if box is not None else name
        if error:
            print(f"FAIL  {where}: {error}")
            status = 1
            continue
        for rule in rules:
            if rule not in counts:
                print(f"FAIL  {where}: {rule} has no category in the report")
                status = 1
            else:
                totals[rule] += counts[rule]
                if counts[rule]:
                    print(f"FAIL  {where}: {rule}: {counts[rule]} markers")
        for other, count in sorted(counts.items()):
            if other not in rules and count:
                print(f"FAIL  {where}: {other}: {count} markers outside the named rules")
                status = 1
        if args.window > 0:
            print(f"      {where}: {run_minutes:.1f} min")
    summed = " over all windows (one in the overlap of windows counts in each)" if args.window > 0 else ""
    for rule in rules:
        if totals[rule]:
            print(f"FAIL  {rule}: {totals[rule]} markers{summed}")
            status = 1
        elif status == 0:
            print(f"PASS  {rule}: 0 markers")
    print(f"kit_rules: {'PASS' if status == 0 else 'FAIL'} in {minutes:.1f} min")
    return status


if __name__ == "__main__":
    sys.exit(main())
