#!/usr/bin/env python3
"""Long signal nets routed far beyond their pins' half perimeter."""
import argparse
import re
import sys
from collections import Counter


def routed_lengths(def_path, names):
    lengths = {}
    layers = {}
    units = None
    in_nets = False
    current = None
    buffer = []

    def finish(name, text):
        total = 0.0
        per_layer = Counter()
        for path in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", text)[1:]:
            tokens = path.split()
            if not tokens:
                continue
            layer = tokens[0]
            previous = None
            for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
                x_text, y_text = match.group(1), match.group(2)
                if previous is None:
                    point = (float(x_text), float(y_text))
                else:
                    point = (previous[0] if x_text == "*" else float(x_text),
                             previous[1] if y_text == "*" else float(y_text))
                    step = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    total += step
                    per_layer[layer] += step
                previous = point
        lengths[name] = total / units
        layers[name] = {layer: length / units for layer, length in per_layer.items()}

    with open(def_path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1]
                buffer = [stripped] if current in names else None
            elif buffer is not None:
                buffer.append(stripped)
            if stripped.endswith(";") and current is not None:
                if buffer is not None:
                    finish(current, " ".join(buffer))
                current = None
                buffer = None
    if units is None:
        raise SystemExit("count_detours: FAIL, no UNITS line in %s" % def_path)
    return lengths, layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("spans")
    parser.add_argument("--ratio", type=float, default=2.0)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    spans = {}
    with open(arguments.spans) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 7:
                raise SystemExit("count_detours: FAIL, unparsed line %d of %s" % (number, arguments.spans))
            spans[fields[0]] = (float(fields[1]), [float(value) for value in fields[2:6]], int(fields[6]))
    if not spans:
        raise SystemExit("count_detours: FAIL, no long net in %s" % arguments.spans)

    lengths, layers = routed_lengths(arguments.def_path, set(spans))
    missing = [name for name in spans if name not in lengths]
    if missing:
        raise SystemExit("count_detours: FAIL, %d long nets not found in the DEF (%s)" % (len(missing), missing[0]))

    detoured = []
    for name, (span, box, pins) in spans.items():
        ratio = lengths[name] / span
        if ratio > arguments.ratio:
            detoured.append((ratio, name, span, lengths[name], box, pins))
    detoured.sort(reverse=True)
    with open(arguments.report, "w") as out:
        out.write("%-70s %8s %9s %6s %5s  %-28s %s\n" % ("net", "span_um", "routed_um", "ratio", "pins", "pins box (um)", "routed by layer (um)"))
        for ratio, name, span, length, box, pins in detoured:
            by_layer = " ".join("%s:%.0f" % item for item in sorted(layers[name].items()))
            out.write("%-70s %8.1f %9.1f %6.2f %5d  %-28s %s\n" % (
                name, span, length, ratio, pins, "%.0f %.0f %.0f %.0f" % tuple(box), by_layer))
    print("count_detours: %d of %d signal nets spanning 800 um or more are routed at more than %.1f times their span"
          % (len(detoured), len(spans), arguments.ratio))


if __name__ == "__main__":
    main()
