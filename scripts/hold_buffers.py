"""Tables of the hold buffers from the runs of hold_buffers.tcl, the sign-off's slacks and its power."""

import argparse
import collections
import csv
import math
import os

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")
STEPS = ("placement", "post_cts_repair", "global_route_repair", "detailed_route", "routed_eco", "final")


def read_tsv(path):
    with open(path) as file:
        return list(csv.DictReader(file, delimiter="\t"))


def signoff_slacks(signoff, corner, mode):
    slacks = {}
    with open(os.path.join(signoff, "timing", mode, CORNERS[corner], "sta.tsv")) as file:
        for line in file:
            field = line.rstrip("\n").split("\t")
            if field[0] == "slack" and field[1] == "min":
                slack = float(field[4])
                slacks[field[5]] = min(slack, slacks.get(field[5], math.inf))
    return slacks


def endpoint_slacks(path):
    slacks = {}
    kinds = {}
    for line in open(path):
        pin, kind, slack = line.rstrip("\n").split("\t")
        slacks[pin] = min(float(slack), slacks.get(pin, math.inf))
        kinds[pin] = kind
    return slacks, kinds


def quantile(values, fraction):
    values = sorted(values)
    if not values:
        return math.nan
    return values[min(len(values) - 1, int(round(fraction * (len(values) - 1))))]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["| " + " | ".join(str(cell).ljust(width) for cell, width in zip(header, widths)) + " |"]
    lines.append("|" + "|".join("-" * (width + 2) for width in widths) + "|")
    for row in rows:
        lines.append("| " + " | ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) + " |")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, help="folder of hold_buffers.tcl's tables")
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--margins", default="0.15", help="hold margins at the post-CTS repair to estimate, in ns")
    parser.add_argument("--critical", type=float, default=0.30, help="flow slack below which an endpoint counts in the gap, in ns")
    arguments = parser.parse_args()
    runs = arguments.runs

    power = {}
    for row in read_tsv(os.path.join(arguments.signoff, "power", "instances.tsv")):
        power[row["instance"]] = float(row["total_w"]) * 1e3

    # By step
    steps = read_tsv(os.path.join(runs, "steps_slow.tsv"))
    step_of = {row["instance"]: row["inserted_by"] for row in steps}
    counts = collections.Counter((row["inserted_by"], row["master_then"]) for row in steps)
    removed = sum(1 for row in steps if row["last_stage"] != "final")
    resized = sum(1 for row in steps if row["master_then"] != row["master_last"])
    print("## Hold cells by the step that inserted them\n")
    rows = []
    for step in STEPS:
        for (inserted, master), count in sorted(counts.items()):
            if inserted == step:
                cells = [name for name, seen in step_of.items() if seen == step]
                rows.append([step, master, count, f"{sum(power.get(name, 0.0) for name in cells):.3f}"])
    rows.append(["total", "", sum(counts.values()), f"{sum(power.get(name, 0.0) for name in step_of):.3f}"])
    print(table(["step", "master", "cells", "power mW"], rows))
    print(f"\nRemoved before the final stage: {removed}. Master changed after insertion: {resized}.")
    missing = [name for name in step_of if name not in power]
    print(f"Hold cells without a row in the power table: {len(missing)}.\n")

    # Sign-off views of the final layout, checked against the sign-off's own slacks
    print("## Final layout on the sign-off's parasitics, checked against the sign-off\n")
    signoff = {(corner, mode): signoff_slacks(arguments.signoff, corner, mode) for corner in CORNERS for mode in MODES}
    rows = []
    for corner in CORNERS:
        for mode in MODES:
            path = os.path.join(runs, f"endpoints_6_final_{corner}_{mode}.tsv")
            if not os.path.exists(path):
                continue
            ours, _ = endpoint_slacks(path)
            theirs = signoff[(corner, mode)]
            common = set(ours) & set(theirs)
            difference = max((abs(ours[pin] - theirs[pin]) for pin in common), default=math.nan)
            rows.append([corner, mode, f"{min(ours.values()):.4f}", f"{min(theirs.values()):.4f}", len(ours), len(theirs),
                         len(common), f"{difference:.6f}"])
    print(table(["corner", "mode", "worst here", "worst sign-off", "endpoints here", "endpoints sign-off", "common",
                 "largest difference"], rows))
    print()

    # Chains on the final layout by class and by the corner and mode that need them
    paths = collections.defaultdict(list)
    members = collections.defaultdict(set)
    delays = {}
    for corner in CORNERS:
        for row in read_tsv(os.path.join(runs, f"paths_6_final_{corner}.tsv")):
            paths[row["chain"]].append((corner, row))
        for row in read_tsv(os.path.join(runs, f"cells_6_final_{corner}.tsv")):
            members[row["chain"]].add(row["instance"])
            delays[(corner, row["view"], row["instance"])] = max(float(row["delay_rise"]), float(row["delay_fall"]))
    needs = {}
    classes = {}
    for chain, found in paths.items():
        need = set()
        worst = {}
        for corner, row in found:
            slack_without = float(row["slack_without"])
            if slack_without < 0:
                need.add((corner, row["view"]))
            kind = row["kind"]
            worst[kind] = min(worst.get(kind, math.inf), slack_without)
        needs[chain] = need
        classes[chain] = min(worst, key=worst.get)
    unplaced = [chain for chain in members if chain not in paths]
    print("## Chains of the final layout by class\n")
    print("A chain's class is the kind of endpoint whose slack without the chain is lowest over both corners and "
          "modes. A chain is needed when some endpoint would have negative hold slack without its cells.\n")
    rows = []
    by_class = collections.defaultdict(list)
    for chain in paths:
        by_class[classes[chain]].append(chain)
    for kind, chains in sorted(by_class.items(), key=lambda item: -len(item[1])):
        cells = set().union(*(members[chain] for chain in chains))
        needed = [chain for chain in chains if needs[chain]]
        needed_cells = set().union(set(), *(members[chain] for chain in needed))
        rows.append([kind, len(chains), len(cells), len(needed), len(needed_cells),
                     f"{sum(power.get(name, 0.0) for name in cells):.3f}",
                     f"{sum(power.get(name, 0.0) for name in needed_cells):.3f}"])
    all_cells = set().union(*members.values())
    print(table(["class", "chains", "cells", "needed chains", "needed cells", "power mW", "of it needed mW"], rows))
    print(f"\nChains with no timed path through them: {len(unplaced)}; hold cells in all: {len(all_cells)}.\n")

    print("## Chains by the corners and modes that need them\n")
    combos = collections.Counter()
    combo_cells = collections.defaultdict(set)
    for chain in paths:
        label = ", ".join(f"{corner} {mode}" for corner in CORNERS for mode in MODES if (corner, mode) in needs[chain]) or "none"
        combos[label] += 1
        combo_cells[label] |= members[chain]
    rows = [[label, count, len(combo_cells[label]), f"{sum(power.get(name, 0.0) for name in combo_cells[label]):.3f}"]
            for label, count in combos.most_common()]
    print(table(["needed at", "chains", "cells", "power mW"], rows))
    print()
    rows = []
    for corner in CORNERS:
        for mode in MODES:
            chains = [chain for chain in paths if (corner, mode) in needs[chain]]
            rows.append([corner, mode, len(chains), len(set().union(set(), *(members[chain] for chain in chains)))])
    print(table(["corner", "mode", "chains needed", "cells in them"], rows))
    print()

    # Flow against sign-off, endpoint by endpoint
    print("## Flow's hold slack at the end of each step against the sign-off's\n")
    print(f"Gap: flow's slack less the sign-off's on the same endpoint (the lower of func and shift), over endpoints "
          f"whose flow slack is below {arguments.critical:.2f} ns and that no later step buffered. Positive: the flow "
          f"saw more slack than sign-off.\n")
    later = {"4_1_cts": {"global_route_repair"}, "5_1_grt": set(), "5_2_route_pre_eco": set(), "6_final": set()}
    late_endpoints = collections.defaultdict(set)
    buffered = set()
    for corner in CORNERS:
        for row in read_tsv(os.path.join(runs, f"paths_6_final_{corner}.tsv")):
            for name in row["cells"].split(","):
                if name:
                    late_endpoints[step_of.get(name, "")].add(row["endpoint"])
                    buffered.add(row["endpoint"])
    summary = []
    kind_rows = []
    gaps = {}
    for stage, run, view, label in (("4_1_cts", "4_1_cts", "flow", "post-CTS repair, placement estimate"),
                                    ("5_1_grt", "5_1_grt", "flow", "global-route repair, global-route estimate"),
                                    ("5_2_route_pre_eco", "5_2_route_pre_eco", "flow", "detailed route, flow's extraction"),
                                    ("6_final", "6_final_flow", "flow", "final, flow's extraction and SDC"),
                                    ("6_final", "6_final_flow", "func", "final, flow's extraction, sign-off func SDC")):
        for corner in CORNERS:
            path = os.path.join(runs, f"endpoints_{run}_{corner}_{view}.tsv")
            if not os.path.exists(path):
                continue
            ours, kinds = endpoint_slacks(path)
            theirs = {}
            for mode in MODES:
                for pin, slack in signoff[(corner, mode)].items():
                    theirs[pin] = min(slack, theirs.get(pin, math.inf))
            excluded = set().union(set(), *(late_endpoints[step] for step in later.get(stage, set())))
            common = [pin for pin in ours if pin in theirs and ours[pin] < arguments.critical and pin not in excluded]
            gap = [ours[pin] - theirs[pin] for pin in common]
            gaps[(run, view, corner)] = {pin: ours[pin] - theirs[pin] for pin in common}
            only_flow = [pin for pin in ours if pin not in theirs]
            only_kinds = collections.Counter(kinds[pin] for pin in only_flow)
            repaired = [ours[pin] - theirs[pin] for pin in common if pin in buffered]
            summary.append([label, corner, f"{min(ours.values()):.3f}", f"{min(theirs.values()):.3f}", len(common),
                            f"{max(gap, default=math.nan):.3f}", f"{quantile(gap, 0.99):.3f}", f"{quantile(gap, 0.5):.3f}",
                            f"{min(gap, default=math.nan):.3f}",
                            len(repaired), f"{max(repaired, default=math.nan):.3f}", f"{quantile(repaired, 0.99):.3f}",
                            " ".join(f"{kind} {count}" for kind, count in only_kinds.most_common()) or "-"])
            by_kind = collections.defaultdict(list)
            for pin in common:
                by_kind[kinds[pin]].append(ours[pin] - theirs[pin])
            for kind, values in sorted(by_kind.items()):
                kind_rows.append([label, corner, kind, len(values), f"{max(values):.3f}", f"{quantile(values, 0.99):.3f}",
                                  f"{quantile(values, 0.5):.3f}", f"{min(values):.3f}"])
            worst = sorted(ours, key=ours.get)[:4]
            print(f"{label}, {corner}: lowest flow slacks and the sign-off's on the same endpoint")
            for pin in worst:
                print(f"    {pin:70s} flow {ours[pin]:7.3f}  sign-off {theirs.get(pin, math.nan):7.3f}")
            print()
    print(table(["step", "corner", "flow worst", "sign-off worst", "endpoints", "gap max", "gap p99", "gap median", "gap min",
                 "buffered endpoints", "their gap max", "their gap p99", "endpoints only the flow times"], summary))
    print()
    print(table(["step", "corner", "endpoint kind", "endpoints", "gap max", "gap p99", "gap median", "gap min"], kind_rows))
    print()

    # Cells that a lower post-CTS margin leaves out
    print("## Hold cells that a lower post-CTS margin would leave out\n")
    print("Estimate on the post-CTS database in the flow's view: in each chain, cells are taken out, shortest delay "
          "first, while every endpoint of the chain keeps at least the margin at both corners. Their sign-off slack "
          "after the same removal is checked on the final layout, and the endpoints that would fall below the same "
          "margin in the global-route view are counted, since that repair would buffer them again.\n")
    cts_paths = collections.defaultdict(list)
    cts_delay = {}
    for corner in CORNERS:
        path = os.path.join(runs, f"paths_4_1_cts_{corner}.tsv")
        if not os.path.exists(path):
            continue
        for row in read_tsv(path):
            cts_paths[row["chain"]].append((corner, row))
        for row in read_tsv(os.path.join(runs, f"cells_4_1_cts_{corner}.tsv")):
            cts_delay[(corner, row["instance"])] = max(float(row["delay_rise"]), float(row["delay_fall"]))
    final_rows = collections.defaultdict(list)
    for chain, found in paths.items():
        for corner, row in found:
            for name in row["cells"].split(","):
                final_rows[name].append((corner, row))
    grt = {}
    for corner in CORNERS:
        path = os.path.join(runs, f"endpoints_5_1_grt_{corner}_flow.tsv")
        if os.path.exists(path):
            slacks, _ = endpoint_slacks(path)
            for pin, slack in slacks.items():
                grt[(corner, pin)] = slack
    rows = []
    for margin in [float(value) for value in arguments.margins.split(",")]:
        taken = set()
        again = set()
        for chain, found in cts_paths.items():
            room = {corner: math.inf for corner in CORNERS}
            cells = set()
            for corner, row in found:
                room[corner] = min(room[corner], float(row["slack"]) - margin)
                cells |= set(name for name in row["cells"].split(",") if name)
            spent = {corner: 0.0 for corner in CORNERS}
            chain_taken = set()
            for name in sorted(cells, key=lambda name: max(cts_delay.get((corner, name), 0.0) for corner in CORNERS)):
                if all(spent[corner] + cts_delay.get((corner, name), math.inf) <= room[corner] for corner in CORNERS):
                    for corner in CORNERS:
                        spent[corner] += cts_delay[(corner, name)]
                    chain_taken.add(name)
            taken |= chain_taken
            # Endpoints that the global-route repair, at the same margin, would buffer again
            for corner, row in found:
                loss = sum(cts_delay[(corner, name)] for name in row["cells"].split(",") if name in chain_taken)
                if loss > 0 and grt.get((corner, row["endpoint"]), math.inf) - loss < margin:
                    again.add(row["endpoint"])
        # Sign-off slack with the same cells out, on every path through them
        short = {}
        for name in taken:
            for corner, row in final_rows.get(name, []):
                on_path = [cell for cell in row["cells"].split(",") if cell in taken]
                loss = sum(delays.get((corner, row["view"], cell), 0.0) for cell in on_path)
                short[(corner, row["view"], row["endpoint"])] = float(row["slack"]) - loss
        failing = {key for key, slack in short.items() if slack < 0}
        worst = min(short.values(), default=math.nan)
        rows.append([f"{margin:.3f}", len(taken), f"{sum(power.get(name, 0.0) for name in taken):.3f}", f"{worst:.3f}",
                     len(failing), len(again)])
    print(table(["post-CTS margin ns", "cells left out", "their power mW", "worst sign-off slack after", "endpoints below 0",
                 "endpoints buffered again at global route"], rows))


if __name__ == "__main__":
    main()
