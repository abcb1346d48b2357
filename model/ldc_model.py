from dataclasses import dataclass

# register map
CTRL = 0x000
STATUS = 0x004
COMMIT = 0x008
ID = 0x00C
FRAME_SIZE = 0x010
STRIPE = 0x014
CENTER = 0x018
GRID_STEP = 0x01C
GRID_RECIP = 0x020
COEF_R = 0x024
COEF_G = 0x028
COEF_B = 0x02C
GRID_BASE = 0x2000
GRID_PLANE_STRIDE = 0x800
GRID_END = 0x3800

ID_VALUE = 0x4C440001

STATUS_IDLE = 1
STATUS_ERROR = 2
STATUS_COMMIT_PENDING = 4

PROGRAMMED_RESET = {
    FRAME_SIZE: 0x04B00780,
    STRIPE: 0x00080180,
    CENTER: 0x025803C0,
    GRID_STEP: 0x00640078,
    GRID_RECIP: 0x028F0222,
    COEF_R: 0x00000000,
    COEF_G: 0x00000000,
    COEF_B: 0x00000000,
}

PROGRAMMED_MASK = {
    FRAME_SIZE: 0x07FF07FF,
    STRIPE: 0x000F01FF,
    CENTER: 0x07FF07FF,
    GRID_STEP: 0x00FF00FF,
    GRID_RECIP: 0xFFFFFFFF,
    COEF_R: 0xFFFFFFFF,
    COEF_G: 0xFFFFFFFF,
    COEF_B: 0xFFFFFFFF,
}

# arithmetic constants
PLANES = 3
PIXEL_MAX = 1023
GRID_COLUMNS = 17
GRID_ROWS = 13
GRID_WORDS = 256
DISPLACEMENT_LIMIT = 192
RHO_MAX = (1 << 18) - 1
UNITY_GAIN = 4096


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def clamp(value, low, high):
    return max(low, min(value, high))


def pack_pixel(red, green, blue):
    return (red << 20) | (green << 10) | blue


def unpack_pixel(data):
    return ((data >> 20) & 0x3FF, (data >> 10) & 0x3FF, data & 0x3FF)


def grid_address(plane, index, upper=False):
    return GRID_BASE + GRID_PLANE_STRIDE * plane + 8 * index + (4 if upper else 0)


def grid_word(dx, dy, gain):
    return ((gain & 0xFFFF) << 32) | ((dy & 0xFFFF) << 16) | (dx & 0xFFFF)


def grid_fields(word):
    return signed(word, 16), signed(word >> 16, 16), (word >> 32) & 0xFFFF


# cost of a grid register access
# A read of either word and a write of the +4 word reach the grid SRAM. A write of the +0
# word only loads the staging register.
GRID_ACCESS_PORT_CYCLES = 1
GRID_ACCESS_DELAY_CYCLES = 1


def is_grid_access(address, write):
    address &= 0x3FFC
    return GRID_BASE <= address < GRID_END and (not write or bool(address & 4))


def grid_port_cycles(accesses):
    """Cycles of each plane's grid SRAM port taken by (address, write) register accesses."""
    cycles = [0] * PLANES
    for address, write in accesses:
        if is_grid_access(address, write):
            plane = ((address & 0x3FFC) - GRID_BASE) // GRID_PLANE_STRIDE
            cycles[plane] += GRID_ACCESS_PORT_CYCLES
    return cycles


def grid_access_delay(count):
    """Most cycles by which count grid accesses can delay the output stream."""
    return GRID_ACCESS_DELAY_CYCLES * count


class TimingDependent(Exception):
    """The outcome of this event order depends on cycle timing, which the model does not have."""


@dataclass(frozen=True)
class Config:
    frame_width: int
    frame_height: int
    stripe_width: int
    stripe_overlap: int
    center_x: int
    center_y: int
    grid_step_x: int
    grid_step_y: int
    grid_recip_x: int
    grid_recip_y: int
    k1: tuple
    k2: tuple

    @classmethod
    def from_registers(cls, registers):
        coefficients = [registers[COEF_R], registers[COEF_G], registers[COEF_B]]
        return cls(
            frame_width=registers[FRAME_SIZE] & 0x7FF,
            frame_height=(registers[FRAME_SIZE] >> 16) & 0x7FF,
            stripe_width=registers[STRIPE] & 0x1FF,
            stripe_overlap=(registers[STRIPE] >> 16) & 0xF,
            center_x=registers[CENTER] & 0x7FF,
            center_y=(registers[CENTER] >> 16) & 0x7FF,
            grid_step_x=registers[GRID_STEP] & 0xFF,
            grid_step_y=(registers[GRID_STEP] >> 16) & 0xFF,
            grid_recip_x=registers[GRID_RECIP] & 0xFFFF,
            grid_recip_y=(registers[GRID_RECIP] >> 16) & 0xFFFF,
            k1=tuple(signed(value, 16) for value in coefficients),
            k2=tuple(signed(value >> 16, 16) for value in coefficients),
        )

    @classmethod
    def make(cls, width, height, stripe_width, stripe_overlap, step_x, step_y,
             center=None, k1=(0, 0, 0), k2=(0, 0, 0)):
        if center is None:
            center = (width // 2, height // 2)
        return cls(width, height, stripe_width, stripe_overlap, center[0], center[1],
                   step_x, step_y, 65536 // step_x, 65536 // step_y, tuple(k1), tuple(k2))

    def registers(self):
        return {
            FRAME_SIZE: (self.frame_height << 16) | self.frame_width,
            STRIPE: (self.stripe_overlap << 16) | self.stripe_width,
            CENTER: (self.center_y << 16) | self.center_x,
            GRID_STEP: (self.grid_step_y << 16) | self.grid_step_x,
            GRID_RECIP: (self.grid_recip_y << 16) | self.grid_recip_x,
            COEF_R: ((self.k2[0] & 0xFFFF) << 16) | (self.k1[0] & 0xFFFF),
            COEF_G: ((self.k2[1] & 0xFFFF) << 16) | (self.k1[1] & 0xFFFF),
            COEF_B: ((self.k2[2] & 0xFFFF) << 16) | (self.k1[2] & 0xFFFF),
        }

    def stripes(self):
        result = []
        step = self.stripe_width - self.stripe_overlap
        start = 0
        while start + self.stripe_overlap < self.frame_width:
            result.append((start, min(self.stripe_width, self.frame_width - start)))
            start += step
        return result

    def problems(self):
        found = []
        if not 16 <= self.frame_width <= 2047:
            found.append("FRAME_WIDTH")
        if not 8 <= self.frame_height <= 2047:
            found.append("FRAME_HEIGHT")
        if not 16 <= self.stripe_width <= 384:
            found.append("STRIPE_WIDTH")
        if not (0 <= self.stripe_overlap <= 15 and self.stripe_overlap < self.stripe_width - 8):
            found.append("STRIPE_OVERLAP")
        if not (4 <= self.grid_step_x <= 255 and 4 <= self.grid_step_y <= 255):
            found.append("GRID_STEP")
        if not found and any(width < 16 for _, width in self.stripes()):
            found.append("stripe narrower than 16")
        return found

    def grid_points(self):
        columns = {min(x // self.grid_step_x, 15) for x in range(self.frame_width)}
        rows = {min(y // self.grid_step_y, 11) for y in range(self.frame_height)}
        columns |= {cell + 1 for cell in columns}
        rows |= {cell + 1 for cell in rows}
        return sorted((i, j) for j in rows for i in columns)

    def frame_pixels(self):
        return self.frame_height * sum(width for _, width in self.stripes())


# source position

def grid_cell(position, step, recip, last):
    cell = min(position // step, last)
    offset = position - cell * step
    return cell, min((offset * recip) >> 8, 256)


def interpolate(p00, p10, p01, p11, wx, wy):
    h0 = 256 * p00 + wx * (p10 - p00)
    h1 = 256 * p01 + wx * (p11 - p01)
    return (256 * h0 + wy * (h1 - h0)) >> 16


def radial_terms(config, x, y):
    dx = x - config.center_x
    dy = y - config.center_y
    r2 = dx * dx + dy * dy
    rho = min(r2 >> 4, RHO_MAX)
    rho2 = (rho * rho) >> 18
    terms = []
    for plane in range(PLANES):
        scale = (config.k1[plane] * rho + config.k2[plane] * rho2) >> 14
        assert -(1 << 21) <= scale < (1 << 21)
        terms.append(((dx * scale) >> 18, (dy * scale) >> 18))
    return terms


def grid_terms(config, grid, x, y):
    gx, wx = grid_cell(x, config.grid_step_x, config.grid_recip_x, 15)
    gy, wy = grid_cell(y, config.grid_step_y, config.grid_recip_y, 11)
    corners = (
        GRID_COLUMNS * gy + gx,
        GRID_COLUMNS * gy + gx + 1,
        GRID_COLUMNS * (gy + 1) + gx,
        GRID_COLUMNS * (gy + 1) + gx + 1,
    )
    terms = []
    for plane in range(PLANES):
        words = []
        for index in corners:
            word = grid[plane][index]
            if word is None:
                raise ValueError(f"grid point {index} of plane {plane} is read but was never written")
            words.append(grid_fields(word))
        terms.append(tuple(interpolate(*(word[field] for word in words), wx, wy) for field in range(3)))
    return terms


def source_positions(config, grid, x, y):
    """Per plane (SX, SY, gain) of output pixel (x, y), positions in 1/64 pixel."""
    result = []
    for (rdx, rdy), (gdx, gdy, gain) in zip(radial_terms(config, x, y), grid_terms(config, grid, x, y)):
        shift_x = clamp(rdx + (gdx >> 2), -DISPLACEMENT_LIMIT, DISPLACEMENT_LIMIT)
        shift_y = clamp(rdy + (gdy >> 2), -DISPLACEMENT_LIMIT, DISPLACEMENT_LIMIT)
        result.append((64 * x + shift_x, 64 * y + shift_y, gain))
    return result


# filter weights

def catmull_rom_weights(fraction):
    f = fraction
    e0 = -f ** 3 + 128 * f ** 2 - 4096 * f
    e2 = -3 * f ** 3 + 256 * f ** 2 + 4096 * f
    e3 = f ** 3 - 64 * f ** 2
    w0 = (e0 + 256) >> 9
    w2 = (e2 + 256) >> 9
    w3 = (e3 + 256) >> 9
    return (w0, 1024 - w0 - w2 - w3, w2, w3)


def lagrange_weights(offset):
    g = offset
    minus = (g * g - 64 * g + 4) >> 3
    plus = (g * g + 64 * g + 4) >> 3
    return (minus, 1024 - minus - plus, plus)


def bilinear_weights(fraction):
    return (1024 - 16 * fraction, 16 * fraction)


CATMULL_ROM = [catmull_rom_weights(f) for f in range(64)]
LAGRANGE = {g: lagrange_weights(g) for g in range(-32, 32)}
BILINEAR = [bilinear_weights(f) for f in range(64)]


def axis_taps(position, taps):
    """First tap index and the weights for a position in 1/64 pixel."""
    if taps == 4:
        return (position >> 6) - 1, CATMULL_ROM[position & 63]
    if taps == 3:
        nearest = (position + 32) >> 6
        return nearest - 1, LAGRANGE[position - 64 * nearest]
    if taps == 2:
        return position >> 6, BILINEAR[position & 63]
    raise ValueError(f"TAPS {taps} is not 2, 3 or 4")


def filter_pixel(rows, width, source_x, source_y, gain, taps):
    """One plane's output from the rows of a stripe, source_x relative to the stripe."""
    first_column, weights_x = axis_taps(source_x, taps)
    first_row, weights_y = axis_taps(source_y, taps)
    columns = [clamp(first_column + a, 0, width - 1) for a in range(taps)]
    vertical = 0
    for b, weight_y in enumerate(weights_y):
        row = rows[clamp(first_row + b, 0, len(rows) - 1)]
        horizontal = 0
        for column, weight_x in zip(columns, weights_x):
            horizontal += weight_x * row[column]
        vertical += weight_y * ((horizontal + 32) >> 6)
    value = (vertical + 512) >> 10
    return clamp((value * gain + 32768) >> 16, 0, PIXEL_MAX)


def resample_stripe(config, grid, planes, start, width, first, taps=4):
    """Output beats (data, user, last) of a stripe from planes[p][row][column]."""
    beats = []
    for y in range(len(planes[0])):
        for x in range(width):
            values = []
            for plane, (source_x, source_y, gain) in enumerate(source_positions(config, grid, start + x, y)):
                values.append(filter_pixel(planes[plane], width, source_x - 64 * start, source_y, gain, taps))
            beats.append((pack_pixel(*values), first and y == 0 and x == 0, x == width - 1))
    return beats


def frame_beats(config, image):
    """Input beats (data, user, last) of a frame from image[p][row][column]."""
    beats = []
    for index, (start, width) in enumerate(config.stripes()):
        for y in range(config.frame_height):
            for x in range(width):
                data = pack_pixel(*(image[plane][y][start + x] for plane in range(PLANES)))
                beats.append((data, index == 0 and y == 0 and x == 0, x == width - 1))
    return beats


# block

@dataclass
class Beat:
    data: int
    user: bool
    last: bool
    frame: int


class InputFrame:
    def __init__(self, config):
        self.config = config
        self.stripes = config.stripes()
        self.stripe = 0
        self.rows = []
        self.row = []
        self.number = None


class Ldc:
    """COLYTON-LDC at the stream level: APB accesses, accepted input beats and resets in order."""

    def __init__(self, taps=4):
        self.taps = taps
        self.grid = [[None] * GRID_WORDS for _ in range(PLANES)]
        self.output = []
        self.output_frames = 0
        self.grid_accesses = 0
        self.reset_core()

    # resets

    def reset_core(self):
        self.programmed = dict(PROGRAMMED_RESET)
        self.commit_pending = False
        self.committed = Config.from_registers(PROGRAMMED_RESET)
        self.input_entry = self.committed
        self.hold = False
        self.error = False
        self.staging = 0
        self.frame = None
        self.quiet = True

    def reset_apb(self):
        pass

    # register port

    def write(self, address, data):
        address &= 0x3FFC
        data &= 0xFFFFFFFF
        self.grid_accesses += is_grid_access(address, True)
        if address == CTRL:
            self.hold = bool(data & 1)
        elif address == STATUS:
            if data & STATUS_ERROR:
                self.error = False
        elif address == COMMIT:
            self.committed = Config.from_registers(self.programmed)
            self.commit_pending = True
        elif address in PROGRAMMED_MASK:
            self.programmed[address] = data & PROGRAMMED_MASK[address]
        elif GRID_BASE <= address < GRID_END:
            plane, index, upper = self._grid_location(address)
            if not upper:
                self.staging = data
                return
            if self.frame is not None:
                raise TimingDependent("grid write while a frame is being received")
            self.grid[plane][index] = ((data & 0xFFFF) << 32) | self.staging

    def read(self, address):
        address &= 0x3FFC
        self.grid_accesses += is_grid_access(address, False)
        if address == CTRL:
            return int(self.hold)
        if address == STATUS:
            return self.status()
        if address == ID:
            return ID_VALUE
        if address in self.programmed:
            return self.programmed[address]
        if GRID_BASE <= address < GRID_END:
            plane, index, upper = self._grid_location(address)
            word = self.grid[plane][index]
            if word is None:
                raise ValueError(f"grid point {index} of plane {plane} is read but was never written")
            return (word >> 32) & 0xFFFF if upper else word & 0xFFFFFFFF
        return 0

    def status(self):
        """STATUS once the output side has drained, which is when the model answers."""
        value = STATUS_IDLE if self.frame is None else 0
        if self.error:
            value |= STATUS_ERROR
        if self.commit_pending:
            value |= STATUS_COMMIT_PENDING
        return value

    @staticmethod
    def _grid_location(address):
        offset = address - GRID_BASE
        return offset // GRID_PLANE_STRIDE, (offset % GRID_PLANE_STRIDE) // 8, bool(address & 4)

    # pixel input

    def pixel(self, data, user=False, last=False):
        if self.frame is None and self.hold:
            raise TimingDependent("pixel offered while HOLD keeps the input stage waiting for TUSER")
        if user:
            if self.frame is not None:
                self._close_stripe()
                self.error = True
            self._start_frame()
        elif self.frame is None:
            if not self.quiet:
                self.error = True
            return

        frame = self.frame
        width = frame.stripes[frame.stripe][1]
        frame.row.append(unpack_pixel(data))
        column = len(frame.row) - 1
        if column < width - 1 and not last:
            return

        # early tlast pads the row with its last pixel
        if column < width - 1:
            frame.row.extend([frame.row[-1]] * (width - 1 - column))
        frame.rows.append(frame.row)
        frame.row = []
        if column < width - 1 or not last:
            self._close_stripe()
            self.frame = None
            self.error = True
            self.quiet = True
            return

        if len(frame.rows) == frame.config.frame_height:
            self._close_stripe()
            frame.stripe += 1
            if frame.stripe == len(frame.stripes):
                self.frame = None

    def _start_frame(self):
        if self.commit_pending:
            self.input_entry = self.committed
            self.commit_pending = False
        problems = self.input_entry.problems()
        if problems:
            raise ValueError("frame started with illegal geometry: " + ", ".join(problems))
        self.frame = InputFrame(self.input_entry)
        self.quiet = False

    def _close_stripe(self):
        frame = self.frame
        rows = frame.rows
        frame.rows = []
        frame.row = []
        if not rows:
            return
        if frame.number is None:
            frame.number = self.output_frames
            self.output_frames += 1
        start, width = frame.stripes[frame.stripe]
        planes = [[[pixel[plane] for pixel in row] for row in rows] for plane in range(PLANES)]
        beats = resample_stripe(frame.config, self.grid, planes, start, width, frame.stripe == 0, self.taps)
        self.output.extend(Beat(data, user, last, frame.number) for data, user, last in beats)


def run(events, taps=4):
    """Output beats for a list of events in order.

    Each event is ("write", address, data), ("pixel", data, user, last),
    ("reset_core",) or ("reset_apb",).
    """
    block = Ldc(taps)
    for kind, *arguments in events:
        if kind == "write":
            block.write(*arguments)
        elif kind == "pixel":
            block.pixel(*arguments)
        elif kind == "reset_core":
            block.reset_core()
        elif kind == "reset_apb":
            block.reset_apb()
        else:
            raise ValueError(f"unknown event {kind}")
    return block.output
