#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of a gate netlist.

Each scan_out must repeat its scan_in delayed by exactly the chain length that the
layout flow's chain report gives.
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STAGE = "ihp-sg13g2/colyton_ldc/base"
NETLIST = ROOT / "build/pnr/results" / STAGE / "6_final.v"
CHAINS = ROOT / "build/pnr/reports" / STAGE / "scan_chains.txt"
CHAIN_COUNT = 16
CHAIN_CLOCKS = ["clk"] * 15 + ["apb_pclk"]
SRAM = ["RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
ROW = re.compile(r"^(\d+)\s+(\S+)\s+(\d+)\s+\S+\s+\S+\s*$")


class CheckError(Exception):
    pass


def read_chains(path):
    if not path.is_file():
        raise CheckError(f"no chain report {path}")
    lengths = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#") or line.split()[0] == "chain":
            continue
        match = ROW.match(line)
        if not match:
            raise CheckError(f"unreadable line in {path}: {line.strip()}")
        index, clock, flops = int(match[1]), match[2], int(match[3])
        if index in lengths or not 0 <= index < CHAIN_COUNT or flops <= 0:
            raise CheckError(f"bad chain row in {path}: {line.strip()}")
        if clock != CHAIN_CLOCKS[index]:
            raise CheckError(f"chain {index} is on {clock} in {path}, expected {CHAIN_CLOCKS[index]}")
        lengths[index] = flops
    if sorted(lengths) != list(range(CHAIN_COUNT)):
        raise CheckError(f"{path} lists chains {sorted(lengths)}, expected 0 to {CHAIN_COUNT - 1}")
    return [lengths[index] for index in range(CHAIN_COUNT)]


def run(command, log):
    with open(log, "w") as output:
        return subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode


def simulate(netlist, folder, cycles, seed, threads):
    folder.mkdir(parents=True, exist_ok=True)
    if run(["bash", "scripts/gate_models.sh", str(folder)], folder / "models.log"):
        raise CheckError(f"no cell models, see {folder / 'models.log'}")

    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-j", str(threads), "--timescale", "1ns/1ps", "-DFUNCTIONAL",
             "--x-initial", "unique", "--x-assign", "unique",
             "--top-module", "scan_shift_tb", "-Mdir", str(folder / "obj"), "-o", "scan_shift_tb",
             str(folder / "cells.v"), "tb/own/clock_gates.v", *(str(sram / name) for name in SRAM),
             str(netlist), "tb/own/scan_shift_tb.sv"]
    if run(build, folder / "build.log"):
        raise CheckError(f"the netlist did not build, see {folder / 'build.log'}")

    log = folder / "shift.log"
    status = run([str(folder / "obj/scan_shift_tb"), f"+cycles={cycles}", f"+seed={seed}",
                  "+verilator+rand+reset+2", f"+verilator+seed+{seed}"], log)
    if status:
        raise CheckError(f"the shift run exited with {status}, see {log}")
    return log


def read_shift(log, cycles):
    driven, seen = [], []
    ended = False
    for line in log.read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "SHIFT" and words[1].isdigit():
            if int(words[1]) != len(driven):
                raise CheckError(f"shift record out of order in {log}")
            driven.append(int(words[2], 16))
            seen.append(words[3].lower())
        elif words[:2] == ["SHIFT", "END"]:
            ended = True
    if not ended or len(driven) != cycles:
        raise CheckError(f"{log} holds {len(driven)} of {cycles} shift cycles")
    return driven, seen


def output_bit(value, chain):
    digit = value[len(value) - 1 - chain // 4]
    if digit not in "0123456789abcdef":
        return None
    return (int(digit, 16) >> (chain % 4)) & 1


# the delay at which the output follows the input over the last cycles, if any
def actual_delay(inputs, outputs, window):
    count = len(inputs)
    for delay in range(1, count - window + 1):
        if all(outputs[t] == inputs[t - delay] for t in range(count - window, count)):
            return delay
    return None


def compare(lengths, driven, seen, extra):
    faults = []
    for chain, length in enumerate(lengths):
        inputs = [(value >> chain) & 1 for value in driven]
        outputs = [output_bit(value, chain) for value in seen]
        checked = range(length, len(inputs))
        wrong = sum(outputs[t] != inputs[t - length] for t in checked)
        if wrong:
            delay = actual_delay(inputs, outputs, extra // 2)
            found = f"output follows input after {delay} cycles" if delay else "output follows no delay"
            faults.append(f"chain {chain} ({length} flops in the report): {wrong} of {len(checked)} bits differ, {found}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", type=Path, default=NETLIST)
    parser.add_argument("--chains", type=Path, default=CHAINS, help="the layout flow's scan_chains.txt")
    parser.add_argument("--folder", type=Path, default=ROOT / "build/own/scan")
    parser.add_argument("--extra", type=int, default=256, help="shift cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    try:
        if arguments.extra < 64:
            raise CheckError("--extra must be at least 64")
        lengths = read_chains(arguments.chains)
        if not arguments.netlist.is_file():
            raise CheckError(f"no netlist {arguments.netlist}")
        cycles = max(lengths) + arguments.extra
        log = simulate(arguments.netlist.resolve(), arguments.folder.resolve(), cycles, arguments.seed,
                       arguments.threads)
        faults = compare(lengths, *read_shift(log, cycles), arguments.extra)
    except CheckError as error:
        print(f"own-scan: FAIL {error}")
        return 1

    if faults:
        print(f"own-scan: FAIL {len(faults)} of {CHAIN_COUNT} chains; " + "; ".join(faults))
        return 1
    print(f"own-scan: PASS {CHAIN_COUNT} chains of {min(lengths)} to {max(lengths)} flops "
          f"({sum(lengths)} in all) follow scan_in by their reported length over {cycles} shift cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
