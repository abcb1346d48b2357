#!/usr/bin/env python3
"""Checks a placed COLYTON-LDC layout and the layout flow's settings against the
floorplan and scan targets of the architecture."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# targets
UTILIZATION = 0.58
REVISION_UTILIZATION = 0.66
# Growth from the synthesized to the final cell area with scan, trees, repair
# and ECO: 1.291 in run signoff-08 and 1.302 in run rev2-signoff-01. The plan's
# first estimate was 1.18, and the outline of run route-03 used 1.26.
AREA_GROWTH = 1.31
ASPECT = 1.6
CORE_INSET = 30.0
EAST_COLUMN = 100.0
SOUTH_STRIP = 0.06
HALO = 10.0
CHAINS = 16
SRAMS = ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist")
SCAN_MASTERS = re.compile(r"^sg13g2_sdf")
CLOCK_GATES = re.compile(r"^sg13g2_s?lgcp")
UNCOUNTED = re.compile(r"^sg13g2_(fill|decap)")
FIRST_STAGE = re.compile(r"\.stage1($|\$|\[|_reg)|\.async_stages\[0\]|\.edge_stages\[0\]")
NORTH_PORTS = re.compile(r"^(apb_|scan_|clk$|rst_n$)")
SUPPLY_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
PIN_LAYERS = {"Metal2", "Metal3"}


def pending_key(name):
    group, _, item = name.partition(": ")
    return "floorplan." + group + "." + re.sub(r"[^a-z0-9]+", "_", item.lower()).strip("_")


def read_pending(path):
    rows = {}
    if path and Path(path).is_file():
        for line in Path(path).read_text().splitlines():
            words = line.split(None, 1)
            if words and words[0].startswith("floorplan."):
                rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


class Results:
    def __init__(self, pending):
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.pending = pending
        self.seen = set()
        self.missed = set()

    def check(self, name, ok, detail=""):
        key = pending_key(name)
        self.seen.add(key)
        if ok:
            self.passed += 1
            verdict = "PASS"
        elif key in self.pending:
            self.missed.add(key)
            self.open += 1
            verdict = "OPEN"
        else:
            self.failed += 1
            verdict = "FAIL"
        print(f"{verdict}  {name}" + (f": {detail}" if detail else "") + (f" [{key}]" if not ok else ""))

    def stale_rows(self):
        # a pending row must name a check that still fails
        for key in sorted(self.pending):
            if key not in self.seen:
                self.check(f"pending: {key} names a check", False)
            elif key not in self.missed:
                self.check(f"pending: {key} still fails", False)


def plain(name):
    return name.replace("\\", "").replace("/", ".")


def read_lef(paths):
    masters = {}
    for path in paths:
        current = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                current = {"pins": {}, "class": "", "size": (0.0, 0.0)}
                masters[words[1]] = current
            elif current is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                current["class"] = words[1]
            elif words[0] == "SIZE":
                current["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                current["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                current["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                current["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    rows = [(float(x) / units, float(y) / units, (float(x) + int(n) * float(step)) / units)
            for x, y, n, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    heights = sorted({round(r[1], 3) for r in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    design["core"] = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
                      max(r[1] for r in rows) + row_height]

    components = {}
    for s in statements(text, "COMPONENTS"):
        m = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", s, re.S)
        if m:
            components[m.group(1)] = {"master": m.group(2), "x": float(m.group(4)) / units,
                                      "y": float(m.group(5)) / units, "orient": m.group(6)}
        else:
            components[s.split()[1]] = {"master": s.split()[2], "x": None}
    design["components"] = components

    pins = {}
    for s in statements(text, "PINS"):
        name = s.split()[1]
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", s)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", s)
        use = re.search(r"\+ USE (\S+)", s)
        pins[name] = {"layers": [l[0] for l in layers], "use": use.group(1) if use else "SIGNAL",
                      "x": float(place.group(2)) / units if place else None,
                      "y": float(place.group(3)) / units if place else None}
    design["pins"] = pins

    blockages = []
    for s in statements(text, "BLOCKAGES"):
        if s.startswith("- PLACEMENT"):
            box = [float(v) / units for v in re.search(
                r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", s).groups()]
            blockages.append({"box": box, "soft": "+ SOFT" in s or "+ PARTIAL" in s})
    design["blockages"] = blockages

    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) [1-9]\d*", special.group(1))) if special else set()
    vias = dict(re.findall(r"^\s*- (\S+) .*?\+ LAYERS \S+ (\S+) \S+", text, re.M))
    design["supply_vias"] = []
    if special:
        for statement in re.split(r"^\s*- ", special.group(1), flags=re.M)[1:]:
            net = statement.split()[0]
            for x, y, via in re.findall(r"\( (-?\d+) (-?\d+) \) (\S+)", statement):
                if vias.get(via) == "Via4":
                    design["supply_vias"].append((net, float(x) / units, float(y) / units))

    nets = {}
    for s in statements(text, "NETS"):
        name = s.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", s)
    design["nets"] = nets
    design["has_topmetal2"] = "TopMetal2" in text.split("END VIAS")[-1]
    return design


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        m = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)$", line)
        if m:
            settings[m.group(1)] = m.group(2).strip()
    return settings


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(a, b):
    return area([max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])])


def covered(box, covers, step=2.0):
    """Whether every sample point of box lies in one of covers."""
    x = box[0] + step / 2
    while x < box[2]:
        y = box[1] + step / 2
        while y < box[3]:
            if not any(c[0] <= x <= c[2] and c[1] <= y <= c[3] for c in covers):
                return False
            y += step
        x += step
    return True


def check_settings(results, settings, config_dir):
    results.check("settings: routing layers", settings.get("MIN_ROUTING_LAYER") == "Metal2"
                  and settings.get("MAX_ROUTING_LAYER") == "Metal5",
                  f"{settings.get('MIN_ROUTING_LAYER')}-{settings.get('MAX_ROUTING_LAYER')}")
    results.check("settings: corners", settings.get("CORNERS") == "slow fast", settings.get("CORNERS", ""))
    for corner in ("SLOW", "FAST"):
        value = settings.get(f"ADDITIONAL_{corner}_LIBS", "").replace("$(LDC_SRAMS)", settings.get("LDC_SRAMS", ""))
        results.check(f"settings: SRAM views at the {corner.lower()} corner",
                      all(s in value for s in SRAMS) and f"_{corner.lower()}_" in value, value)
    for key, target in (("LDC_UTILIZATION", UTILIZATION), ("LDC_AREA_GROWTH", AREA_GROWTH),
                        ("LDC_DIE_ASPECT", ASPECT), ("CORE_MARGIN", CORE_INSET),
                        ("LDC_EAST_COLUMN", EAST_COLUMN), ("LDC_SOUTH_STRIP", SOUTH_STRIP)):
        try:
            ok = abs(float(settings.get(key, "nan")) - target) < 1e-9
        except ValueError:
            ok = False
        results.check(f"settings: {key} = {target}", ok, settings.get(key, "missing"))

    pdn = settings.get("PDN_TCL", "").replace("$(LDC_FLOW)", str(config_dir))
    if not pdn or not Path(pdn).is_file():
        results.check("settings: power grid script", False, f"not found: {pdn!r}")
        return
    text = Path(pdn).read_text()
    commands = [l for l in text.splitlines() if not l.lstrip().startswith("#")]
    results.check("settings: no grid on TopMetal2", not any("TopMetal2" in l for l in commands))
    results.check("settings: TopMetal1 straps are the supply pins",
                  any(re.search(r"define_pdn_grid .*-pins\s+\{?TopMetal1\}?", l) for l in commands))


def check_die(results, design, plan, core):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    base_w, base_h = plan["base_die"]
    results.check("die: as planned", abs(width - plan["die"][0]) < 0.01 and abs(height - plan["die"][1]) < 0.01,
                  f"{width:.2f} x {height:.2f} um against {plan['die'][0]:.2f} x {plan['die'][1]:.2f}")
    results.check("die: base revision at 1.6:1", abs(base_w / base_h - ASPECT) < 0.005 * ASPECT,
                  f"{base_w:.2f} x {base_h:.2f} um, {base_w / base_h:.4f}")
    if int(plan["revision"]) == 1:
        results.check("die: base revision built", abs(height - base_h) < 0.01)
    else:
        results.check("die: second revision cut by the south strip",
                      abs(width - base_w) < 0.01 and 0 <= base_h * (1 - SOUTH_STRIP) - height < 3.78 + 0.01,
                      f"{height:.2f} um high against {base_h * (1 - SOUTH_STRIP):.2f}")
    insets = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    results.check("die: core inset", all(CORE_INSET - 0.01 <= v < CORE_INSET + 1 for v in insets),
                  ", ".join(f"{v:.2f}" for v in insets))


def find_macros(design):
    macros = {}
    for name, comp in design["components"].items():
        key = plain(name)
        m = re.fullmatch(r"u_bank_([rgb])([0-5])\.u_macro", key)
        if m:
            macros[f"bank_{m.group(1)}{m.group(2)}"] = name
        m = re.fullmatch(r"u_coord\.u_grid_([rgb])\.u_macro", key)
        if m:
            macros[f"grid_{m.group(1)}"] = name
    return macros


def macro_box(design, masters, name):
    comp = design["components"][name]
    w, h = masters[comp["master"]]["size"]
    if comp["orient"] in ("E", "W", "FE", "FW"):
        w, h = h, w
    return [comp["x"], comp["y"], comp["x"] + w, comp["y"] + h]


def check_macros(results, design, masters, core):
    macros = find_macros(design)
    expected = [f"bank_{p}{b}" for p in "rgb" for b in range(6)] + [f"grid_{p}" for p in "rgb"]
    missing = [k for k in expected if k not in macros or design["components"][macros[k]]["x"] is None]
    results.check("macros: all 21 placed", not missing, ", ".join(missing))
    if missing:
        return None
    boxes = {k: macro_box(design, masters, macros[k]) for k in expected}
    orient = {k: design["components"][macros[k]]["orient"] for k in expected}

    wrong = []
    for plane in "rgb":
        for bank in range(6):
            want = "N" if bank < 3 else "FS"
            if orient[f"bank_{plane}{bank}"] != want:
                wrong.append(f"bank_{plane}{bank} {orient[f'bank_{plane}{bank}']}")
        if orient[f"grid_{plane}"] != "N":
            wrong.append(f"grid_{plane} {orient[f'grid_{plane}']}")
    results.check("macros: pins face the channels (R0 above, MX below)", not wrong, ", ".join(wrong))

    rows = [("grid", [f"grid_{p}" for p in "rgb"])]
    for plane in "rgb":
        rows.append((f"{plane} upper", [f"bank_{plane}{b}" for b in (0, 1, 2)]))
        rows.append((f"{plane} lower", [f"bank_{plane}{b}" for b in (5, 4, 3)]))
    bad = []
    for label, keys in rows:
        ys = {round(boxes[k][1], 3) for k in keys}
        abutted = all(abs(boxes[a][2] - boxes[b][0]) < 0.01 for a, b in zip(keys, keys[1:]))
        if len(ys) != 1 or not abutted:
            bad.append(label)
    order = [boxes[keys[0]][1] for _, keys in rows]
    results.check("macros: rows abutted west to east", not bad, ", ".join(bad))
    results.check("macros: grid row, then slices R, G and B from north to south",
                  all(a > b for a, b in zip(order, order[1:])))
    results.check("macros: grid row on the core's north edge", abs(boxes["grid_r"][3] - core[3]) < 0.01)
    field_x0 = boxes["bank_r0"][0]
    field_x1 = boxes["bank_r2"][2]
    results.check("macros: one field with the grid row at its west end",
                  all(abs(boxes[f"bank_{p}0"][0] - field_x0) < 0.01 and abs(boxes[f"bank_{p}5"][0] - field_x0) < 0.01
                      for p in "rgb") and abs(boxes["grid_r"][0] - field_x0) < 0.01)
    east = core[2] - field_x1
    results.check("macros: field ends about 100 um short of the core's east edge",
                  EAST_COLUMN - 10 <= east <= EAST_COLUMN + 10, f"{east:.2f} um")
    return {"boxes": boxes, "rows": rows, "field": (field_x0, field_x1)}


def check_keepouts(results, design, masters, core, layout):
    boxes = layout["boxes"]
    hard = [b["box"] for b in design["blockages"] if not b["soft"]]
    solid = hard + list(boxes.values())
    missing = []
    for label, keys in layout["rows"]:
        x0 = boxes[keys[0]][0]
        x1 = boxes[keys[-1]][2]
        y0, y1 = boxes[keys[0]][1], boxes[keys[0]][3]
        pins_south = label == "grid" or label.endswith("upper")
        strip = [x0 - HALO, y0 - HALO, x1 + HALO, y0] if pins_south else [x0 - HALO, y1, x1 + HALO, y1 + HALO]
        parts = [("pin edge", strip), ("west end", [x0 - HALO, y0, x0, y1]), ("east end", [x1, y0, x1 + HALO, y1])]
        for part, box in parts:
            clipped = [max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3])]
            if area(clipped) > 0 and not covered(clipped, solid):
                missing.append(f"{label} {part}")
    results.check(f"keep-outs: {HALO:g} um hard halo on each row's pin edge and ends", not missing,
                  ", ".join(missing))

    gaps = []
    ordered = sorted(layout["rows"], key=lambda row: boxes[row[1][0]][1])
    for (low_label, low), (high_label, high) in zip(ordered, ordered[1:]):
        if low_label.endswith("upper") and high_label.endswith("lower"):
            gap = [layout["field"][0], boxes[low[0]][3], layout["field"][1], boxes[high[0]][1]]
            if area(gap) > 0 and not covered(gap, hard):
                gaps.append(f"{low_label}/{high_label}")
    results.check("keep-outs: macro backs abut or their gap is blocked", not gaps, ", ".join(gaps))

    bins = defaultdict(list)
    for box in solid:
        for bx in range(int(box[0] // 100), int(box[2] // 100) + 1):
            bins[bx].append(box)
    intruders = []
    for name, comp in design["components"].items():
        master = masters.get(comp["master"])
        if master is None or master["class"] == "BLOCK" or comp["x"] is None:
            continue
        w, h = master["size"]
        cell = [comp["x"], comp["y"], comp["x"] + w, comp["y"] + h]
        for box in bins[int((cell[0] + cell[2]) / 2 // 100)]:
            if overlap(cell, box) > 1e-6:
                intruders.append(plain(name))
                break
    results.check("keep-outs: no cell on a macro or a hard blockage", not intruders,
                  f"{len(intruders)} cells, such as {', '.join(intruders[:3])}")


def check_utilization(results, design, masters, core, plan, layout):
    solid = [b["box"] for b in design["blockages"] if not b["soft"]] + list(layout["boxes"].values())
    free = area(core) - sum(overlap(core, box) for box in solid)
    cells = 0.0
    for comp in design["components"].values():
        master = masters.get(comp["master"])
        if master and master["class"].startswith("CORE") and not UNCOUNTED.match(comp["master"]):
            cells += master["size"][0] * master["size"][1]
    planned = plan["synth_area_um2"] * AREA_GROWTH / free
    if int(plan["revision"]) == 1:
        results.check("utilization: planned final cells at 58% of the free core", abs(planned - UTILIZATION) < 0.01,
                      f"{100 * planned:.1f}% ({plan['synth_area_um2'] / 1e6:.3f} mm2 synthesized, free core "
                      f"{free / 1e6:.3f} mm2)")
    else:
        results.check("utilization: planned final cells at most 66% in the second revision",
                      planned <= REVISION_UTILIZATION,
                      f"{100 * planned:.1f}%")
    # the second revision's limit is 66% after the strip
    target = UTILIZATION if int(plan["revision"]) == 1 else REVISION_UTILIZATION
    results.check("utilization: placed cells within the target", cells / free <= target,
                  f"{100 * cells / free:.1f}% ({cells / 1e6:.3f} mm2 of cells)")
    west = layout["field"][0] - HALO - core[0]
    east = core[2] - layout["field"][1] - HALO
    columns = (west + east) * (core[3] - core[1])
    results.check("utilization: side columns over a quarter of the free core", columns > 0.25 * free,
                  f"{100 * columns / free:.1f}%")


def check_pins(results, design, core, plan, layout):
    die = design["die"]
    base_h = plan["base_die"][1]
    south_limit = die[3] - base_h * (1 - SOUTH_STRIP)
    sides = {}
    unplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        x, y = pin["x"], pin["y"]
        side = min((abs(x - die[0]), "west"), (abs(die[2] - x), "east"), (abs(y - die[1]), "south"),
                   (abs(die[3] - y), "north"))
        sides[name] = side[1] if side[0] < 1.0 else "inside"
    results.check("pins: every port placed", not unplaced, ", ".join(unplaced))
    results.check("pins: all on the die edge", "inside" not in sides.values(),
                  ", ".join(n for n, s in sides.items() if s == "inside"))
    results.check("pins: none on the south edge", "south" not in sides.values(),
                  ", ".join(n for n, s in sides.items() if s == "south"))
    low = [n for n, s in sides.items() if s in ("west", "east") and design["pins"][n]["y"] < south_limit]
    results.check("pins: none on the west or east edge in the base die's south 6%", not low, ", ".join(low))

    def wrong(pattern, side):
        return [n for n, s in sides.items() if re.match(pattern, n) and s != side]
    results.check("pins: s_axis on the west edge", not wrong(r"s_axis_", "west"))
    results.check("pins: m_axis on the east edge", not wrong(r"m_axis_", "east"))
    results.check("pins: APB, clocks, resets and scan on the north edge", not wrong(NORTH_PORTS.pattern, "north"))
    north = sorted((design["pins"][n]["x"], n) for n, s in sides.items() if s == "north")
    results.check("pins: clk at the north-west", bool(north) and north[0][1] == "clk",
                  north[0][1] if north else "no north pin")
    boxes = layout["boxes"]
    g_top, g_bottom = boxes["bank_g0"][1], boxes["bank_g5"][3]
    m_axis = [design["pins"][n]["y"] for n in sides if n.startswith("m_axis_")]
    # In the second revision the pins keep the base die's places while the
    # slices move down, so this holds in the base revision only.
    if int(plan["revision"]) == 1:
        results.check("pins: m_axis at the height of slice G's channel",
                      bool(m_axis) and all(g_bottom <= y <= g_top for y in m_axis),
                      f"{min(m_axis, default=0):.1f} to {max(m_axis, default=0):.1f} um against "
                      f"{g_bottom:.1f} to {g_top:.1f}")
    layers = {l for n in sides for l in design["pins"][n]["layers"]}
    results.check("pins: on Metal2 and Metal3", layers <= PIN_LAYERS, ", ".join(sorted(layers)))


def check_supply(results, design, layout):
    results.check("grid: supply wires on Metal1, Metal5 and TopMetal1", design["special_layers"] <= SUPPLY_LAYERS,
                  ", ".join(sorted(design["special_layers"])))
    results.check("grid: nothing on TopMetal2", not design["has_topmetal2"])
    supply_pins = {p["layers"][0] for p in design["pins"].values() if p["use"] in ("POWER", "GROUND") and p["layers"]}
    results.check("grid: supply pins on TopMetal1", supply_pins == {"TopMetal1"}, ", ".join(sorted(supply_pins)))
    bare = []
    for key, box in layout["boxes"].items():
        nets = {net for net, x, y in design["supply_vias"] if box[0] <= x <= box[2] and box[1] <= y <= box[3]}
        if not {"VDD", "VSS"} <= nets:
            bare.append(key)
    results.check("grid: Metal5 straps joined to every SRAM's Metal4 supply pins", not bare, ", ".join(bare))


def check_scan(results, design, masters):
    comps = design["components"]
    pin_net = {}
    loads = defaultdict(list)
    drivers = {}
    ports = defaultdict(list)
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                ports[net].append(pin)
                continue
            pin_net[(inst, pin)] = net
            master = masters.get(comps.get(inst, {}).get("master"))
            direction = master["pins"].get(pin, {}).get("direction", "") if master else ""
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def single_input(inst):
        master = masters[comps[inst]["master"]]
        inputs = [p for p, d in master["pins"].items() if d["direction"] == "INPUT" and d["use"] == "SIGNAL"]
        return inputs[0] if len(inputs) == 1 else None

    def clock_port(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if ports.get(net):
                return ports[net][0]
            if net not in drivers:
                return None
            source = drivers[net][0]
            master = comps[source]["master"]
            pin = "CLK" if CLOCK_GATES.match(master) else single_input(source)
            if pin is None:
                return None
            net = pin_net.get((source, pin))
        return None

    def next_flops(net, seen=None):
        """Scan flops whose SCD the net reaches through buffers, and whether it reaches a port."""
        found, port = [], list(ports.get(net, []))
        for inst, pin in loads.get(net, []):
            master = comps[inst]["master"]
            if pin == "SCD" and SCAN_MASTERS.match(master):
                found.append(inst)
            elif single_input(inst) == pin and not SCAN_MASTERS.match(master):
                out = next(p for p, d in masters[master]["pins"].items() if d["direction"] == "OUTPUT")
                if (inst, out) in pin_net:
                    more, more_ports = next_flops(pin_net[(inst, out)])
                    found += more
                    port += more_ports
        return found, port

    flops = [n for n, c in comps.items() if SCAN_MASTERS.match(c["master"])]
    chains = []
    broken = []
    for index in range(CHAINS):
        port_net = next((net for net, names in ports.items() if f"scan_in[{index}]" in names), None)
        chain = []
        current, _ = next_flops(port_net) if port_net else ([], [])
        while len(current) == 1 and len(chain) <= len(flops):
            chain.append(current[0])
            q_net = pin_net.get((current[0], "Q"))
            current, reached = next_flops(q_net) if q_net else ([], [])
            if f"scan_out[{index}]" in reached and not current:
                break
        else:
            broken.append(index)
        chains.append(chain)
    results.check("scan: 16 chains from scan_in to scan_out", not broken,
                  "broken: " + ", ".join(map(str, broken)))
    on_chains = [f for chain in chains for f in chain]
    results.check("scan: every scan flop on exactly one chain",
                  len(on_chains) == len(set(on_chains)) == len(flops),
                  f"{len(set(on_chains))} of {len(flops)} flops")
    plain_flops = [n for n, c in comps.items() if re.match(r"^sg13g2_df", c["master"])]
    results.check("scan: no flop left unscanned", not plain_flops, f"{len(plain_flops)} plain flops")

    domains = [{clock_port(f) for f in chain} for chain in chains]
    mixed = [i for i, d in enumerate(domains[:15]) if d != {"clk"}]
    results.check("scan: chains 0 to 14 on clk alone", not mixed,
                  "; ".join(f"{i}: {sorted(map(str, domains[i]))}" for i in mixed))
    results.check("scan: chain 15 on apb_pclk alone", domains[15] == {"apb_pclk"}, str(sorted(map(str, domains[15]))))
    apb = [f for f in flops if clock_port(f) == "apb_pclk"]
    results.check("scan: chain 15 holds every APB flop", set(apb) == set(chains[15]),
                  f"{len(chains[15])} of {len(apb)}")
    lengths = [len(c) for c in chains[:15]]
    results.check("scan: chains 0 to 14 balanced", max(lengths) - min(lengths) <= 1,
                  f"{min(lengths)} to {max(lengths)} flops")
    ending = [i for i, c in enumerate(chains) if c and FIRST_STAGE.search(plain(c[-1]))]
    results.check("scan: no chain ends on a synchronizer's first stage", not ending, ", ".join(map(str, ending)))
    enable = [f for f in flops if pin_net.get((f, "SCE")) is None]
    results.check("scan: every scan enable connected", not enable, f"{len(enable)} open")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--plan", required=True, help="floorplan.json of the floorplan stage")
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/ihp-sg13g2")
    parser.add_argument("--pending", default="signoff/pending", help="open items, rows keyed floorplan.GROUP.ITEM")
    parser.add_argument("--final", action="store_true", help="routed design: utilization of the final cells only")
    args = parser.parse_args()

    platform = Path(args.platform)
    lefs = [platform / "lef/sg13g2_stdcell.lef"] + [platform / f"lef/{sram}.lef" for sram in SRAMS]
    for path in [Path(args.def_file), Path(args.plan), Path(args.config)] + lefs:
        if not path.is_file():
            print(f"FAIL  input {path} is missing")
            print("0 passed, 1 failed")
            return 1

    results = Results(read_pending(args.pending))
    plan = json.loads(Path(args.plan).read_text())
    settings = read_config(args.config)
    masters = read_lef(lefs)
    design = read_def(args.def_file)
    die = design["die"]
    core = design["core"]

    if args.final:
        layout = check_macros(results, design, masters, core)
        if layout:
            check_utilization(results, design, masters, core, plan, layout)
        print(f"{results.passed} passed, {results.failed} failed, {results.open} open")
        return 1 if results.failed or not layout else 0

    check_settings(results, settings, Path(args.config).resolve().parent)
    check_die(results, design, plan, core)
    layout = check_macros(results, design, masters, core)
    if layout:
        check_keepouts(results, design, masters, core, layout)
        check_utilization(results, design, masters, core, plan, layout)
        check_pins(results, design, core, plan, layout)
        check_supply(results, design, layout)
    check_scan(results, design, masters)
    results.stale_rows()

    print(f"{results.passed} passed, {results.failed} failed, {results.open} open")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
