#!/usr/bin/env python3
# Power breakdown of a sign-off run: clock tree by part, macros by clock, read and write, flops and logic by unit
#
# python3 scripts/power_breakdown.py --instances POWER/instances.tsv --split SPLIT.tsv --banks BANKS.log
#     --run NAME [--figure POWER_MW]
# python3 scripts/power_breakdown.py --instances TABLE.tsv --run NAME --groups
#
# With --groups only the table by group is written, from any instance table of the same columns, such as the
# one that scripts/power_estimate.tcl writes for a database before routing.
# instances.tsv is the sign-off's own table of each instance's power on the workload run (typical corner). SPLIT
# is scripts/power_split.tcl's table for the same database and activity, which tells a flop's clock pin from the
# rest and a macro's clock from its reads and writes. BANKS is the output of scripts/bank_use.sh for the workload
# run. The tables are written as reStructuredText to standard output. Every input line must parse, the groups
# must add up to the table's total, and the total must agree with --figure (the report's power_mw) to 0.01 mW.
import argparse
import collections
import csv
import re
import sys

CLOCK_PARTS = [
    ("trunk", "clk trunk: stem, trunk and tap buffers"),
    ("tree", "clk local trees of the tree builder"),
    ("balance", "clk balance (delay) buffers"),
    ("split", "clk split buffers (fanout over 8)"),
    ("dummy", "clk dummy loads"),
    ("gate", "clock gates"),
    ("ring", "ring_clk tree"),
]


def fail(message):
    print(f"POWER BREAKDOWN FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def kind_of(name, cell):
    """The group of one instance, by the names that the flow gives."""
    if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
        return "fill"
    if cell.startswith("RM_IHPSG13_"):
        return "macro"
    if "lgcp" in cell:
        return "gate"
    if "ring_clk" in name and name.startswith("clk"):
        return "ring"
    if name.startswith("clkload"):
        return "dummy"
    if name.startswith("clkdelay_"):
        return "balance"
    if name.startswith("clksplit_"):
        return "split"
    if name.startswith("clkbuf_"):
        return "tree"
    if re.match(r"clk_(stem|trunk|tap)", name):
        return "trunk"
    if cell.startswith("sg13g2_sdfrbp") or cell.startswith("sg13g2_dfrbp") or cell.startswith("sg13g2_dllrq"):
        return "flop"
    return "logic"


def unit_of(name):
    if "/" not in name:
        if name.startswith("hold"):
            return "(top) hold buffers"
        return "(top) ports and repair"
    return name.split("/")[0]


def mw(value):
    return f"{value * 1e3:.3f}"


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([f".. table:: {title}", ""] + ["   " + text for text in
                     [rule, line(header), rule] + [line(row) for row in rows] + [rule]] + [""])


def read_tsv(path, columns):
    try:
        with open(path) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames is None or any(column not in reader.fieldnames for column in columns):
                fail(f"{path} lacks the columns {columns}")
            rows = []
            for number, row in enumerate(reader, 2):
                try:
                    rows.append({key: (row[key] if key in ("instance", "cell", "kind") else float(row[key]))
                                 for key in columns})
                except (TypeError, ValueError):
                    fail(f"{path} line {number} does not parse")
            return rows
    except OSError as error:
        fail(str(error))


def read_banks(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    found = re.search(r"^BANKS (\S+) cycles (\d+) in reset (\d+)$", text, re.M)
    if not found:
        fail(f"{path} gives no cycle count")
    banks = {"test": found.group(1), "cycles": int(found.group(2))}
    for line in text.splitlines():
        if line.startswith("BANK "):
            words = line.split()
            values = dict(zip(words[2::2], (int(value) for value in words[3::2])))
            if len(words) % 2 or not values:
                fail(f"{path}: unparsed line {line}")
            banks[words[1]] = values
    for name in ["image0", "image1", "image2", "image3", "record_even", "record_odd", "table"]:
        if name not in banks:
            fail(f"{path} has no line for {name}")
    return banks


def group_table(instances, run):
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for row in instances:
        group = groups[kind_of(row["instance"], row["cell"])]
        group[0] += 1
        for index, key in enumerate(["internal_w", "switching_w", "leakage_w", "total_w"], 1):
            group[index] += row[key]
    names = dict(CLOCK_PARTS)
    names.update({"macro": "SRAM macros", "flop": "flops (all pins)", "logic": "logic, port and repair cells"})
    rows = []
    for kind in ["macro", "flop", "tree", "balance", "split", "trunk", "dummy", "gate", "ring", "logic"]:
        if kind in groups:
            count, internal, switching, leakage, power = groups[kind]
            rows.append([names[kind], f"{count:,}", mw(internal), mw(switching), mw(leakage), mw(power)])
    rows.append(["total", f"{sum(g[0] for k, g in groups.items() if k != 'fill'):,}",
                 mw(sum(g[1] for g in groups.values())), mw(sum(g[2] for g in groups.values())),
                 mw(sum(g[3] for g in groups.values())), mw(sum(g[4] for g in groups.values()))])
    return table(f"{run}: power by group (switching: the nets that the group drives)",
                 ["Group", "Cells", "Internal", "Switching", "Leakage", "Total"], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--split")
    parser.add_argument("--banks")
    parser.add_argument("--groups", action="store_true", help="the table by group alone")
    parser.add_argument("--run", required=True)
    parser.add_argument("--figure", type=float, help="power_mw of the sign-off report")
    arguments = parser.parse_args()

    instances = read_tsv(arguments.instances, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    if arguments.groups:
        print(group_table(instances, arguments.run))
        return
    if not arguments.split or not arguments.banks:
        fail("--split and --banks are needed unless --groups is given")
    split = {row["instance"]: row for row in read_tsv(
        arguments.split, ["instance", "cell", "kind", "as_is_w", "flop_clock_w", "macro_clock_w", "macro_read_w",
                          "macro_write_w"])}
    banks = read_banks(arguments.banks)

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0, 0.0])
    cells_by_part = collections.defaultdict(collections.Counter)
    macros = []
    flop_as_is = flop_signoff = 0.0
    total = 0.0
    for row in instances:
        kind = kind_of(row["instance"], row["cell"])
        group = groups[kind]
        group[0] += 1
        group[1] += row["internal_w"]
        group[2] += row["switching_w"]
        group[3] += row["leakage_w"]
        group[4] += row["total_w"]
        total += row["total_w"]
        if kind in dict(CLOCK_PARTS):
            cells_by_part[kind][row["cell"]] += 1
        if kind == "flop":
            if row["instance"] not in split:
                fail(f"flop {row['instance']} is not in {arguments.split}")
            unit = units[unit_of(row["instance"])]
            unit[0] += 1
            unit[1] += row["total_w"]
            unit[2] += split[row["instance"]]["flop_clock_w"]
            flop_as_is += split[row["instance"]]["as_is_w"]
            flop_signoff += row["total_w"]
        elif kind == "logic":
            unit = units[unit_of(row["instance"])]
            unit[3] += 1
            unit[4] += row["total_w"]
        elif kind == "macro":
            if row["instance"] not in split:
                fail(f"macro {row['instance']} is not in {arguments.split}")
            macros.append((row, split[row["instance"]]))
    if arguments.figure is not None and abs(total * 1e3 - arguments.figure) > 0.01:
        fail(f"the instances add up to {total * 1e3:.3f} mW, the report gives {arguments.figure:.3f} mW")
    if not macros or groups["flop"][0] == 0:
        fail("no flop or macro in the table")
    flop_clock = sum(unit[2] for unit in units.values())

    out = []
    out.append(f"Power breakdown of run {arguments.run}: {total * 1e3:.2f} mW on the workload run at the typical "
               f"corner ({banks['cycles']:,} cycles of the bench run '{banks['test']}'). Figures in mW. Generated by "
               f"``scripts/power_breakdown.py`` from the sign-off's instance table, ``scripts/power_split.tcl`` and "
               f"``scripts/bank_use.sh``.")
    out.append("")

    # Groups
    rows = []
    order = ["macro", "flop", "tree", "balance", "split", "trunk", "dummy", "gate", "ring", "logic"]
    names = dict(CLOCK_PARTS)
    names.update({"macro": "SRAM macros", "flop": "flops (all pins)", "logic": "logic, port and repair cells"})
    for kind in order:
        if kind in groups:
            count, internal, switching, leakage, power = groups[kind]
            rows.append([names[kind], f"{count:,}", mw(internal), mw(switching), mw(leakage), mw(power)])
    rows.append(["total", f"{sum(g[0] for k, g in groups.items() if k != 'fill'):,}",
                 mw(sum(g[1] for g in groups.values())), mw(sum(g[2] for g in groups.values())),
                 mw(sum(g[3] for g in groups.values())), mw(total)])
    out.append(table(f"Run {arguments.run}: power by group (switching: the nets that the group drives)",
                     ["Group", "Cells", "Internal", "Switching", "Leakage", "Total"], rows))

    # Clock by part
    rows = []
    for kind, name in CLOCK_PARTS:
        if kind in groups:
            count, internal, switching, leakage, power = groups[kind]
            kinds = ", ".join(f"{n} {cell.replace('sg13g2_', '')}" for cell, n in sorted(cells_by_part[kind].items()))
            rows.append([name, f"{count:,}", kinds, mw(internal), mw(switching), mw(power)])
    rows.append(["flops' clock pins (internal)", f"{groups['flop'][0]:,}", "", mw(flop_clock), "", mw(flop_clock)])
    macro_clock = sum(s["macro_clock_w"] for r, s in macros)
    rows.append(["macros' clock pins (internal)", str(len(macros)), "", mw(macro_clock), "", mw(macro_clock)])
    clock_total = sum(groups[kind][4] for kind, name in CLOCK_PARTS if kind in groups) + flop_clock + macro_clock
    rows.append(["clock network in all", "", "", "", "", mw(clock_total)])
    out.append(table(f"Run {arguments.run}: clock network by part (the leaf nets' switching, flop clock pins "
                     f"included, is under the buffers that drive them)",
                     ["Part", "Cells", "Cells by kind", "Internal", "Switching", "Total"], rows))

    # Macros
    rows = []
    names = {"u_capture/u_even/u_macro": "record_even", "u_capture/u_odd/u_macro": "record_odd",
             "u_warp/u_table/u_macro": "table"}
    for lane in range(4):
        names[f"u_lane[{lane}].u_unit/u_bank/u_macro"] = f"image{lane}"
    for row, part in sorted(macros, key=lambda item: item[0]["instance"]):
        bank = names.get(row["instance"])
        if bank is None:
            fail(f"macro {row['instance']} is not one of the seven banks")
        use = banks[bank]
        if bank.startswith("image"):
            reads = f"{use['reads']:,} ({use['contribution']:,} contribution, {use['drain']:,} drain)"
            used = (f"{use['used'] + use['drain']:,} (first {use['first']:,}, forwarded {use['forwarded']:,} "
                    f"unused)")
            writes = f"{use['writes']:,} (dead {use['dead']:,})"
        elif bank == "table":
            reads = f"{use['reads']:,}"
            used = f"{use['warp']:,} warp, {use['reads'] - use['warp']:,} host"
            writes = f"{use['writes']:,}"
        else:
            reads = f"{use['reads']:,}"
            used = f"{use['used']:,}"
            writes = f"{use['writes']:,}"
        rows.append([f"{bank} ({row['cell'].replace('RM_IHPSG13_', '')})", mw(row["total_w"]),
                     mw(part["macro_clock_w"]), mw(part["macro_read_w"]), mw(part["macro_write_w"]),
                     reads, used, writes])
    out.append(table(f"Run {arguments.run}: SRAM macros; cycles of the {banks['cycles']:,}-cycle workload run in "
                     f"which each port is enabled, and in which its data is used",
                     ["Bank", "Total", "Clock", "Read", "Write", "Read cycles", "Reads used", "Write cycles"], rows))

    # Units
    rows = []
    for name, (flops, flop_power, clock_pins, logic, logic_power) in sorted(
            units.items(), key=lambda item: -(item[1][1] + item[1][4])):
        rows.append([name, f"{flops:,}", mw(flop_power), mw(clock_pins), f"{logic:,}", mw(logic_power)])
    out.append(table(f"Run {arguments.run}: flops and logic by unit",
                     ["Unit", "Flops", "Flops", "Of it clock pins", "Logic cells", "Logic"], rows))
    out.append(f"The split recomputes the flops at {flop_as_is * 1e3:.3f} mW where the sign-off's table gives "
               f"{flop_signoff * 1e3:.3f} mW.")
    print("\n".join(out))


if __name__ == "__main__":
    main()
