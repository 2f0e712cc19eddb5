#!/usr/bin/env python3
# Hand-off LEF and models against the final database and the functional port budgets. With A the clock's nominal arrival
# at the budget's reference register at the model's corner, as the models are nominal: input setup + max input delay + A
# + setup uncertainty <= period, input hold <= A + min input delay - hold uncertainty, and clock-to-output at the set
# load + max output delay + setup uncertainty <= period + A.
#
# python3 scripts/check_views.py CHECK_DIRECTORY LEF SLOW_LIBERTY FAST_LIBERTY, with the reference_CORNER.txt files of
# scripts/view_reference.tcl in CHECK_DIRECTORY
import bisect
import re
import sys

from lef import LefError, TOLERANCE, read_lef

CORNERS = ("slow", "fast")


class CheckError(Exception):
    pass


# Liberty
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    return re.findall(r'"[^"]*"|[{}();:,]|\n|[^\s{}();:,"]+', text)


def read_liberty(path):
    """Return the library group of a Liberty file. Raises CheckError on anything it cannot read."""
    try:
        with open(path) as handle:
            tokens = liberty_tokens(handle.read())
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}") from None
    position = 0

    def skip_newlines():
        nonlocal position
        while position < len(tokens) and tokens[position] == "\n":
            position += 1

    def take():
        nonlocal position
        skip_newlines()
        if position >= len(tokens):
            raise CheckError(f"{path}: ends inside a group")
        position += 1
        return tokens[position - 1]

    def group_body(group):
        nonlocal position
        while True:
            name = take()
            if name == "}":
                return group
            following = take()
            if following == ":":
                value = []
                while position < len(tokens) and tokens[position] not in (";", "\n", "}"):
                    value.append(tokens[position])
                    position += 1
                if position < len(tokens) and tokens[position] in (";", "\n"):
                    position += 1
                group.attributes[name] = " ".join(word.strip('"') for word in value)
            elif following == "(":
                arguments = []
                while True:
                    word = take()
                    if word == ")":
                        break
                    if word != ",":
                        arguments.append(word.strip('"'))
                skip_newlines()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(group_body(Group(name, arguments)))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.complex.setdefault(name, []).append(arguments)
            else:
                raise CheckError(f"{path}: cannot read '{name} {following}'")

    if take() != "library" or take() != "(":
        raise CheckError(f"{path}: not a Liberty library")
    name = take()
    if take() != ")" or take() != "{":
        raise CheckError(f"{path}: not a Liberty library")
    return group_body(Group("library", [name.strip('"')]))


def floats(statements):
    return [float(value) for arguments in statements for argument in arguments
            for value in argument.split(",") if value.strip()]


def unit(library, attribute, base):
    text = library.attributes.get(attribute, "")
    match = re.fullmatch(r"1\s*(ns|ps|fs)", text)
    if not match:
        raise CheckError(f"{library.arguments[0]}: {attribute} '{text}' not read")
    return {"ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(1)] / base


class Model:
    """The pins, arcs and corner of one Liberty model, times in ns and loads in pF."""

    def __init__(self, path, cell_name):
        library = read_liberty(path)
        self.path = path
        self.time = unit(library, "time_unit", 1.0)
        loads = library.complex.get("capacitive_load_unit", [[]])[0]
        if len(loads) != 2 or loads[1].lower() not in ("pf", "ff"):
            raise CheckError(f"{path}: capacitive_load_unit {loads} not read")
        self.load = float(loads[0]) * (1.0 if loads[1].lower() == "pf" else 1e-3)
        self.voltage = library.attributes.get("nom_voltage")
        self.temperature = library.attributes.get("nom_temperature")
        cells = [cell for cell in library.find("cell") if cell.arguments == [cell_name]]
        if len(cells) != 1:
            raise CheckError(f"{path}: no cell {cell_name}")
        self.pins = {}
        for group in cells[0].groups:
            if group.kind == "pin":
                self.pins[group.arguments[0]] = group
            elif group.kind == "bus":
                for member in group.find("pin"):
                    self.pins[member.arguments[0]] = member
                if not group.find("pin"):
                    raise CheckError(f"{path}: bus {group.arguments[0]} lists no bit pins")

    def arcs(self, pin, related, kind):
        return [timing for timing in self.pins[pin].find("timing")
                if timing.attributes.get("timing_type") == kind and timing.attributes.get("related_pin") == related]

    def constraint(self, pin, related, kind):
        """The larger of the rise and fall values of a scalar check arc, or None without one."""
        values = []
        for timing in self.arcs(pin, related, kind):
            for table in timing.groups:
                if table.kind in ("rise_constraint", "fall_constraint"):
                    numbers = floats(table.complex.get("values", []))
                    if len(numbers) != 1:
                        raise CheckError(f"{self.path}: {pin} {kind} is not a scalar")
                    values.append(numbers[0] * self.time)
        return max(values) if values else None

    def clock_to_output(self, pin, related, load):
        """The larger of the rise and fall delays at a load in pF, or None without an arc."""
        values = []
        for timing in self.arcs(pin, related, "rising_edge"):
            for table in timing.groups:
                if table.kind in ("cell_rise", "cell_fall"):
                    delays = floats(table.complex.get("values", []))
                    axis = floats(table.complex.get("index_1", []))
                    if len(delays) == 1 and not axis:
                        values.append(delays[0] * self.time)
                    elif len(delays) == len(axis) > 1:
                        values.append(interpolate([a * self.load for a in axis], delays, load) * self.time)
                    else:
                        raise CheckError(f"{self.path}: {pin} {table.kind} table not read")
        return max(values) if values else None

    def tree(self, clock):
        """Minimum and maximum clock tree path of a clock pin (rise), or None."""
        found = {}
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            for timing in self.pins[clock].find("timing"):
                if timing.attributes.get("timing_type") == kind:
                    for table in timing.groups:
                        if table.kind == "cell_rise":
                            found[kind] = floats(table.complex["values"])[0] * self.time
        if len(found) != 2:
            return None
        return found["min_clock_tree_path"], found["max_clock_tree_path"]


def interpolate(axis, values, point):
    if point <= axis[0]:
        low = 0
    elif point >= axis[-1]:
        low = len(axis) - 2
    else:
        low = bisect.bisect_right(axis, point) - 1
    fraction = (point - axis[low]) / (axis[low + 1] - axis[low])
    return values[low] + fraction * (values[low + 1] - values[low])


# Database and constraints
class Reference:
    def __init__(self, path):
        self.die = None
        self.pins = {}
        self.arrivals = {}
        self.means = {}
        sdc = None
        try:
            with open(path) as handle:
                lines = handle.read().split("\n")
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}") from None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "die" and len(words) == 5:
                self.die = [float(word) for word in words[1:]]
            elif words[0] == "pin" and len(words) == 6:
                name, direction, use, layers, edges = words[1:]
                self.pins[name] = (direction, use, [] if layers == "none" else layers.split(","),
                                   [] if edges == "none" else edges.split(","))
            elif words[0] == "sdc" and len(words) == 2:
                sdc = words[1]
            elif words[0] == "reference" and len(words) == 5:
                self.arrivals[(words[1], words[2], words[3])] = float(words[4])
            elif words[0] == "mean_arrival" and len(words) == 4:
                self.means[(words[1], words[2])] = float(words[3])
            else:
                raise CheckError(f"{path}:{number}: line not read: {line}")
        if self.die is None or not self.pins or sdc is None or not self.arrivals:
            raise CheckError(f"{path} lacks the die, the pins, the constraints or the clock references")
        self.read_sdc(sdc)

    def read_sdc(self, path):
        """Clocks, uncertainties, port delays and loads from the constraints as write_sdc gives them."""
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}") from None
        self.periods = {}
        self.clock_ports = {}
        self.uncertainty = {}
        self.delays = {}
        self.loads = {}
        text = re.sub(r"\\\n", " ", text)
        for line in text.split("\n"):
            match = re.match(r"create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]", line)
            if match:
                self.periods[match.group(1)] = float(match.group(2))
                self.clock_ports[match.group(1)] = match.group(3)
                continue
            match = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)$", line)
            if match:
                self.uncertainty[(match.group(3), match.group(1))] = float(match.group(2))
                continue
            match = re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) "
                             r"-add_delay -reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$", line)
            if match:
                kind, value, clock, side, pin, port = match.groups()
                entry = self.delays.setdefault(port, {"kind": kind, "clock": clock, "reference": pin})
                if (entry["kind"], entry["clock"], entry["reference"]) != (kind, clock, pin):
                    raise CheckError(f"{path}: {port} has delays against more than one clock or reference")
                entry[side] = float(value)
                continue
            if re.match(r"set_(input|output)_delay", line):
                raise CheckError(f"{path}: port delay without a reference register: {line}")
            match = re.match(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$", line)
            if match:
                self.loads[match.group(2)] = float(match.group(1))
        if not self.periods or not self.delays:
            raise CheckError(f"{path}: no clocks or no port delays read")
        for port, entry in self.delays.items():
            if "min" not in entry or "max" not in entry:
                raise CheckError(f"{path}: {port} lacks a min or a max delay")


# Checks
class Report:
    def __init__(self):
        self.failures = 0

    def verdict(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<24} {detail}")
        if not ok:
            self.failures += 1


def compare_lef(report, reference, macro):
    x0, y0, x1, y1 = reference.die
    width, height = x1 - x0, y1 - y0
    same_size = abs(macro.size[0] - width) <= TOLERANCE and abs(macro.size[1] - height) <= TOLERANCE
    report.verdict(same_size and x0 == 0 and y0 == 0, "LEF size",
                   f"SIZE {macro.size[0]:g} BY {macro.size[1]:g}, die {width:g} x {height:g} um at ({x0:g}, {y0:g})")

    missing = sorted(set(reference.pins) - set(macro.pins))
    extra = sorted(set(macro.pins) - set(reference.pins))
    report.verdict(not missing and not extra, "LEF pin names",
                   f"{len(macro.pins)} pins in the LEF, {len(reference.pins)} in the database"
                   + (f"; missing from the LEF: {' '.join(missing)}" if missing else "")
                   + (f"; not in the database: {' '.join(extra)}" if extra else ""))

    wrong = []
    for name in sorted(set(reference.pins) & set(macro.pins)):
        direction, use, layers, edges = reference.pins[name]
        pin = macro.pins[name]
        found = (pin.direction, pin.use, pin.layers(), pin.edges(*macro.size))
        wanted = (direction, use, sorted(layers), sorted(edges))
        for label, lef_value, database_value in zip(("direction", "use", "layers", "edges"), found, wanted):
            if lef_value != database_value:
                wrong.append(f"{name} {label} {lef_value} in the LEF, {database_value} in the database")
    report.verdict(not wrong, "LEF pins", f"direction, use, layers and edges of {len(macro.pins)} pins"
                   + "".join(f"\n      {line}" for line in wrong))


def compare_liberty(report, reference, model, corner):
    missing = sorted(set(reference.pins) - set(model.pins))
    extra = sorted(set(model.pins) - set(reference.pins))
    report.verdict(not missing and not extra, f"{corner} model pins",
                   f"{model.path}: {len(model.pins)} pins at {model.voltage} V, {model.temperature} C"
                   + (f"; missing: {' '.join(missing)}" if missing else "")
                   + (f"; not in the database: {' '.join(extra)}" if extra else ""))

    # Clock references against the model's own clock tree paths
    for clock, port in sorted(reference.clock_ports.items()):
        tree = model.tree(port) if port in model.pins else None
        arrivals = [value for (name, pin, at), value in reference.arrivals.items() if name == clock and at == corner]
        if tree is None or len(arrivals) != 1:
            report.verdict(False, f"{corner} {clock} tree", "no clock tree path in the model or no reference arrival")
            continue
        inside = tree[0] - 0.001 <= arrivals[0] <= tree[1] + 0.001
        report.verdict(inside, f"{corner} {clock} tree",
                       f"reference register at {arrivals[0]:.3f} ns, the model's tree paths "
                       f"{tree[0]:.3f} to {tree[1]:.3f} ns")

    # Port budgets
    groups = {}
    for port, entry in sorted(reference.delays.items()):
        clock = entry["clock"]
        related = reference.clock_ports[clock]
        arrival = reference.arrivals.get((clock, entry["reference"], corner))
        period = reference.periods[clock]
        setup_margin = reference.uncertainty.get((clock, "setup"))
        hold_margin = reference.uncertainty.get((clock, "hold"))
        if arrival is None or setup_margin is None or hold_margin is None:
            raise CheckError(f"no arrival or uncertainty for {port} against {clock} at {corner}")
        if port not in model.pins:
            continue
        group = f"{port.split('_')[0]}_* {entry['kind']}s against {clock}"
        problems = []
        if entry["kind"] == "input":
            setup = model.constraint(port, related, "setup_rising")
            hold = model.constraint(port, related, "hold_rising")
            if setup is None or hold is None:
                problems.append(f"{port} has no setup or hold arc to {related}")
                setup_slack = hold_slack = None
            else:
                setup_slack = period - (setup + entry["max"] + arrival + setup_margin)
                hold_slack = arrival + entry["min"] - hold_margin - hold
                if setup_slack < 0:
                    problems.append(f"{port} setup arc {setup:.3f} + input delay {entry['max']:g} + arrival "
                                    f"{arrival:.3f} + uncertainty {setup_margin:g} exceeds {period:g} ns")
                if hold_slack < 0:
                    problems.append(f"{port} hold arc {hold:.3f} exceeds arrival {arrival:.3f} + input delay "
                                    f"{entry['min']:g} - uncertainty {hold_margin:g} ns")
            slacks = {"setup": setup_slack, "hold": hold_slack}
        else:
            load = reference.loads.get(port)
            if load is None:
                raise CheckError(f"the constraints give {port} no load")
            delay = model.clock_to_output(port, related, load)
            if delay is None:
                problems.append(f"{port} has no clock-to-output arc from {related}")
                output_slack = None
            else:
                output_slack = period + arrival - (delay + entry["max"] + setup_margin)
                if output_slack < 0:
                    problems.append(f"{port} clock-to-output {delay:.3f} at {load * 1000:g} fF + output delay "
                                    f"{entry['max']:g} + uncertainty {setup_margin:g} exceeds {period:g} + arrival "
                                    f"{arrival:.3f} ns")
            slacks = {"output": output_slack}
        record = groups.setdefault(group, {"budgets": set(), "ports": 0, "problems": [], "slacks": {}})
        record["budgets"].add(entry["max"])
        record["ports"] += 1
        record["problems"] += problems
        for name, slack in slacks.items():
            if slack is not None:
                record["slacks"][name] = min(slack, record["slacks"].get(name, slack))

    unmodelled = sorted(set(reference.delays) - set(model.pins))
    if unmodelled:
        report.verdict(False, f"{corner} budgets", f"ports with a budget but not in the model: {' '.join(unmodelled)}")
    for group, record in sorted(groups.items()):
        slacks = ", ".join(f"{name} slack {value:+.3f} ns" for name, value in sorted(record["slacks"].items()))
        budgets = " and ".join(f"{value:g}" for value in sorted(record["budgets"]))
        report.verdict(not record["problems"], f"{corner} budgets",
                       f"{group}: {record['ports']} ports, {budgets} ns, worst {slacks}"
                       + "".join(f"\n      {line}" for line in record["problems"]))


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: check_views.py CHECK_DIRECTORY LEF SLOW_LIBERTY FAST_LIBERTY")
    directory, lef_path = sys.argv[1:3]
    report = Report()
    try:
        references = {corner: Reference(f"{directory}/reference_{corner}.txt") for corner in CORNERS}
        reference = references["slow"]
        try:
            macros = read_lef(lef_path)
        except LefError as error:
            raise CheckError(str(error)) from None
        if "saft" not in macros:
            raise CheckError(f"{lef_path} holds no macro saft")
        compare_lef(report, reference, macros["saft"])
        for corner, path in zip(CORNERS, sys.argv[3:5]):
            compare_liberty(report, references[corner], Model(path, "saft"), corner)
    except CheckError as error:
        print(f"FAIL  {'read':<24} {error}")
        sys.exit(1)
    except (ValueError, KeyError, IndexError) as error:
        print(f"FAIL  {'read':<24} {type(error).__name__}: {error}")
        sys.exit(1)
    if report.failures:
        print(f"check_views: {report.failures} failed")
        sys.exit(1)
    print("check_views: all passed")


if __name__ == "__main__":
    main()
