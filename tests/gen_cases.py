#!/usr/bin/env python3
import random
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import ldc_model as ldc  # noqa: E402

CASES = ROOT / "tests" / "cases"

OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_SEND = 0x03
OP_POLL_IDLE = 0x04
OP_WAIT = 0x05
OP_WAIT_OUTPUT = 0x06
OP_RESET_CORE = 0x07
OP_RESET_APB = 0x08
OP_RESET_BOTH = 0x09
OP_SEND_ASYNC = 0x0A
OP_ACCESS_ASYNC = 0x0B
OP_OUTPUT_STALL = 0x0C
OP_THROUGHPUT_FLOOR = 0x0D
OP_READ_ALTERNATIVE = 0x0E
OP_INPUT_GAP = 0x0F
OP_READ_AT_RELEASE = 0x10
OP_FRAME_LENGTH = 0x11

# reset lengths cover 4 clk plus 4 apb_pclk cycles (110 ns)
CORE_RESET_CYCLES = 18
APB_RESET_CYCLES = 6

# an access that starts before the bridge has seen the core leave reset may end with PSLVERR
RESET_SETTLE_CYCLES = 32

# the window takes at most one pixel for each output FIFO credit beyond the port
OUTPUT_CREDITS = 16
CACHE_SLOTS = 12
RELEASE_LAG = 4

# FRAME_HEIGHT's legal range ends here
MAX_FRAME_HEIGHT = 2045

# Floor of the identity run. The requirement is one pixel per cycle without bank conflicts;
# the coordinate generator's 4 cycles a row and 2 a grid cell keep the block below it.
IDENTITY_THROUGHPUT = 0.9

# clk cycles from an access without waiting to its answer, with room to spare
HANDSHAKE_CYCLES = 32

# clk cycles from the start of a frame to its grid read, in the frames that measure its cost
ACCESS_DELAY_FIRST = 150
ACCESS_DELAY_LAST = 500
ACCESS_DELAY_STEP = 7

# cycle estimate only
APB_ACCESS_CYCLES = 40
APB_CLOCK_RATIO = 3.1
OUTPUT_PACE = 1.2


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.block = ldc.Ldc()
        self.program = []
        self.inputs = []
        self.cycles = 0
        self.counting = True

    def command(self, op, a=0, d=0):
        self.program.append((op, a, d))

    # register port

    def write(self, address, data):
        self.block.write(address, data)
        self.command(OP_WRITE, address, data)
        self.cycles += APB_ACCESS_CYCLES

    def read(self, address):
        self.command(OP_READ, address, self.block.read(address))
        self.cycles += APB_ACCESS_CYCLES

    def configure(self, config):
        for address, value in config.registers().items():
            self.write(address, value)
        self.write(ldc.COMMIT, 1)

    def load_map(self, grid_map, points):
        for plane in range(ldc.PLANES):
            for i, j in points:
                self.write_point(plane, ldc.GRID_COLUMNS * j + i, *grid_map[plane, i, j])

    def write_point(self, plane, index, dx, dy, gain):
        self.write(ldc.grid_address(plane, index), ((dy & 0xFFFF) << 16) | (dx & 0xFFFF))
        self.write(ldc.grid_address(plane, index, upper=True), gain)

    def read_point(self, plane, index):
        self.read(ldc.grid_address(plane, index))
        self.read(ldc.grid_address(plane, index, upper=True))

    def read_either(self, address, first, second):
        if first != second:
            self.command(OP_READ_ALTERNATIVE, 0, first)
        self.command(OP_READ, address, second)
        self.cycles += APB_ACCESS_CYCLES

    # the answer may be OKAY or PSLVERR, and a read answered OKAY returns the value given
    def access_async(self, address, write, data):
        self.command(OP_ACCESS_ASYNC, address | (write << 23), data)

    # pixel stream

    def send(self, beats, blocking=True):
        for beat in beats:
            self.block.pixel(*beat)
        self.inputs.extend(beats)
        self.command(OP_SEND if blocking else OP_SEND_ASYNC, len(beats))

    def poll_idle(self):
        self.command(OP_POLL_IDLE)

    def wait(self, cycles):
        self.command(OP_WAIT, 0, cycles)
        self.cycles += cycles

    def wait_output(self, count=None):
        if not self.counting:
            raise ValueError("the number of beats checked after a core reset depends on timing")
        self.command(OP_WAIT_OUTPUT, 0, len(self.block.output) if count is None else count)

    def output_count(self):
        return len(self.block.output)

    def throughput_floor(self, pixels_per_cycle):
        self.command(OP_THROUGHPUT_FLOOR, 0, round(1000 * pixels_per_cycle))

    def output_stall(self, stop, limit):
        self.command(OP_OUTPUT_STALL, stop, limit)

    # the input beat sent next after beat index waits at least cycles idle cycles
    def input_gap(self, index, cycles):
        self.command(OP_INPUT_GAP, index, cycles)

    # frame, from its TUSER to its last output beat, at most extra cycles longer than reference
    def frame_length(self, frame, reference, extra):
        self.command(OP_FRAME_LENGTH, (reference << 8) | frame, extra)

    # resets

    # With read, the reset ends with a read of that address started in the first apb_pclk cycle
    # after the release, and no access may be open when the reset starts.
    def read_at_release(self, address):
        if address is not None:
            self.command(OP_READ_AT_RELEASE, address, self.block.read(address))
            self.cycles += APB_ACCESS_CYCLES

    # beats discarded after a core reset leave the checked count open, so only the end command waits
    def reset_core(self, read=None):
        self.counting = self.counting and not self.block.output
        self.block.reset_core()
        self.read_at_release(read)
        self.command(OP_RESET_CORE, self.block.output_frames, CORE_RESET_CYCLES)
        self.cycles += CORE_RESET_CYCLES

    def reset_apb(self, read=None):
        self.block.reset_apb()
        self.read_at_release(read)
        self.command(OP_RESET_APB, 0, APB_RESET_CYCLES)
        self.cycles += round(APB_RESET_CYCLES * APB_CLOCK_RATIO)

    def reset_both(self, read=None):
        self.counting = self.counting and not self.block.output
        self.block.reset_apb()
        self.block.reset_core()
        self.read_at_release(read)
        self.command(OP_RESET_BOTH, self.block.output_frames, APB_RESET_CYCLES)
        self.cycles += round(APB_RESET_CYCLES * APB_CLOCK_RATIO)

    # files

    def estimate(self):
        return self.cycles + max(len(self.inputs), round(OUTPUT_PACE * self.output_count())) + 300

    def save(self):
        self.command(OP_END)
        folder = CASES / self.name
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        header = f"// generated by tests/gen_cases.py, case {self.name}, do not edit\n"
        program = [f"{op:02x}{a:06x}{d:08x}" for op, a, d in self.program]
        inputs = [f"{(user << 33) | (last << 32) | data:09x}" for data, user, last in self.inputs]
        outputs = [f"{(beat.frame << 36) | (beat.user << 33) | (beat.last << 32) | beat.data:011x}"
                   for beat in self.block.output]
        cycles = self.estimate()
        estimate = f"// about {cycles} clk cycles at one pixel per cycle\n"
        (folder / "program.mem").write_text(header + estimate + "\n".join(program) + "\n")
        (folder / "in.mem").write_text(header + "".join(line + "\n" for line in inputs))
        (folder / "out.mem").write_text(header + "".join(line + "\n" for line in outputs))
        return cycles


# images and maps

def pattern_image(rng, config):
    image = []
    for plane in range(ldc.PLANES):
        base = rng.randrange(250, 700)
        slope_x = rng.randrange(-3, 4)
        slope_y = rng.randrange(-6, 7)
        period = rng.randrange(9, 24)
        depth = rng.randrange(20, 45)
        noise = rng.randrange(8, 60)
        rows = []
        for y in range(config.frame_height):
            row = []
            for x in range(config.frame_width):
                wave = abs((x + 2 * y + 5 * plane) % period - period // 2) * depth
                value = base + slope_x * x + slope_y * y + wave - period * depth // 4
                row.append(ldc.clamp(value + rng.randrange(-noise, noise + 1), 0, ldc.PIXEL_MAX))
            rows.append(row)
        image.append(rows)
    return image


def random_image(rng, config):
    return [[[rng.randrange(ldc.PIXEL_MAX + 1) for _ in range(config.frame_width)]
             for _ in range(config.frame_height)] for _ in range(ldc.PLANES)]


def flat_map():
    return {(plane, i, j): (0, 0, ldc.UNITY_GAIN)
            for plane in range(ldc.PLANES) for i in range(ldc.GRID_COLUMNS) for j in range(ldc.GRID_ROWS)}


def warp_map(rng, reach, gains, bias=(0, 0, 0)):
    """Random points, displacements in 1/256 pixel around a per-plane bias."""
    grid_map = {}
    for plane in range(ldc.PLANES):
        for j in range(ldc.GRID_ROWS):
            for i in range(ldc.GRID_COLUMNS):
                dx = ldc.clamp(bias[plane] + rng.randrange(-reach, reach + 1), -32768, 32767)
                dy = ldc.clamp(-bias[plane] // 2 + rng.randrange(-reach, reach + 1), -32768, 32767)
                grid_map[plane, i, j] = (dx, dy, rng.randrange(gains[0], gains[1] + 1))
    return grid_map


def limit_map(rng):
    """Lateral colour at the displacement limit: red pushed right, blue left, green both ways."""
    reach_x = ((850, 1500), (-1500, 1500), (-1500, -850))
    grid_map = {}
    for j in range(ldc.GRID_ROWS):
        for i in range(ldc.GRID_COLUMNS):
            for plane, (low, high) in enumerate(reach_x):
                dx = rng.randrange(low, high + 1)
                dy = rng.randrange(-1500, 1501)
                grid_map[plane, i, j] = (dx, dy, rng.randrange(2048, 8193))
    return grid_map


def random_point(rng):
    return rng.randrange(-32768, 32768), rng.randrange(-32768, 32768), rng.randrange(65536)


def used_points(*configs):
    return sorted(set().union(*(config.grid_points() for config in configs)))


def make_frame(case, config):
    return ldc.frame_beats(config, pattern_image(case.rng, config))


def frame_output(config, grid, image):
    block = ldc.Ldc()
    for address, value in config.registers().items():
        block.write(address, value)
    block.write(ldc.COMMIT, 1)
    block.grid = [list(words) for words in grid]
    for beat in ldc.frame_beats(config, image):
        block.pixel(*beat)
    return block.output


def settle(case):
    case.wait(RESET_SETTLE_CYCLES)


def stripe_rows(configs):
    """(stripe number, width) of every input row of well-formed frames, in arrival order."""
    rows = []
    stripe = 0
    for config in configs:
        for _, width in config.stripes():
            rows += [(stripe, width)] * config.frame_height
            stripe += 1
    return rows


def stall_input_limit(configs, stop):
    """Input beats accepted, at most and in the end, while the output stops after beat stop.

    With the sink stopped, the window takes at most OUTPUT_CREDITS more pixels. The rows that
    have left the window release the rows RELEASE_LAG behind them, or the whole stripe once its
    last row has left, and input row n is accepted only when row n - CACHE_SLOTS is released.
    """
    rows = stripe_rows(configs)
    taken = stop + OUTPUT_CREDITS
    left = 0
    beats = 0
    for _, width in rows:
        if beats + width > taken:
            break
        beats += width
        left += 1
    released = 0
    first = 0
    while first < len(rows):
        last = first
        while last < len(rows) and rows[last][0] == rows[first][0]:
            last += 1
        if left >= last:
            released = last
        else:
            released = first + max(left - first - RELEASE_LAG, 0)
            break
        first = last
    allowed = min(released + CACHE_SLOTS, len(rows))
    return sum(width for _, width in rows[:allowed])


# cases

def identity():
    case = Case("identity", 101)
    config = ldc.Config.make(760, 16, 384, 8, 120, 100)
    case.configure(config)
    case.load_map(flat_map(), config.grid_points())
    beats = make_frame(case, config) + make_frame(case, config)

    # Without bank conflicts only the coordinate generator's 4 cycles a row and 2 a grid cell
    # slow the window, about 3% at this geometry.
    case.throughput_floor(IDENTITY_THROUGHPUT)
    case.send(beats)
    case.wait_output()
    assert [(beat.data, beat.user, beat.last) for beat in case.block.output] == beats
    return case


def workload():
    case = Case("workload", 102)
    config = ldc.Config.make(200, 48, 64, 8, 20, 4, center=(1100, 900),
                             k1=(1500, -600, -2200), k2=(2000, 500, -1500))
    case.configure(config)
    case.load_map(limit_map(case.rng), config.grid_points())
    beats = []
    for _ in range(3):
        beats += ldc.frame_beats(config, random_image(case.rng, config))
    case.send(beats)
    case.wait_output()
    return case


def frames():
    case = Case("frames", 103)
    configs = [
        ldc.Config.make(96, 30, 40, 8, 12, 6, center=(1400, 300),
                        k1=(2500, -1800, 900), k2=(-1200, 3000, 0)),
        ldc.Config.make(80, 20, 48, 4, 4, 4, center=(2047, 2047),
                        k1=(700, -500, 300), k2=(-200, 150, 600)),
        ldc.Config.make(96, 30, 32, 12, 8, 5, center=(20, 1700),
                        k1=(-1500, 2600, -400), k2=(900, -2500, 1800)),
    ]

    # the first frame keeps the reset stripe width (384) and grid steps (120 and 100), so the
    # stripe columns and grid offsets reach their high bits, and its second stripe is 101 wide
    wide = ldc.Config.make(477, 14, 384, 8, 120, 100, center=(300, 620),
                           k1=(1800, -1200, 2400), k2=(-900, 1500, 600))
    assert wide.registers()[ldc.STRIPE] == ldc.PROGRAMMED_RESET[ldc.STRIPE]
    assert wide.registers()[ldc.GRID_STEP] == ldc.PROGRAMMED_RESET[ldc.GRID_STEP]
    assert wide.registers()[ldc.GRID_RECIP] == ldc.PROGRAMMED_RESET[ldc.GRID_RECIP]
    for address in (ldc.FRAME_SIZE, ldc.CENTER, ldc.COEF_R, ldc.COEF_G, ldc.COEF_B):
        case.write(address, wide.registers()[address])
    case.write(ldc.COMMIT, 1)
    configs.insert(0, wide)
    grid_map = warp_map(case.rng, 950, (3000, 5600), bias=(200, 0, -200))

    # The wide frame's points move rows by less than a pixel, so a bank holds a tap row from the
    # end of one output row to the start of the next.
    for plane, i, j in list(grid_map):
        if (i, j) in wide.grid_points():
            dx, _, gain = grid_map[plane, i, j]
            grid_map[plane, i, j] = (dx, case.rng.randrange(-60, 61), gain)
    case.load_map(grid_map, used_points(*configs))

    # each commit lands inside the frame before, after its first output beat
    before = 0
    for number, config in enumerate(configs):
        if number:
            case.wait_output(before + 1)
            case.configure(config)
            before = case.output_count()
        image = random_image(case.rng, config) if config is wide else pattern_image(case.rng, config)
        case.send(ldc.frame_beats(config, image), blocking=False)
    case.wait_output()
    return case


def handshake():
    case = Case("handshake", 104)
    configs = [
        ldc.Config.make(96, 24, 40, 8, 12, 6, center=(900, 700),
                        k1=(3000, 0, -3000), k2=(0, 1000, 0)),
        ldc.Config.make(96, 24, 48, 12, 8, 4, center=(900, 700),
                        k1=(-2000, 1000, 2500), k2=(500, 0, -700)),
    ]
    case.configure(configs[0])
    case.load_map(warp_map(case.rng, 900, (2800, 6000), bias=(250, 0, -250)), used_points(*configs))
    case.send(make_frame(case, configs[0]), blocking=False)

    # the output stops for a while, mid-stripe and just before a stripe end
    for stop in (6 * 40 + 11, 23 * 40 - 9):
        case.output_stall(stop, stall_input_limit(configs[:1], stop))
    case.wait_output(1)
    case.configure(configs[1])
    case.send(make_frame(case, configs[1]))
    case.wait_output()
    return case


def malformed():
    case = Case("malformed", 105)
    first = ldc.Config.make(96, 24, 40, 8, 12, 6, center=(700, 500), k1=(2000, -1000, 500))
    second = ldc.Config.make(80, 20, 48, 8, 10, 5, center=(600, 400), k1=(-1500, 800, 2500))
    case.configure(first)
    case.load_map(warp_map(case.rng, 600, (3000, 5200)), used_points(first, second))

    # normal frame, then stray pixels
    case.send(make_frame(case, first))
    case.wait_output()
    case.poll_idle()
    case.read(ldc.STATUS)
    stray = [(0x1234567, False, False), (0x2345678, False, True), (0x3456789, False, False),
             (0x0ABCDEF, False, False), (0x1111111, False, True)]
    case.send(stray)
    case.read(ldc.STATUS)
    case.write(ldc.STATUS, ldc.STATUS_ERROR)
    case.read(ldc.STATUS)

    # early tuser in row 9 of stripe 1, and the frame it starts takes a new commit
    (_, first_width), (_, next_width) = first.stripes()[:2]
    broken = make_frame(case, first)[:first.frame_height * first_width + 9 * next_width + 17]
    before = case.output_count()
    case.send(broken, blocking=False)
    case.wait_output(before + 1)
    case.configure(second)
    (_, first_width), (_, next_width) = second.stripes()[:2]

    # early tlast at column 12 of row 5 of stripe 1, the rest of the row and one more row dropped
    short = make_frame(case, second)
    position = second.frame_height * first_width + 5 * next_width + 12
    data, user, _ = short[position]
    short = short[:position] + [(data, user, True)] + short[position + 1:position + 2 * next_width - 12]

    # missing tlast at the end of row 12 of stripe 0, two more rows dropped
    open_row = make_frame(case, second)
    position = 13 * first_width - 1
    data, user, _ = open_row[position]
    dropped = open_row[position + 1:position + 1 + 2 * first_width]
    open_row = open_row[:position] + [(data, user, False)] + dropped

    # a frame with no complete row, then a normal frame
    # The frame closed in stripe 0 goes first, so that its stripe takes the second entry of the
    # stripe record queue, where only the recorded frame end stops the output after it.
    stub = make_frame(case, second)[:7]
    final = make_frame(case, second)
    case.send(open_row + short + stub + final)
    case.wait_output()
    case.poll_idle()
    case.read(ldc.STATUS)
    case.write(ldc.STATUS, ldc.STATUS_ERROR)
    case.read(ldc.STATUS)
    case.read(ldc.FRAME_SIZE)
    return case


def mapload():
    case = Case("mapload", 106)
    config = ldc.Config.make(96, 24, 40, 8, 6, 4, center=(800, 600),
                             k1=(1800, -900, 600), k2=(0, 600, -900))
    first_map = warp_map(case.rng, 700, (3000, 5500), bias=(150, 0, -150))
    second_map = warp_map(case.rng, 700, (3000, 5500), bias=(-150, 0, 150))
    all_points = [(i, j) for j in range(ldc.GRID_ROWS) for i in range(ldc.GRID_COLUMNS)]
    case.configure(config)
    case.load_map(first_map, config.grid_points())
    case.send(make_frame(case, config))

    # map b under hold
    case.write(ldc.CTRL, 1)
    case.poll_idle()
    case.read(ldc.CTRL)
    case.read(ldc.STATUS)
    case.load_map(second_map, all_points)
    for plane, index in [(0, 0), (0, 220), (1, 17), (1, 103), (2, 16), (2, 204)]:
        case.read_point(plane, index)
    case.write(ldc.CTRL, 0)
    case.send(make_frame(case, config))
    case.wait_output()

    # grid write without hold in a quiet gap
    image = pattern_image(case.rng, config)
    unchanged = frame_output(config, case.block.grid, image)
    for plane, index in [(0, 35), (0, 36), (1, 52), (1, 53), (2, 70), (2, 71), (2, 87)]:
        case.write_point(plane, index, 700 if plane != 1 else -700, -500, 7000)
    case.read_point(2, 87)
    before = case.output_count()
    case.send(ldc.frame_beats(config, image))
    case.wait_output()
    changed = sum(old.data != new.data for old, new in zip(unchanged, case.block.output[before:]))
    assert changed > 100, changed
    grid_access_cost(case)
    return case


def grid_access_cost(case):
    """One grid read in each frame, at a later cycle each time, against the same frame without."""
    config = ldc.Config.make(16, 24, 16, 0, 15, 4)
    case.configure(config)
    case.load_map(flat_map(), config.grid_points())
    beats = make_frame(case, config)

    # A 16-column stripe with a one-column grid cell at its end reads the grid in 6 of every
    # 22 cycles, so the coordinate generator paces the output.
    points = [(plane, ldc.GRID_COLUMNS * j + i) for plane in range(ldc.PLANES) for i, j in config.grid_points()]
    delays = [None, None] + list(range(ACCESS_DELAY_FIRST, ACCESS_DELAY_LAST, ACCESS_DELAY_STEP))
    reference = case.block.output_frames + 1
    for number, delay in enumerate(delays):
        frame = case.block.output_frames
        before = case.block.grid_accesses
        case.send(beats, blocking=False)
        if delay is not None:
            case.wait(delay)
            plane, index = points[number % len(points)]
            case.read(ldc.grid_address(plane, index, upper=bool(number % 2)))
        case.wait_output()
        if frame != reference:
            case.frame_length(frame, reference, ldc.grid_access_delay(case.block.grid_accesses - before))


def interrupted_frame(case):
    config = ldc.Config.make(96, 24, 40, 8, 12, 6, center=(1000, 800),
                             k1=(1200, -2000, 2600), k2=(800, 0, -600))
    case.configure(config)
    case.load_map(warp_map(case.rng, 700, (3000, 5600), bias=(90, 0, -90)), config.grid_points())
    case.send(make_frame(case, config), blocking=False)
    case.wait(1000)
    return config


def reset_core():
    case = Case("reset_core", 107)
    config = interrupted_frame(case)
    case.reset_core()
    settle(case)
    for address in (ldc.FRAME_SIZE, ldc.STRIPE, ldc.COEF_R, ldc.CTRL, ldc.STATUS):
        case.read(address)
    case.configure(config)
    case.read(ldc.STATUS)
    for plane, index in [(0, 0), (1, 18), (2, 42)]:
        case.read_point(plane, index)
    case.send(make_frame(case, config))
    return case


def reset_apb():
    case = Case("reset_apb", 108)
    config = interrupted_frame(case)
    case.reset_apb(read=ldc.ID)
    case.read(ldc.ID)
    case.read(ldc.FRAME_SIZE)
    case.write(ldc.COEF_R, 0x7FFF7FFF)
    case.read(ldc.COEF_R)
    case.read_point(1, 18)
    case.send(make_frame(case, config))
    case.wait_output()
    return case


def reset_both():
    case = Case("reset_both", 109)
    config = interrupted_frame(case)
    case.reset_both()
    settle(case)
    for address in (ldc.FRAME_SIZE, ldc.GRID_STEP, ldc.COEF_B, ldc.STATUS):
        case.read(address)
    case.configure(config)
    for plane, index in [(0, 1), (1, 35), (2, 58)]:
        case.read_point(plane, index)
    case.send(make_frame(case, config))
    return case


def reset_inside_access(case, kind, plane, index, delay):
    """An access without waiting for its answer, then a core reset after delay clk cycles."""
    upper = ldc.grid_address(plane, index, upper=True)
    lower = ldc.grid_address(plane, index)
    old_word = case.block.grid[plane][index]
    new_point = random_point(case.rng)
    new_word = ldc.grid_word(*new_point)

    # the read data held before differs from what the access returns
    case.read(ldc.STATUS)
    if kind == 0:
        case.access_async(ldc.CENTER, 1, 0x03450210 + delay)
    elif kind == 1:
        case.write(lower, new_word & 0xFFFFFFFF)
        case.access_async(upper, 1, new_word >> 32)
    elif kind == 2:
        case.access_async(ldc.COEF_B, 0, case.block.read(ldc.COEF_B))
    else:
        case.access_async(lower, 0, case.block.read(lower))
    if delay:
        case.wait(delay)
    case.reset_core()
    settle(case)

    # a core reset sets the registers back, and a grid write is carried out or dropped
    if kind == 1:
        case.read_either(lower, old_word & 0xFFFFFFFF, new_word & 0xFFFFFFFF)
        case.read_either(upper, old_word >> 32, new_word >> 32)
        case.write_point(plane, index, *new_point)
    case.read((ldc.CENTER, ldc.ID, ldc.COEF_B, ldc.ID)[kind])
    case.read_point(plane, index)
    case.write(ldc.COEF_B, 0x7F01_80FF ^ delay)
    case.read(ldc.COEF_B)


def crossing():
    case = Case("crossing", 110)
    points = [(plane, 200 + 3 * plane + k) for plane in range(ldc.PLANES) for k in range(3)]
    points += [(plane, 240 + plane) for plane in range(ldc.PLANES)]
    for plane, index in points:
        case.write_point(plane, index, *random_point(case.rng))

    # core reset after an access, one delay each, and a read at the release
    for delay in range(16):
        plane, index = points[delay % len(points)]
        kind = delay % 4
        if kind == 0:
            case.write(ldc.CENTER, 0x01230456 + delay)
        elif kind == 1:
            case.write_point(plane, index, *random_point(case.rng))
        elif kind == 2:
            case.read(ldc.ID)
        else:
            case.write(ldc.COEF_G, 0x00110022 * (delay + 1))
        if delay:
            case.wait(delay)
        case.reset_core(read=(ldc.CENTER, ldc.STATUS, ldc.FRAME_SIZE, ldc.COEF_G)[kind])
        settle(case)
        case.read((ldc.CENTER, ldc.ID, ldc.ID, ldc.COEF_G)[kind])
        case.read_point(plane, index)
        case.read(ldc.STATUS)

    # core reset in the middle of an access, at every clk cycle of the handshake
    for kind, (plane, index) in enumerate(points[:4]):
        for delay in range(HANDSHAKE_CYCLES):
            reset_inside_access(case, kind, plane, index, delay)

    # apb reset after an access, and a read at the release
    for delay in range(8):
        plane, index = points[(delay + 5) % len(points)]
        if delay % 2:
            case.write_point(plane, index, delay * 1000, -delay * 1000, 4096 + delay)
        else:
            case.write(ldc.STRIPE, 0x00040020 + delay)
        if delay:
            case.wait(delay)
        case.reset_apb(read=(ldc.STRIPE, ldc.ID)[delay % 2])
        case.read(ldc.STRIPE)
        case.read_point(plane, index)

    # apb reset in the middle of a read, at every clk cycle of the handshake, and a
    # register read at the release, which must not take the abandoned read's acknowledge
    for delay in range(HANDSHAKE_CYCLES):
        plane, index = points[delay % len(points)]
        if delay % 2:
            address = ldc.grid_address(plane, index, upper=delay % 4 == 3)
        else:
            address = ldc.COEF_B
        case.read(ldc.STATUS)
        case.access_async(address, 0, case.block.read(address))
        if delay:
            case.wait(delay)
        case.reset_apb(read=(ldc.ID, ldc.STRIPE)[delay % 2])
        case.read(address)

    # both resets after an access, and a read at the release
    for delay in range(8):
        plane, index = points[(delay + 2) % len(points)]
        if delay % 2:
            case.write_point(plane, index, -delay * 700, delay * 700, 2048 + delay)
        else:
            case.write(ldc.COEF_R, 0x00500060 + delay)
        if delay:
            case.wait(delay)
        case.reset_both(read=(ldc.COEF_R, ldc.GRID_STEP)[delay % 2])
        settle(case)
        case.read(ldc.COEF_R)
        case.read_point(plane, index)

    # the stream still works
    config = ldc.Config.make(64, 16, 32, 8, 16, 8)
    case.configure(config)
    case.load_map(warp_map(case.rng, 500, (3500, 5000)), config.grid_points())
    case.send(make_frame(case, config))
    case.wait_output()
    for plane, index in points:
        case.read_point(plane, index)
    return case


def early_tlast(beats, position):
    """Beats up to position, which carries TLAST before the stripe's width."""
    data, user, _ = beats[position]
    return beats[:position] + [(data, user, True)]


def shear_map(rng, reach, rows):
    """Random x displacements, and y displacements of rows[p] pixels for plane p."""
    grid_map = {}
    for plane in range(ldc.PLANES):
        for j in range(ldc.GRID_ROWS):
            for i in range(ldc.GRID_COLUMNS):
                dx = rng.randrange(-reach, reach + 1)
                dy = 256 * rows[plane] + rng.randrange(-100, 101)
                grid_map[plane, i, j] = (dx, dy, rng.randrange(3000, 5600))
    return grid_map


def zigzag_map(rng, rows):
    """The x displacement swings between the limits from one grid column to the next."""
    grid_map = {}
    for plane in range(ldc.PLANES):
        for j in range(ldc.GRID_ROWS):
            for i in range(ldc.GRID_COLUMNS):
                dx = 1000 if (i + j + plane) % 2 else -1000
                dy = 256 * rows[plane] + rng.randrange(-120, 121)
                grid_map[plane, i, j] = (dx, dy, rng.randrange(3000, 5600))
    return grid_map


def counterexamples():
    """The traces of the line-cache models' counterexamples, scaled down."""
    case = Case("counterexamples", 111)
    short = ldc.Config.make(16, 8, 16, 0, 8, 4, center=(10, 6), k1=(2000, -1500, 800))
    tall = ldc.Config.make(16, 16, 16, 0, 8, 4, center=(6, 9), k1=(-1200, 900, 2500))
    single = ldc.Config.make(16, 20, 16, 0, 8, 4, center=(4, 18), k1=(-2200, 1100, 700))
    double = ldc.Config.make(30, 40, 16, 2, 8, 8, center=(20, 25), k1=(1500, 0, -1500), k2=(900, -700, 0))
    records = ldc.Config.make(56, 8, 32, 8, 8, 4, center=(30, 3), k1=(800, -800, 1600))
    wide = ldc.Config.make(384, 8, 384, 8, 64, 4, center=(190, 4), k1=(1200, -600, 2000))
    dense = ldc.Config.make(54, 24, 22, 3, 4, 4, center=(27, 12), k1=(600, -900, 1200))
    configs = (short, tall, single, double, records, wide, dense)
    case.configure(short)
    case.load_map(shear_map(case.rng, 700, (-1, 0, 1)), used_points(*configs[:5]))

    # height from the output entry, 8 rows and then 16 cut in its first row
    # The cutting TUSER is taken into the held register, so the beat after it is the one that
    # waits for the output side to end frame 0.
    first = make_frame(case, short)
    case.send(first[:1])
    case.configure(tall)
    cut = make_frame(case, tall)[:9]
    case.send(first[1:] + cut + make_frame(case, tall), blocking=False)
    case.output_stall(16 + 4, len(first) + len(cut) + 1)
    case.wait_output()

    # heights 600 and 1200 scaled to 20 and 40 rows
    case.configure(single)
    base = len(case.inputs)
    ahead = case.output_count()
    frame = make_frame(case, single)
    case.send(frame[:1])
    case.configure(double)
    case.send(frame[1:] + make_frame(case, double), blocking=False)
    stop = 15 * 16 + 5
    limit = stall_input_limit([single, double], stop)
    assert limit == len(frame) + 4 * 16
    case.output_stall(ahead + stop, base + limit)
    case.wait_output()

    # configuration queue, two frames cut in their first row behind a held output
    case.configure(tall)
    base = len(case.inputs)
    ahead = case.output_count()
    frame = make_frame(case, tall)
    cuts = [make_frame(case, tall)[:6], make_frame(case, tall)[:6]]
    case.send(frame + cuts[0] + cuts[1] + make_frame(case, tall), blocking=False)
    case.output_stall(ahead + 13 * 16, base + len(frame) + len(cuts[0]) + 1)
    case.wait_output()

    # three stripes in the cache
    # The record queue admits the third stripe, so the slot rule stops it at its row 3.
    case.configure(records)
    base = len(case.inputs)
    ahead = case.output_count()
    (_, width), _ = records.stripes()
    closed = early_tlast(make_frame(case, records), 20)
    dropped = make_frame(case, records)[21:31]
    case.input_gap(base + len(closed) - 1, width - 21)
    case.send(closed + dropped + make_frame(case, records), blocking=False)
    case.output_stall(ahead + 5, base + len(closed) + len(dropped) + (records.frame_height + 3) * width)
    case.wait_output()

    # early tlast on the sixth pixel of 384, four frames in a row
    case.configure(wide)
    case.wait_output()
    case.poll_idle()
    case.load_map(shear_map(case.rng, 900, (-2, 1, 0)), used_points(wide, dense))
    beats = []
    gaps = []
    for full_rows, dropped in ((3, 3), (0, 0), (0, 1), (1, 5)):
        frame = make_frame(case, wide)
        position = full_rows * wide.stripe_width + 5
        beats += early_tlast(frame, position)
        gaps.append(len(beats) - 1)
        beats += frame[position + 1:position + 1 + dropped]
    base = len(case.inputs)
    for index in gaps:
        case.input_gap(base + index, wide.stripe_width - 6)
    case.send(beats)
    case.wait_output()

    # four words at a row end, stripe widths 1 modulo 3
    case.write(ldc.CTRL, 1)
    case.poll_idle()
    case.load_map(zigzag_map(case.rng, (1, -1, 0)), dense.grid_points())
    case.write(ldc.CTRL, 0)
    case.configure(dense)
    assert all(width % 3 == 1 for _, width in dense.stripes())
    case.send(make_frame(case, dense) + make_frame(case, dense))
    case.wait_output()

    # stripe geometry from the output entry, the last stripe cut in its second row
    # The cutting frame is narrower and its TUSER arrives before the output side sets up the
    # cut stripe, which must still take the start and width of its own frame.
    early = ldc.Config.make(56, 8, 32, 8, 8, 4, center=(28, 4), k1=(-900, 1400, 600))
    late = ldc.Config.make(44, 10, 24, 4, 8, 4, center=(20, 5), k1=(1100, -700, 1900))
    case.write(ldc.CTRL, 1)
    case.poll_idle()
    case.load_map(shear_map(case.rng, 800, (1, 0, -1)), used_points(early, late))
    case.write(ldc.CTRL, 0)
    case.configure(early)
    (_, first_width), (_, last_width) = early.stripes()
    frame = make_frame(case, early)
    case.send(frame[:1])
    case.configure(late)
    case.send(frame[1:early.frame_height * first_width + last_width + 5] + make_frame(case, late))
    case.wait_output()
    return case


def tall_frame():
    """One frame of the greatest legal height, 2045 rows in one stripe of 16 columns.

    The last rows of such a frame are clamped at R - 1 with row numbers that need 12 bits once
    six rows are added, which the cache control's row start rule has to allow for.
    """
    case = Case("tall_frame", 102)
    config = ldc.Config.make(16, MAX_FRAME_HEIGHT, 16, 0, 120, 100)
    case.configure(config)
    case.load_map(flat_map(), config.grid_points())
    beats = make_frame(case, config)
    case.send(beats)
    case.wait_output()
    assert [(beat.data, beat.user, beat.last) for beat in case.block.output] == beats
    return case


GENERATORS = [identity, workload, frames, handshake, malformed, mapload,
              reset_core, reset_apb, reset_both, crossing, counterexamples, tall_frame]


def main():
    # cases named on the command line, or all
    names = sys.argv[1:]
    unknown = set(names) - {generator.__name__ for generator in GENERATORS}
    if unknown:
        sys.exit(f"unknown case: {', '.join(sorted(unknown))}")
    for generator in GENERATORS:
        if names and generator.__name__ not in names:
            continue
        case = generator()
        cycles = case.save()
        print(f"{case.name:16s} {len(case.program):6d} commands {len(case.inputs):6d} in "
              f"{case.output_count():6d} out  about {cycles} clk")


if __name__ == "__main__":
    main()
