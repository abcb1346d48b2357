#!/usr/bin/env python3
"""Check the hand-off views against the port budgets and the final layout.

The slow-corner Liberty abstract must fit every port's budget of the interface,
with the outside logic clocked at the latency that the budgets count from (the
registers' mean arrival, as the views' latency file gives it at the reference
pin of sign-off's SDC), and every pin of the LEF abstract must have the name,
direction, layers and shapes of the final DEF.
"""
import argparse
import bisect
import fnmatch
import re
import sys
from pathlib import Path

PERIODS = {"clk": 6.4516, "apb_pclk": 20.0}
SETUP_UNCERTAINTY = 0.19
LOAD_PF = 0.020

# first match wins: (ports, kind, clock, outside delay in ns)
RULES = [
    (["clk", "apb_pclk"], "clock", None, None),
    (["rst_n"], "reset", "clk", 0.0),
    (["apb_presetn"], "reset", "apb_pclk", 0.0),
    (["scan_en", "scan_mode"], "static", None, None),
    (["s_axis_tdata[30]", "s_axis_tdata[31]", "apb_paddr[0]", "apb_paddr[1]", "apb_penable"], "unread", None, None),
    (["m_axis_tdata[30]", "m_axis_tdata[31]"], "constant", None, None),
    (["s_axis_*"], "timed", "clk", 2.6),
    (["m_axis_*"], "timed", "clk", 2.9),
    (["apb_*"], "timed", "apb_pclk", 10.0),
    (["scan_in[15]", "scan_out[15]"], "timed", "apb_pclk", 0.25 * PERIODS["apb_pclk"]),
    (["scan_in[*]", "scan_out[*]"], "timed", "clk", 0.25 * PERIODS["clk"]),
]


class ViewError(Exception):
    pass


# Liberty

TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.+\-\[\]!\'&|^*/]+)|([(){}:;,]))')


def liberty_tokens(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    tokens = []
    for number, line in enumerate(text.split("\n"), 1):
        position = 0
        while position < len(line):
            if not line[position:].strip():
                break
            match = TOKEN.match(line, position)
            if not match or match.end() == position:
                raise ViewError(f"{path}:{number}: unparsed text: {line.strip()[:60]}")
            tokens.append((match.group(0).strip(), number))
            position = match.end()
    return tokens


class Group:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = liberty_tokens(path)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ViewError(f"{path}: file ends inside a statement")
        position += 1
        return tokens[position - 1]

    def arguments():
        values = []
        while True:
            token, line = take()
            if token == ")":
                return values
            if token != ",":
                values.append(token.strip('"'))

    def statements(group):
        while position < len(tokens):
            name, line = take()
            if name == "}":
                return
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
                raise ViewError(f"{path}:{line}: unparsed statement at '{name}'")
            token, _ = take()
            if token == ":":
                value, _ = take()
                end, _ = take()
                if end != ";":
                    raise ViewError(f"{path}:{line}: unparsed attribute {name}")
                group.attributes.setdefault(name, []).append(value.strip('"'))
            elif token == "(":
                values = arguments()
                end, _ = tokens[position] if position < len(tokens) else (";", line)
                if end == "{":
                    take()
                    child = Group(name, values, line)
                    statements(child)
                    group.groups.append(child)
                else:
                    if end == ";":
                        take()
                    group.attributes.setdefault(name, []).append(values)
            else:
                raise ViewError(f"{path}:{line}: unparsed statement {name} {token}")
        if group.kind != "file":
            raise ViewError(f"{path}: group {group.kind} from line {group.line} is not closed")

    top = Group("file", [], 0)
    statements(top)
    libraries = top.find("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]


def table_value(table, templates, point):
    template = templates.get(table.args[0]) if table.args else None
    if table.args and table.args[0] != "scalar" and template is None:
        raise ViewError(f"line {table.line}: unknown table template {table.args[0]}")
    values = [numbers(row) for row in table.attributes["values"][0]]
    variables, indices = [], []
    for axis in (1, 2):
        variable = (template or Group("", [], 0)).attributes.get(f"variable_{axis}")
        if not variable:
            break
        index = table.attributes.get(f"index_{axis}") or template.attributes.get(f"index_{axis}")
        variables.append(variable[0])
        indices.append(numbers(index[0][0]))
    coordinates = []
    for variable in variables:
        if variable not in point:
            raise ViewError(f"line {table.line}: table variable {variable} has no value to look up")
        coordinates.append(point[variable])
    if not variables:
        return values[0][0]
    if len(variables) == 1:
        row = values[0] if len(values) == 1 else [row[0] for row in values]
        return interpolate(indices[0], row, coordinates[0])
    if len(values) != len(indices[0]) or any(len(row) != len(indices[1]) for row in values):
        raise ViewError(f"line {table.line}: table size does not match its indices")
    column = [interpolate(indices[1], row, coordinates[1]) for row in values]
    return interpolate(indices[0], column, coordinates[0])


def interpolate(index, values, x):
    if len(index) != len(values):
        raise ViewError("table size does not match its index")
    if len(index) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[at], index[at + 1]
    return values[at] + (values[at + 1] - values[at]) * (x - x0) / (x1 - x0)


# Tables are read at an ideal edge on the clock and the data pins, since the
# abstract is written without the ports' driving cells, and at the load of the
# interface on outputs.
POINT = {
    "related_pin_transition": 0.0,
    "constrained_pin_transition": 0.0,
    "input_net_transition": 0.0,
    "total_output_net_capacitance": LOAD_PF,
}


def late_arcs(pin, timing_type, clock):
    # the groups with an sdf_cond hold the early times
    return [timing for timing in pin.find("timing")
            if timing.attributes.get("timing_type", [None])[0] == timing_type
            and timing.attributes.get("related_pin", [clock])[0] == clock
            and "sdf_cond" not in timing.attributes]


def worst(arcs, kinds, templates):
    values = [table_value(table, templates, POINT) for arc in arcs for table in arc.groups if table.kind in kinds]
    if not values:
        raise ViewError("no table to read")
    return max(values)


def liberty_pins(library):
    cells = library.find("cell")
    if len(cells) != 1:
        raise ViewError(f"{len(cells)} cells in the library")
    pins = {}
    for group in cells[0].groups:
        members = [group] if group.kind == "pin" else group.find("pin") if group.kind == "bus" else []
        for pin in members:
            pins[pin.args[0]] = pin
    return pins


def rule_for(name):
    for patterns, kind, clock, delay in RULES:
        for pattern in patterns:
            if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")):
                return pattern, kind, clock, delay
    return None, None, None, None


def read_latency(path):
    latency = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            raise ViewError(f"{path}:{number}: unparsed line: {line[:60]}")
        try:
            latency[fields[0]] = float(fields[2])
        except ValueError:
            raise ViewError(f"{path}:{number}: no latency in: {line[:60]}")
    for clock in PERIODS:
        if clock not in latency:
            raise ViewError(f"{path}: no latency of {clock}")
    return latency


def check_liberty(path, reference, faults, report):
    library = parse_liberty(path)
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    pins = liberty_pins(library)
    for clock in PERIODS:
        if clock not in pins:
            raise ViewError(f"{path}: no clock pin {clock}")
    latency = reference
    for clock in PERIODS:
        arcs = late_arcs(pins[clock], "max_clock_tree_path", clock) or \
            [timing for timing in pins[clock].find("timing")
             if timing.attributes.get("timing_type", [None])[0] == "max_clock_tree_path"]
        if not arcs:
            raise ViewError(f"{path}: {clock} has no max_clock_tree_path")
        longest = worst(arcs, {"cell_rise"}, templates)
        report.append(f"{clock}: budgets count from {latency[clock]:.3f} ns, the abstract's longest clock path is {longest:.3f} ns")

    margins = {}
    for name in sorted(pins):
        pin = pins[name]
        pattern, kind, clock, delay = rule_for(name)
        direction = pin.attributes.get("direction", [None])[0]
        arcs = [timing for timing in pin.find("timing") if timing.attributes.get("related_pin", [name])[0] != name]
        if kind is None:
            faults.append(f"{name}: no budget for this port")
            continue
        if kind == "clock":
            continue
        if kind in ("static", "unread", "constant"):
            if arcs:
                faults.append(f"{name}: listed as {kind} but has {len(arcs)} timing arcs")
            continue
        try:
            if direction == "input":
                setup = late_arcs(pin, "setup_rising", clock)
                if not setup:
                    raise ViewError(f"no setup arc to {clock}")
                value = worst(setup, {"rise_constraint", "fall_constraint"}, templates)
                margin = PERIODS[clock] - SETUP_UNCERTAINTY - (latency[clock] + delay + value)
            elif direction == "output":
                launch = late_arcs(pin, "rising_edge", clock)
                if not launch:
                    raise ViewError(f"no clock-to-output arc from {clock}")
                value = worst(launch, {"cell_rise", "cell_fall"}, templates)
                margin = PERIODS[clock] - SETUP_UNCERTAINTY - (value - latency[clock] + delay)
            else:
                raise ViewError(f"direction {direction}")
        except ViewError as error:
            faults.append(f"{name}: can't judge ({error})")
            continue
        margins[name] = (margin, kind, clock, value)
        if margin < 0:
            faults.append(f"{name}: {-margin:.3f} ns over its budget ({kind}, {clock}, arc {value:.3f} ns)")
    directions = {name: pin.attributes.get("direction", [None])[0].upper() for name, pin in pins.items()}
    return margins, directions


# LEF and DEF pins

def lef_pins(path):
    text = Path(path).read_text()
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not units or not size:
        raise ViewError(f"{path}: no units or no size")
    scale = int(units.group(1))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\w+) ;", body)
        shapes, layer = [], None
        for line in body.split("\n"):
            line = line.strip()
            if line.startswith("LAYER ") and line.endswith(";") and len(line.split()) == 3:
                layer = line.split()[1]
            elif line.startswith("RECT"):
                corners = [round(float(value) * scale) for value in line.split()[1:5]]
                shapes.append((layer, *corners))
        if not direction or not shapes:
            raise ViewError(f"{path}: pin {name} has no direction or no shape")
        pins[name] = (direction.group(1), sorted(shapes))
    declared = len(re.findall(r"^  PIN ", text, re.M))
    if declared != len(pins):
        raise ViewError(f"{path}: {declared} PIN statements, {len(pins)} read")
    width, height = (round(float(value) * scale) for value in size.groups())
    return scale, (width, height), pins


def transform(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def def_pins(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ViewError(f"{path}: no PINS section")
    pins = {}
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            raise ViewError(f"{path}: unparsed pin statement {statement[:60]}")
        name = statement.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        shapes = []
        for port in statement.split("+ PORT")[1:] or [statement]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            rects = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not place or not rects:
                raise ViewError(f"{path}: pin {name} has a port with no place or no shape")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, *corners in rects:
                a = transform(place.group(3), int(corners[0]), int(corners[1]))
                b = transform(place.group(3), int(corners[2]), int(corners[3]))
                shapes.append((layer, x + min(a[0], b[0]), y + min(a[1], b[1]), x + max(a[0], b[0]), y + max(a[1], b[1])))
        if not direction:
            raise ViewError(f"{path}: pin {name} has no direction")
        pins.setdefault(name, [direction.group(1), []])[1].extend(shapes)
    if len(pins) != int(section.group(1)):
        raise ViewError(f"{path}: {section.group(1)} pins declared, {len(pins)} read")
    return units, die, {name: (direction, sorted(shapes)) for name, (direction, shapes) in pins.items()}


def check_pins(lef_path, def_path, liberty, faults):
    lef_units, size, abstract = lef_pins(lef_path)
    signals = {name: direction for name, (direction, shapes) in abstract.items() if name not in ("VDD", "VSS")}
    for name in sorted(set(signals) ^ set(liberty)):
        faults.append(f"pin {name} only in the {'LEF' if name in signals else 'Liberty abstract'}")
    for name in sorted(set(signals) & set(liberty)):
        if signals[name] != liberty[name]:
            faults.append(f"pin {name}: direction {signals[name]} in the LEF, {liberty[name]} in the Liberty abstract")
    def_units, die, layout = def_pins(def_path)
    if lef_units != def_units:
        raise ViewError(f"database units {lef_units} in the LEF, {def_units} in the DEF")
    if size != (die[2] - die[0], die[3] - die[1]):
        faults.append(f"LEF size {size} differs from the die {die}")
    for name in sorted(set(abstract) ^ set(layout)):
        faults.append(f"pin {name} only in the {'LEF' if name in abstract else 'DEF'}")
    for name in sorted(set(abstract) & set(layout)):
        lef_direction, lef_shapes = abstract[name]
        def_direction, def_shapes = layout[name]
        def_shapes = sorted((layer, x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1])
                            for layer, x0, y0, x1, y1 in def_shapes)
        if lef_direction != def_direction:
            faults.append(f"pin {name}: direction {lef_direction} in the LEF, {def_direction} in the DEF")
        if lef_shapes != def_shapes:
            missing = sorted(set(def_shapes) - set(lef_shapes))[:1]
            extra = sorted(set(lef_shapes) - set(def_shapes))[:1]
            faults.append(f"pin {name}: shapes differ (DEF {missing}, LEF {extra})")
    return len(abstract)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    args = parser.parse_args()
    views = Path(args.views)

    corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
    expected = ["colyton_ldc.gds", "colyton_ldc.lef", "colyton_ldc.v"]
    expected += [f"lib/colyton_ldc_{corner}.lib" for corner in corners]
    expected += [f"spef/colyton_ldc_{corner}.spef" for corner in corners]
    expected += [f"latency/colyton_ldc_{corner}.txt" for corner in corners]
    expected += [f"sdc/colyton_ldc_{mode}_{corner}.sdc" for mode in ("func", "shift") for corner in corners]
    faults, report = [], []
    missing = [name for name in expected + [args.def_file]
               if not (views / name if name in expected else Path(name)).is_file()
               or (views / name if name in expected else Path(name)).stat().st_size == 0]
    if missing:
        print(f"own-views: FAIL, missing or empty: {', '.join(missing)}")
        return 1

    try:
        for corner in corners[1:]:
            parse_liberty(views / f"lib/colyton_ldc_{corner}.lib")
        reference = read_latency(views / "latency/colyton_ldc_slow_1p08V_125C.txt")
        margins, directions = check_liberty(views / "lib/colyton_ldc_slow_1p08V_125C.lib", reference, faults, report)
        pin_count = check_pins(views / "colyton_ldc.lef", args.def_file, directions, faults)
    except (ViewError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"own-views: FAIL, {error}")
        return 1

    for line in report:
        print(line)
    for kind in ("timed", "reset"):
        judged = {name: value for name, value in margins.items() if value[1] == kind}
        if judged:
            name = min(judged, key=lambda key: judged[key][0])
            print(f"{kind}: {len(judged)} ports, least margin {judged[name][0]:.3f} ns at {name}")
    for fault in faults[:40]:
        print(fault)
    if len(faults) > 40:
        print(f"... {len(faults) - 40} more")
    verdict = "FAIL" if faults else "PASS"
    print(f"own-views: {verdict}, {len(margins)} ports judged against their budgets at the slow corner, "
          f"{pin_count} LEF pins against the final DEF, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
