#!/usr/bin/env python3
"""Cycle model of the coordinate generator's grid reader and walk.

For every geometry in the sweep, the walk emits one pixel a cycle whenever the grid columns
that the pixel brings into use are ready, and the reader reads one grid point a cycle into a
column store of a given depth. The model prints each geometry whose steady stripe row takes
more than its width in cycles, and exits with 1 if there is one.
"""
import argparse
import sys

GRID_CELLS = 16
READY_DELAY = 2


def row_plan(first_column, width, step):
    """Columns that each pixel of a row brings into use, and the grid columns the row reads."""
    cells = [min((first_column + x) // step, GRID_CELLS - 1) for x in range(width)]
    need = [2] + [1 if cells[x] != cells[x - 1] else 0 for x in range(1, width)]
    return need, cells[-1] - cells[0] + 2


def row_cycles(first_column, width, step, depth, rows=4):
    """Cycles of the middle row of a stripe of the given rows, all pixels taking one cycle."""
    need, columns = row_plan(first_column, width, step)
    if sum(need) != columns:
        raise AssertionError("the pixels take a different number of columns than the row reads")
    total = columns * rows
    issued = 0
    bottom = False
    reserved = 0
    ready = 0
    pending = []
    pixel = 0
    cycle = 0
    emitted = []
    while pixel < width * rows:
        due = sum(1 for at in pending if at <= cycle)
        take = need[pixel % width]
        emit = ready + due >= take

        # reader
        if bottom:
            pending.append(cycle + READY_DELAY)
            bottom = False
        elif issued < total and reserved < depth:
            issued += 1
            reserved += 1
            bottom = True

        ready += due
        pending = [at for at in pending if at > cycle]
        if emit:
            ready -= take
            reserved -= take
            emitted.append(cycle)
            pixel += 1
        cycle += 1
    middle = rows // 2
    return emitted[(middle + 1) * width] - emitted[middle * width]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--depth", type=int, default=4, help="column store entries")
    parser.add_argument("--steps", type=int, nargs=2, default=(4, 40), help="grid steps, first and last")
    parser.add_argument("--widths", type=int, nargs=2, default=(16, 130), help="stripe widths, first and last")
    arguments = parser.parse_args()

    slow = 0
    count = 0
    for step in range(arguments.steps[0], arguments.steps[1] + 1):
        for width in range(arguments.widths[0], arguments.widths[1] + 1):
            # every offset of the first cell, near the first grid column and near the last
            for base in (0, (GRID_CELLS - 1) * step - width // 2):
                for offset in range(step):
                    first_column = base + offset
                    if first_column < 0:
                        continue
                    cycles = row_cycles(first_column, width, step, arguments.depth)
                    count += 1
                    if cycles != width:
                        slow += 1
                        if slow <= 20:
                            print(f"step {step}, width {width}, first column {first_column}: {cycles} cycles")
    print(f"{count} geometries, {slow} with a row slower than one pixel per cycle, store depth {arguments.depth}")
    return 1 if slow else 0


if __name__ == "__main__":
    sys.exit(main())
