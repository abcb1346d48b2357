#!/usr/bin/env python3
"""Compare the pins of the second revision with those of the base outline.

The second revision keeps the die's width and gives the south strip away, so
every signal pin must keep its layer, shape, orientation and x, and its
distance from the north edge. Supply pins are the grid's straps, which follow
the die, and are left out.
"""
import argparse
import re
import sys
from pathlib import Path


def read_pins(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"compare_pins: no PINS section in {path}")
    pins = {}
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not shapes or not place:
            sys.exit(f"compare_pins: pin {name} in {path} has no shape or no place")
        pins[name] = {"shapes": sorted(shapes), "x": int(place.group(1)), "y": int(place.group(2)),
                      "orient": place.group(3)}
    return units, die, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="final DEF of the base outline")
    parser.add_argument("revision", help="final DEF of the second revision")
    args = parser.parse_args()

    base_units, base_die, base = read_pins(args.base)
    units, die, revision = read_pins(args.revision)
    faults = []
    if units != base_units:
        faults.append(f"database units {base_units} and {units}")
    if (die[0], die[2]) != (base_die[0], base_die[2]):
        faults.append("die width differs")
    strip = base_die[3] - die[3]
    if strip <= 0:
        faults.append("the second revision is not lower than the base")

    for name in sorted(set(base) ^ set(revision)):
        faults.append(f"{name}: only in {'the base' if name in base else 'the second revision'}")
    for name in sorted(set(base) & set(revision)):
        old, new = base[name], revision[name]
        if old["shapes"] != new["shapes"]:
            faults.append(f"{name}: layer or shape differs")
        if old["orient"] != new["orient"]:
            faults.append(f"{name}: orientation {old['orient']} and {new['orient']}")
        if old["x"] != new["x"]:
            faults.append(f"{name}: x {old['x'] / units:.3f} and {new['x'] / units:.3f} um")
        if base_die[3] - old["y"] != die[3] - new["y"]:
            faults.append(f"{name}: {(base_die[3] - old['y']) / units:.3f} and "
                          f"{(die[3] - new['y']) / units:.3f} um below the north edge")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"own-pins: {'FAIL' if faults else 'PASS'} {len(base)} signal pins in the base, {len(revision)} in the second revision, die "
          f"{(base_die[3] - base_die[1]) / units:.2f} and {(die[3] - die[1]) / units:.2f} um high, "
          f"strip {strip / units:.2f} um; {len(faults)} differences")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
