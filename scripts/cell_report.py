#!/usr/bin/env python3
"""Print the cells and area of a flat gate netlist by top-level instance."""

import argparse
import collections
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = [
    os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"),
    os.path.join(KIT, "sg13g2_sram", "lib", "RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"),
    os.path.join(KIT, "sg13g2_sram", "lib", "RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"),
]
KINDS = ["logic", "buffer", "tie", "register", "clock_gate", "macro"]
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


class LibertyCell:
    def __init__(self):
        self.area = 0.0
        self.groups = set()
        self.gate = False
        self.pins = {}

    def kind(self):
        if "memory" in self.groups:
            return "macro"
        if self.gate:
            return "clock_gate"
        if self.groups & {"ff", "latch", "ff_bank", "latch_bank"}:
            return "register"
        inputs = [name for name, (direction, _) in self.pins.items() if direction == "input"]
        outputs = [function for direction, function in self.pins.values() if direction == "output"]
        if not inputs and outputs and all(function in ("0", "1") for function in outputs):
            return "tie"
        if len(inputs) == 1 and outputs == [inputs[0]]:
            return "buffer"
        return "logic"


def read_liberty(path, cells):
    depth = 0
    cell = pin = None
    pin_depth = 0
    with open(path, errors="replace") as liberty:
        text = re.sub(r"/\*.*?\*/", "", liberty.read(), flags=re.S)
    for line in text.splitlines():
        group = GROUP.match(line)
        if group:
            kind, name = group.groups()
            if kind == "cell" and depth == 1:
                cell = cells.setdefault(name, LibertyCell())
            elif cell is not None and kind == "pin" and pin is None:
                pin, pin_depth = name, depth + 1
                cell.pins[pin] = ("", "")
            elif cell is not None:
                cell.groups.add(kind)
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and cell is not None:
                key, value = attribute.groups()
                if key == "area" and pin is None:
                    cell.area = float(value)
                elif key == "clock_gating_integrated_cell":
                    cell.gate = True
                elif pin is not None and depth == pin_depth and key in ("direction", "function"):
                    direction, function = cell.pins[pin]
                    if key == "direction":
                        direction = value.strip()
                    else:
                        function = value.strip().strip("()")
                    cell.pins[pin] = (direction, function)
        depth += line.count("{") - line.count("}")
        if pin is not None and depth < pin_depth:
            pin = None
        if depth <= 1:
            cell = None


def unit_of(name):
    name = name.lstrip("\\")
    return name.split(".", 1)[0] if "." in name else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", help="Liberty file (default: the slow corner)")
    options = parser.parse_args()

    cells = {}
    for path in options.liberty or LIBERTY:
        read_liberty(path, cells)

    count = collections.defaultdict(collections.Counter)
    area = collections.defaultdict(collections.Counter)
    unknown = collections.Counter()
    with open(options.netlist) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            reference, name = match.groups()
            if reference not in cells:
                unknown[reference] += 1
                continue
            cell = cells[reference]
            unit = unit_of(name)
            count[unit][cell.kind()] += 1
            area[unit][cell.kind()] += cell.area
    if unknown:
        sys.exit("cell_report: cells without Liberty: " + ", ".join(sorted(unknown)))
    if not count:
        sys.exit("cell_report: no cell instances found in " + options.netlist)

    columns = ["cells", "no_buffers", "buffers", "registers", "clock_gates", "macros", "area_um2", "logic_um2"]
    rows = []
    for unit in sorted(count, key=lambda unit: (unit == "(top)", unit)):
        rows.append([unit] + figures(count[unit], area[unit]))
    total_count = sum(count.values(), collections.Counter())
    total_area = sum(area.values(), collections.Counter())
    rows.append(["total"] + figures(total_count, total_area))

    width = max(len(row[0]) for row in rows + [["unit"]])
    print(f"{'unit':<{width}}" + "".join(f"{column:>12}" for column in columns))
    for row in rows:
        print(f"{row[0]:<{width}}" + "".join(f"{value:>12}" for value in row[1:]))
    print()
    print("no_buffers leaves out buffers and tie cells; logic_um2 leaves out macros.")


def figures(count, area):
    cells = sum(count.values())
    plain = cells - count["buffer"] - count["tie"]
    logic_area = sum(area[kind] for kind in KINDS if kind != "macro")
    return [cells, plain, count["buffer"], count["register"], count["clock_gate"], count["macro"],
            f"{sum(area.values()):.1f}", f"{logic_area:.1f}"]


if __name__ == "__main__":
    main()
