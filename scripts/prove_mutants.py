#!/usr/bin/env python3

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
CELL_MODEL = ROOT / "tb" / "own" / "clock_gates.v"
BUILD = ROOT / "build" / "own" / "mutant_proofs"

# inputs that the harness drives itself
CLOCK = "clk"
RESETS = ("rst_n", "rst_edge_n")
HELD_LOW = ("scan_en", "scan_mode")

# ports of ldc_gather, ldc_writer and ldc_axis_in that carry the bank range
BANK_IN_RANGE = "!word_valid || word_bank < 3'd6"
SLOT_IN_RANGE = "!pixel_valid || pixel_slot < 4'd12"


# file, text, replacement; each text must occur once
MUTATIONS = {
    # operand_rho_square without reset
    "3": [
        ("ldc_coord_plane.sv", "\n      operand_rho_square <= '0;\n", "\n"),
        ("ldc_coord_plane.sv", "\n      operand_rho_square <= rho_square;\n", "\n"),
        ("ldc_coord_plane.sv", "\n  ldc_clock_gate u_top_gate (",
         "\n  always_ff @(posedge clk) begin\n    operand_rho_square <= rho_square;\n  end\n\n"
         "  ldc_clock_gate u_top_gate ("),
    ],
    # gain_product[11] stuck at 1
    "5": [
        ("ldc_filter.sv", "assign rounded = gain_product + 35'sd32768;",
         "assign rounded = (gain_product | 35'sd2048) + 35'sd32768;"),
    ],
    # gain_product[20] stuck at 1, which shows
    "5-bit20": [
        ("ldc_filter.sv", "assign rounded = gain_product + 35'sd32768;",
         "assign rounded = (gain_product | 35'sd1048576) + 35'sd32768;"),
    ],
    # stage3 of ldc_sync without reset
    "14": [
        ("ldc_sync.sv", "\n      stage3 <= RESET_VALUE;\n", "\n"),
        ("ldc_sync.sv", "\n      stage3 <= stage2;\n", "\n"),
        ("ldc_sync.sv", "\n  assign q = stage3;",
         "\n  always_ff @(posedge clk) begin\n    stage3 <= stage2;\n  end\n\n  assign q = stage3;"),
    ],
    # start_early without reset
    "17": [
        ("ldc_cache_ctrl.sv", "\n      start_early <= 12'd6;\n", "\n"),
        ("ldc_cache_ctrl.sv", "\n        start_early <= start_early + 12'd1;\n", "\n"),
        ("ldc_cache_ctrl.sv", "\n          start_early <= 12'd6;\n", "\n"),
        ("ldc_cache_ctrl.sv", "\n  // stall register, one copy per plane",
         "\n  always_ff @(posedge clk) begin\n    if (state == OUT_SIZE) begin\n"
         "      start_early <= 12'd6;\n    end else if (row_start) begin\n"
         "      start_early <= start_early + 12'd1;\n    end\n  end\n\n"
         "  // stall register, one copy per plane"),
    ],
    # head_bank[2] stuck at 0 in the match for bank 2
    "26": [
        ("ldc_gather.sv", "write[j] = write_any & (head_bank == 3'(j));",
         "write[j] = write_any & (((j == 2) ? {1'b0, head_bank[1:0]} : head_bank) == 3'(j));"),
    ],
    # decode_column reset to 2
    "99": [
        ("ldc_gather.sv", "decode_active <= 1'b0;\n      decode_column <= '0;",
         "decode_active <= 1'b0;\n      decode_column <= 9'd2;"),
    ],
}

# changes that do reach an output, to see each kind of proof fail
MUTATIONS["3-k2"] = MUTATIONS["3"] + [
    ("ldc_coord_plane.sv", "\n      operand_k2 <= '0;\n", "\n"),
    ("ldc_coord_plane.sv", "\n      operand_k2 <= k2;\n", "\n"),
    ("ldc_coord_plane.sv", "\n  ldc_clock_gate u_top_gate (",
     "\n  always_ff @(posedge clk) begin\n    operand_k2 <= k2;\n  end\n\n  ldc_clock_gate u_top_gate ("),
]
MUTATIONS["26-bank4"] = [
    ("ldc_gather.sv", "write[j] = write_any & (head_bank == 3'(j));",
     "write[j] = write_any & (((j == 4) ? {1'b0, head_bank[1:0]} : head_bank) == 3'(j));"),
]
MUTATIONS["99-active"] = [
    ("ldc_gather.sv", "decode_active <= 1'b0;\n      decode_column <= '0;",
     "decode_active <= 1'b1;\n      decode_column <= '0;"),
]

# name: module, parameters, mutation (None for a property), assumption, property, and the
# registers that the two designs keep apart (None to keep all apart)
PROOFS = {
    "3": ("ldc_coord_plane", {}, "3", None, None, []),
    "5": ("ldc_filter", {"TAPS": 4}, "5", None, None, []),
    "5-bit20": ("ldc_filter", {"TAPS": 4}, "5-bit20", None, None, []),
    "14": ("ldc_regs", {}, "14", None, None, []),
    "17": ("ldc_cache_ctrl", {}, "17", None, None, []),
    "26": ("ldc_gather", {"PLANE": 0, "TAPS": 4}, "26", BANK_IN_RANGE, None, None),
    "26-writer": ("ldc_writer", {"PLANE": 0}, None, SLOT_IN_RANGE, BANK_IN_RANGE, None),
    "26-axis-in": ("ldc_axis_in", {}, None, None, SLOT_IN_RANGE, None),
    "99": ("ldc_gather", {"PLANE": 1, "TAPS": 4}, "99", None, None, ["decode_column"]),
    "3-k2": ("ldc_coord_plane", {}, "3-k2", None, None, []),
    "26-bank4": ("ldc_gather", {"PLANE": 0, "TAPS": 4}, "26-bank4", BANK_IN_RANGE, None, None),
    "26-writer-open": ("ldc_writer", {"PLANE": 0}, None, None, BANK_IN_RANGE, None),
    "99-active": ("ldc_gather", {"PLANE": 1, "TAPS": 4}, "99-active", None, None, ["decode_active"]),
}

# the gather proof of 26 assumes the bank range, which the writer keeps if the slot is in range,
# which the input stage keeps
MUTANTS = {
    "3": ["3"],
    "5": ["5"],
    "14": ["14"],
    "17": ["17"],
    "26": ["26", "26-writer", "26-axis-in"],
    "99": ["99"],
    "5-bit20": ["5-bit20"],
    "3-k2": ["3-k2"],
    "26-bank4": ["26-bank4"],
    "26-writer-open": ["26-writer-open"],
    "99-active": ["99-active"],
}
DEFAULT = ["3", "5", "14", "17", "26", "99"]


def run(command, log, timeout=None, cwd=None):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd).returncode


def yosys(work, name, lines, what):
    (work / f"{name}.ys").write_text("\n".join(lines) + "\n")
    if run(["yosys", "-q", "-s", f"{name}.ys"], work / f"{name}.log", cwd=work):
        raise RuntimeError(f"{what} failed, see {name}.log")


def sources(folder):
    files = sorted(p for p in folder.glob("*.sv") if p.name != "ldc_pkg.sv")
    return [str(CELL_MODEL), str(folder / "ldc_pkg.sv")] + [str(p) for p in files]


def mutate(name, folder):
    shutil.copytree(RTL, folder)
    for file, text, replacement in MUTATIONS[name]:
        path = folder / file
        body = path.read_text()
        if body.count(text) != 1:
            raise RuntimeError(f"mutation {name}: {text.strip()!r} found {body.count(text)} times in {file}")
        path.write_text(body.replace(text, replacement))


def elaborate(work, module, parameters, sides):
    overrides = " ".join(f"-G {key}={value}" for key, value in parameters.items())
    lines = []
    for side, folder in sides.items():
        lines += [
            f"read_slang --top {module} {overrides} --ignore-assertions {' '.join(sources(folder))}",
            f"hierarchy -top {module}",
            "proc",
            "flatten",
            # x of a branch that no value reaches takes the other arm, in both designs alike
            "opt_expr -mux_undef",
            "opt_clean",
            f"rename {module} {side}",
            f"write_rtlil {side}.il",
            f"write_json {side}.json",
            "design -reset",
        ]
    # The reset port reaches the synchronizer's two chains at flops of their own, so near an edge
    # one chain may take a change a cycle after the other; the copy gives the clock-edge chain
    # an input of its own, which the harness drives.
    body = (RTL / "ldc_reset_sync.sv").read_text()
    for text, replacement in [
        ("  input  logic              rst_in_n,\n", "  input  logic              rst_in_n,\n  input  logic              sample_n,\n"),
        ("edge_stages <= {edge_stages[1:0], rst_in_n};", "edge_stages <= {edge_stages[1:0], sample_n};"),
    ]:
        if body.count(text) != 1:
            raise RuntimeError(f"ldc_reset_sync.sv: {text.strip()!r} not found once")
        body = body.replace(text, replacement)
    (work / "reset_sync.sv").write_text(body)
    lines += [
        "read_slang --top ldc_reset_sync reset_sync.sv",
        "proc",
        "write_rtlil reset.il",
    ]
    yosys(work, "elaborate", lines, "elaboration")


def ports(work, side):
    design = json.loads((work / f"{side}.json").read_text())
    return {name: (port["direction"], len(port["bits"])) for name, port in design["modules"][side]["ports"].items()}


def harness(work, sides, assumption, claim, hold):
    gold = ports(work, "gold")
    for side in sides:
        if ports(work, side) != gold:
            raise RuntimeError(f"{side} has other ports than the original")
    inputs = [n for n, (d, _) in gold.items() if d == "input" and n not in (CLOCK,) + RESETS + HELD_LOW]
    outputs = [n for n, (d, _) in gold.items() if d == "output"]

    def vector(name):
        width = gold[name][1]
        return f"[{width - 1}:0] " if width > 1 else ""

    def connections(side):
        pins = [f".{CLOCK}({CLOCK})"]
        pins += [f".{n}({n})" for n in RESETS if n in gold]
        pins += [f".{n}(1'b0)" for n in HELD_LOW if n in gold]
        pins += [f".{n}({n})" for n in inputs]
        pins += [f".{n}({side}_{n})" for n in outputs]
        return ",\n    ".join(pins)

    def qualified(expression):
        for name in outputs:
            expression = re.sub(rf"\b{name}\b", f"gold_{name}", expression)
        return expression

    text = ["module harness ("]
    text += [f"  input {CLOCK},", "  input reset_request_n,", "  input async_late,", "  input sample_late,"]
    text += [f"  input {vector(n)}{n}," for n in inputs]
    text += ["  output bad", ");", ""]

    # reset held for four edges at power-up, as the spec asks, and for hold at each later request
    text += [
        f"  reg [2:0] hold_count = 3'd{max(hold, 4)};",
        "  reg released = 1'b0;",
        "  reg checking = 1'b0;",
        "  reg kept = 1'b1;",
        "  wire request_n = reset_request_n && hold_count == 3'd0;",
        "",
        "  // either chain may see a change of the port one edge late; the clear itself is at once",
        "  wire rst_in_n = request_n && (released || !async_late);",
        "  wire sample_n = sample_late ? released : request_n;",
        "  wire rst_n;",
        "  wire rst_edge_n;",
        "",
        "  ldc_reset_sync u_reset_sync (",
        f"    .clk({CLOCK}),",
        "    .rst_in_n(rst_in_n),",
        "    .sample_n(sample_n),",
        "    .scan_mode(1'b0),",
        "    .rst_n(rst_n),",
        "    .rst_edge_n(rst_edge_n),",
        "    .copy_rst_n(),",
        "    .copy_rst_edge_n()",
        "  );",
        "",
    ]
    for side in sides:
        text += [f"  wire {vector(n)}{side}_{n};" for n in outputs]
        text += [f"  {side} u_{side} (", f"    {connections(side)}", "  );", ""]

    assumed = qualified(assumption) if assumption else "1'b1"
    if claim:
        broken = f"!({qualified(claim)})"
    else:
        broken = " || ".join(f"gold_{n} != gate_{n}" for n in outputs)
    text += [
        f"  wire assumed = {assumed};",
        f"  wire broken = {broken};",
        "",
        f"  always @(posedge {CLOCK}) begin",
        "    released <= request_n;",
        "    if (hold_count != 3'd0) begin",
        "      hold_count <= hold_count - 3'd1;",
        "    end else if (!reset_request_n) begin",
        f"      hold_count <= 3'd{hold - 1};",
        "    end",
        "    if (hold_count == 3'd0 && !rst_n && !rst_edge_n) begin",
        "      checking <= 1'b1;",
        "    end",
        "    if (checking && !assumed) begin",
        "      kept <= 1'b0;",
        "    end",
        "  end",
        "",
        "  assign bad = checking && kept && assumed && broken;",
        "",
        "endmodule",
    ]
    (work / "harness.v").write_text("\n".join(text) + "\n")


def miter(work, sides):
    first = [f"read_rtlil {side}.il" for side in sides] + [
        "read_rtlil reset.il",
        "read_verilog -sv harness.v",
        "hierarchy -top harness -check",
        "proc",
        "flatten",
        "opt_clean",
        "formalff -declockgate",
        "opt_clean",
        # every flop and every gate latch on the one clock, before the clock becomes implicit
        f"select -assert-none t:$*ff* %ci1:+[CLK] t:$*ff* %d w:{CLOCK} %a %d",
        f"select -assert-none t:$*latch* %ci1:+[EN] t:$*latch* %d w:{CLOCK} %a %d",
        "async2sync",
        "formalff -clk2ff",
        # The gate latches are left open while the clock is low, so they pass their input to the
        # enables of the flops, which sample it at the edge.
        f"delete -port w:{CLOCK}",
        f"setundef -undriven -zero w:{CLOCK}",
        "opt_expr -mux_undef",
        "setundef -undriven -anyseq",
        # an x that is left would be a free input, different in each design
        "select -assert-none t:$anyseq",
        "opt_clean",
        "write_rtlil stage.il",
        "write_json stage.json",
    ]
    yosys(work, "stage", first, "miter")

    second = ["read_rtlil stage.il", "cd harness"] + state_names(work) + [
        "cd ..",
        "opt_clean",
        "techmap",
        "opt -fast -keepdc",
        "aigmap",
        "opt_clean",
        "write_aiger -ascii -zinit -map miter.map miter.aag",
    ]
    yosys(work, "miter", second, "miter")


def state_names(work):
    # async2sync leaves a flop with a reset behind a multiplexer that keeps the register's name,
    # so the flop is named after the multiplexer and the two designs' flops pair up by name
    module = json.loads((work / "stage.json").read_text())["modules"]["harness"]
    public = {}
    private = {}
    for name, net in module["netnames"].items():
        if net["hide_name"]:
            private.setdefault(tuple(net["bits"]), name)
        else:
            for offset, bit in enumerate(net["bits"]):
                public.setdefault(bit, (name, offset))
    selected = {}
    for cell in module["cells"].values():
        if cell["type"] == "$mux":
            for pin in "AB":
                selected[tuple(cell["connections"][pin])] = cell["connections"]["Y"]
    commands = []
    for cell in module["cells"].values():
        if cell["type"] != "$ff":
            continue
        state = tuple(cell["connections"]["Q"])
        if any(bit in public for bit in state):
            continue
        shown = selected.get(state)
        if state not in private or not shown or shown[0] not in public:
            continue
        name, offset = public[shown[0]]
        commands.append(f"rename {private[state]} {name}__state{offset}")
    return commands


class Aiger:

    def __init__(self, work):
        lines = (work / "miter.aag").read_text().split("\n")
        header = lines[0].split()
        if header[0] != "aag" or len(header) != 6:
            raise RuntimeError("unexpected AIGER header " + lines[0])
        self.top, self.inputs, latches, outputs, ands = map(int, header[1:])
        row = 1 + self.inputs
        self.latches = [list(map(int, lines[row + i].split())) for i in range(latches)]
        row += latches
        self.outputs = [int(lines[row + i]) for i in range(outputs)]
        row += outputs
        self.ands = [list(map(int, lines[row + i].split())) for i in range(ands)]
        self.extra = []
        self.starts = {}
        self.states = {}
        self.names = {}
        for line in (work / "miter.map").read_text().splitlines():
            if len(line.split()) != 4:
                continue
            kind, index, bit, name = line.split()
            if kind == "init":
                # a flop behind a reset multiplexer starts as its register does without one
                found = re.fullmatch(r"(.*)__state(\d+)", name)
                if found:
                    name, bit = found.group(1), int(found.group(2)) + int(bit)
                self.starts.setdefault((name, int(bit)), 2 * (int(index) + 1))
            elif kind == "latch":
                self.states.setdefault((name, int(bit)), int(index))
            elif kind == "input":
                self.names.setdefault(int(index), f"{name}[{bit}]")

    def partners(self, table):
        pairs = {}
        for (name, bit), value in table.items():
            if name.startswith("u_gate."):
                partner = table.get(("u_gold." + name[len("u_gate."):], bit))
                if partner is not None:
                    pairs.setdefault(value, (partner, name))
        return pairs

    def gate(self, left, right):
        literal = 2 * (self.inputs + len(self.latches) + len(self.ands) + len(self.extra) + 1)
        self.extra.append([literal, left, right])
        return literal

    def either(self, left, right):
        return self.gate(left ^ 1, right ^ 1) ^ 1

    def write(self, path, replace):
        def literal(value):
            return replace.get(value & ~1, value & ~1) | (value & 1)

        ands = self.ands + self.extra
        body = bytearray(f"aig {self.top + len(self.extra)} {self.inputs} {len(self.latches)} "
                         f"{len(self.outputs)} {len(ands)}\n".encode())
        for row in self.latches:
            body += (" ".join(map(str, [literal(row[1])] + row[2:])) + "\n").encode()
        for value in self.outputs:
            body += f"{literal(value)}\n".encode()
        for left, first, second in ands:
            first, second = sorted((literal(first), literal(second)), reverse=True)
            for delta in (left - first, first - second):
                while delta >= 0x80:
                    body.append((delta & 0x7F) | 0x80)
                    delta >>= 7
                body.append(delta)
        for index, name in sorted(self.names.items()):
            body += f"i{index} {name}\n".encode()
        path.write_bytes(bytes(body))


def build(work, separate):
    aiger = Aiger(work)

    # both designs power up alike: write_aiger -zinit gives each register an input for its start
    # value, and the mutant's registers take the inputs of the original's
    replace = {gate: gold for gate, (gold, _) in aiger.partners(aiger.starts).items()}

    # One set of registers stands for both designs, but for those named in separate. The bad
    # output also rises where a shared register would load a different value in the mutant,
    # so the sharing is proved along with the outputs.
    merged = 0
    if separate is not None:
        base = 2 * (aiger.inputs + 1)
        differ = 0
        for gate, (gold, name) in aiger.partners(aiger.states).items():
            if any(part in name for part in separate):
                continue
            replace[base + 2 * gate] = base + 2 * gold
            merged += 1
        nexts = []
        for gate, (gold, name) in aiger.partners(aiger.states).items():
            if base + 2 * gate in replace:
                nexts.append((aiger.latches[gold][1], aiger.latches[gate][1]))
        for gold_next, gate_next in nexts:
            apart = aiger.either(aiger.gate(gold_next, gate_next ^ 1), aiger.gate(gold_next ^ 1, gate_next))
            differ = aiger.either(differ, apart) if differ else apart
        if differ:
            aiger.outputs[0] = aiger.either(aiger.outputs[0], differ)
    aiger.write(work / "miter.aig", replace)
    return merged


def abc(work, script, log, limit):
    try:
        run(["yosys-abc", "-c", script], work / log, timeout=limit, cwd=work)
    except subprocess.TimeoutExpired:
        return None
    return (work / log).read_text()


def answer(log):
    if "Networks are equivalent" in log or "Property proved" in log:
        return "proved", ""
    found = re.search(r"asserted in frame (\d+)", log)
    if found:
        return "counterexample", f"difference in cycle {found.group(1)}"
    if "NOT EQUIVALENT" in log:
        return "counterexample", "difference"
    return None


def race(work, engines, limit):
    running = {}
    for name, script in engines.items():
        log = open(work / f"{name}.log", "w")
        running[name] = (subprocess.Popen(["yosys-abc", "-c", script], stdout=log, stderr=subprocess.STDOUT,
                                          cwd=work), log)
    deadline = time.monotonic() + limit
    result = None
    while running and result is None and time.monotonic() < deadline:
        time.sleep(0.5)
        for name, (process, log) in list(running.items()):
            if process.poll() is None:
                continue
            log.close()
            del running[name]
            result = answer((work / f"{name}.log").read_text())
            if result:
                detail = f"by {name}"
                if result[0] == "counterexample":
                    detail += f", {result[1]}, trace in {work / (name + '.cex')}"
                result = (result[0], detail)
                break
    for process, log in running.values():
        process.kill()
        process.wait()
        log.close()
    return result or ("undecided", f"no answer in {limit} s")


def decide(work, limit):
    sweep = abc(work, "read_aiger miter.aig; print_stats; &get -n; &lcorr; &scorr; &put; print_stats; "
                      "write_aiger -s reduced.aig", "sweep.log", limit)
    if sweep is None:
        return "undecided", "register correspondence timed out"
    with open(work / "reduced.aig", "rb") as reduced:
        header = reduced.readline().split()
        output = reduced.readline().strip()
    if header[3:6] == [b"0", b"1", b"0"] and output == b"0":
        return "proved", "by register correspondence"
    engines = {
        "dprove": "read_aiger reduced.aig; dprove -v; write_cex -n dprove.cex",
        "pdr": f"read_aiger reduced.aig; pdr -T {limit}; write_cex -n pdr.cex",
        "bmc": f"read_aiger reduced.aig; bmc3 -F 60 -T {limit}; write_cex -n bmc.cex",
    }
    return race(work, engines, limit)


# the unit behind the reset synchronizer, as a top for the equivalence check in tools/
def wrapper(work, module, parameters):
    gold = ports(work, "gold")
    inputs = [n for n, (d, _) in gold.items() if d == "input" and n not in (CLOCK,) + RESETS + HELD_LOW]
    outputs = [n for n, (d, _) in gold.items() if d == "output"]

    def vector(name):
        width = gold[name][1]
        return f"[{width - 1}:0] " if width > 1 else ""

    pins = [f".{CLOCK}({CLOCK})"] + [f".{n}({n})" for n in RESETS if n in gold]
    pins += [f".{n}(1'b0)" for n in HELD_LOW if n in gold] + [f".{n}({n})" for n in inputs + outputs]
    overrides = ", ".join(f".{key}({value})" for key, value in parameters.items())
    text = ["module mutant_top (", f"  input  logic {CLOCK},", "  input  logic rst_in_n,"]
    text += [f"  input  logic {vector(n)}{n}," for n in inputs]
    text += [f"  output logic {vector(n)}{n}," for n in outputs]
    text[-1] = text[-1].rstrip(",")
    text += [
        ");",
        "",
        "  logic rst_n;",
        "  logic rst_edge_n;",
        "",
        "  ldc_reset_sync u_reset_sync (",
        f"    .clk({CLOCK}),",
        "    .rst_in_n(rst_in_n),",
        "    .scan_mode(1'b0),",
        "    .rst_n(rst_n),",
        "    .rst_edge_n(rst_edge_n),",
        "    .copy_rst_n(),",
        "    .copy_rst_edge_n()",
        "  );",
        "",
        f"  {module}" + (f" #({overrides})" if overrides else "") + " u_unit (",
        "    " + ",\n    ".join(pins),
        "  );",
        "",
        "endmodule",
    ]
    (work / "wrapper.sv").write_text("\n".join(text) + "\n")


def prepare(name):
    module, parameters, mutation, _, _, _ = PROOFS[name]
    work = BUILD / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    sides = {"gold": RTL}
    if mutation:
        mutate(mutation, work / "rtl")
        sides["gate"] = work / "rtl"
    elaborate(work, module, parameters, sides)
    wrapper(work, module, parameters)
    return work, sides


def prove(name, limit, hold):
    _, _, _, assumption, claim, separate = PROOFS[name]
    started = time.monotonic()
    try:
        work, sides = prepare(name)
        harness(work, list(sides), assumption, claim, hold)
        miter(work, list(sides))
        merged = build(work, separate)
        verdict, detail = decide(work, limit)
        if merged:
            detail = f"{merged} register bits shared; " + detail
    except (RuntimeError, OSError, subprocess.SubprocessError) as error:
        verdict, detail = "error", str(error)
    return name, verdict, detail, time.monotonic() - started


def main():
    parser = argparse.ArgumentParser(description="proves that mutants of the RTL change no output")
    parser.add_argument("mutants", nargs="*", default=DEFAULT, help=f"mutant numbers, from {', '.join(MUTANTS)}")
    parser.add_argument("--limit", type=int, default=300, help="seconds for each proof")
    parser.add_argument("--reset-cycles", type=int, default=4, choices=range(1, 8),
                        help="edges for which each reset after the first is held at least (the spec asks for 4)")
    parser.add_argument("--prepare", action="store_true",
                        help="only write each proof's folder: mutated RTL, elaborated designs, wrapper.sv")
    options = parser.parse_args()

    unknown = [m for m in options.mutants if m not in MUTANTS]
    if unknown:
        parser.error(f"no proof for {', '.join(unknown)}")
    names = [p for m in options.mutants for p in MUTANTS[m]]

    BUILD.mkdir(parents=True, exist_ok=True)
    if options.prepare:
        for name in names:
            print(prepare(name)[0])
        return 0

    results = {}
    for name in names:
        _, verdict, detail, seconds = prove(name, options.limit, options.reset_cycles)
        results[name] = (verdict, detail, seconds)
        print(f"  {name:12} {PROOFS[name][0]:16} {verdict:15} {seconds:6.1f} s  {detail}", flush=True)

    failed = 0
    for mutant in options.mutants:
        parts = [results[p] for p in MUTANTS[mutant]]
        passed = all(verdict == "proved" for verdict, _, _ in parts)
        failed += not passed
        seconds = sum(s for _, _, s in parts)
        word = "PROVED" if passed else "FAILED"
        print(f"mutant {mutant}: {word}, {len(parts)} proof(s), {seconds:.1f} s")
    word = "FAIL" if failed else "PASS"
    print(f"own-mutants: {word} {len(options.mutants) - failed} of {len(options.mutants)} mutants proved to change no output")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
