#!/usr/bin/env python3
import random
import sys
import traceback
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ldc_model as ldc

CONFIG = ldc.Config.make(64, 20, 24, 8, 8, 4)
WRONG_SHIFT = "--wrong-shift" in sys.argv


def random_image(rng, config):
    return [[[rng.randrange(1024) for _ in range(config.frame_width)]
             for _ in range(config.frame_height)] for _ in range(ldc.PLANES)]


def flat_image(config, value):
    return [[[value] * config.frame_width for _ in range(config.frame_height)] for _ in range(ldc.PLANES)]


def load_map(block, config, dx=0, dy=0, gain=ldc.UNITY_GAIN):
    for plane in range(ldc.PLANES):
        for i, j in config.grid_points():
            index = ldc.GRID_COLUMNS * j + i
            block.write(ldc.grid_address(plane, index), ((dy & 0xFFFF) << 16) | (dx & 0xFFFF))
            block.write(ldc.grid_address(plane, index, upper=True), gain)


def program(block, config):
    for address, value in config.registers().items():
        block.write(address, value)
    block.write(ldc.COMMIT, 1)


def run_frame(config, image, taps=4, dx=0, dy=0, gain=ldc.UNITY_GAIN):
    block = ldc.Ldc(taps)
    program(block, config)
    load_map(block, config, dx, dy, gain)
    beats = ldc.frame_beats(config, image)
    for beat in beats:
        block.pixel(*beat)
    return block, beats


def output_image(config, beats):
    """Rebuild per-stripe planes from output beats: stripes[s][p][row][column]."""
    stripes = []
    position = 0
    for _, width in config.stripes():
        planes = [[], [], []]
        for _ in range(config.frame_height):
            row = [ldc.unpack_pixel(beat.data) for beat in beats[position:position + width]]
            position += width
            for plane in range(ldc.PLANES):
                planes[plane].append([pixel[plane] for pixel in row])
        stripes.append(planes)
    return stripes


# arithmetic

def check_catmull_rom_weights():
    for f in range(64):
        weights = ldc.catmull_rom_weights(f)
        assert sum(weights) == 1024, (f, weights)
        t = Fraction(f, 64)
        exact = [(-t ** 3 + 2 * t ** 2 - t) / 2, (3 * t ** 3 - 5 * t ** 2 + 2) / 2,
                 (-3 * t ** 3 + 4 * t ** 2 + t) / 2, (t ** 3 - t ** 2) / 2]
        # the three rounded weights are within half a step, the remainder within one and a half
        limits = (Fraction(1, 2), Fraction(3, 2), Fraction(1, 2), Fraction(1, 2))
        for weight, value, limit in zip(weights, exact, limits):
            assert abs(weight - 1024 * value) <= limit, (f, weights)
    assert ldc.catmull_rom_weights(0) == (0, 1024, 0, 0)


def check_lagrange_and_bilinear_weights():
    for g in range(-32, 32):
        weights = ldc.lagrange_weights(g)
        assert sum(weights) == 1024, (g, weights)
        t = Fraction(g, 64)
        exact = [t * (t - 1) / 2, 1 - t * t, t * (t + 1) / 2]
        for weight, value, limit in zip(weights, exact, (Fraction(1, 2), 1, Fraction(1, 2))):
            assert abs(weight - 1024 * value) <= limit, (g, weights)
    for f in range(64):
        assert sum(ldc.bilinear_weights(f)) == 1024


def check_radial_example():
    config = ldc.Config.make(1920, 1200, 384, 8, 120, 100, k1=(10000, 0, -10000))
    dx, dy = -config.center_x, -config.center_y
    assert (dx * dx + dy * dy) >> 4 == 80100
    terms = ldc.radial_terms(config, 0, 0)
    assert terms[0][0] == -180 and terms[1] == (0, 0) and terms[2][0] == 179, terms
    saturated = ldc.Config.make(2047, 2047, 384, 8, 128, 128, center=(2047, 2047), k1=(1000, 0, 0))
    assert ldc.radial_terms(saturated, 0, 0)[0][0] == ((-2047 * ((1000 * ldc.RHO_MAX) >> 14)) >> 18)


def check_grid_interpolation():
    assert ldc.interpolate(-100, 300, 50, 700, 0, 0) == -100
    assert ldc.interpolate(-100, 300, 50, 700, 256, 0) == 300
    assert ldc.interpolate(-100, 300, 50, 700, 0, 256) == 50
    assert ldc.interpolate(-100, 300, 50, 700, 256, 256) == 700
    assert ldc.interpolate(0, 256, 0, 256, 128, 77) == 128
    assert ldc.grid_cell(1000, 6, 65536 // 6, 15) == (15, 256)


# stream

def check_identity():
    rng = random.Random(1)
    image = random_image(rng, CONFIG)
    for taps in (4, 3, 2):
        block, beats = run_frame(CONFIG, image, taps)
        assert [(beat.data, beat.user, beat.last) for beat in block.output] == beats, taps


def check_flat_stays_flat():
    rng = random.Random(2)
    config = ldc.Config.make(64, 20, 24, 8, 8, 4, k1=(9000, -7000, 3000), k2=(-4000, 2000, 8000))
    block = ldc.Ldc()
    program(block, config)
    for plane in range(ldc.PLANES):
        for i, j in config.grid_points():
            index = ldc.GRID_COLUMNS * j + i
            block.write(ldc.grid_address(plane, index), (rng.randrange(-900, 900) & 0xFFFF) << 16
                        | (rng.randrange(-900, 900) & 0xFFFF))
            block.write(ldc.grid_address(plane, index, upper=True), ldc.UNITY_GAIN)
    for beat in ldc.frame_beats(config, flat_image(config, 700)):
        block.pixel(*beat)
    assert len(block.output) == config.frame_pixels()
    assert all(beat.data == ldc.pack_pixel(700, 700, 700) for beat in block.output)


def check_shift():
    rng = random.Random(3)
    image = random_image(rng, CONFIG)
    for taps in (4, 3, 2):
        shift = -1 if WRONG_SHIFT else 1
        block, _ = run_frame(CONFIG, image, taps, dx=256 * shift)
        stripes = output_image(CONFIG, block.output)
        for (start, width), planes in zip(CONFIG.stripes(), stripes):
            for plane in range(ldc.PLANES):
                for y in range(CONFIG.frame_height):
                    expected = [image[plane][y][start + min(x + 1, width - 1)] for x in range(width)]
                    assert planes[plane][y] == expected, (taps, start, plane, y)
        block, _ = run_frame(CONFIG, image, taps, dy=256)
        stripes = output_image(CONFIG, block.output)
        for (start, width), planes in zip(CONFIG.stripes(), stripes):
            for y in range(CONFIG.frame_height):
                source = min(y + 1, CONFIG.frame_height - 1)
                assert planes[0][y] == image[0][source][start:start + width], (taps, start, y)


def check_gain():
    block, _ = run_frame(CONFIG, flat_image(CONFIG, 600), gain=2048)
    assert all(beat.data == ldc.pack_pixel(300, 300, 300) for beat in block.output)
    block, _ = run_frame(CONFIG, flat_image(CONFIG, 600), gain=8192)
    assert all(beat.data == ldc.pack_pixel(1023, 1023, 1023) for beat in block.output)


# malformed input

def fresh_block():
    block = ldc.Ldc()
    program(block, CONFIG)
    load_map(block, CONFIG)
    return block


def image_beats(seed):
    return ldc.frame_beats(CONFIG, random_image(random.Random(seed), CONFIG))


def check_early_tuser():
    block = fresh_block()
    first = image_beats(4)
    second = image_beats(5)
    stripe_pixels = CONFIG.frame_height * 24
    cut = stripe_pixels + 5 * 24 + 7
    for beat in first[:cut] + second:
        block.pixel(*beat)
    frames = [[beat for beat in block.output if beat.frame == number] for number in (0, 1)]
    assert len(frames[0]) == stripe_pixels + 5 * 24
    assert [(beat.data, beat.user, beat.last) for beat in frames[0][:stripe_pixels]] == first[:stripe_pixels]
    assert [(beat.data, beat.user, beat.last) for beat in frames[1]] == second
    assert block.error and block.status() == ldc.STATUS_IDLE | ldc.STATUS_ERROR


def check_early_tlast():
    block = fresh_block()
    beats = image_beats(6)
    data, user, _ = beats[3 * 24 + 10]
    edited = beats[:3 * 24 + 10] + [(data, user, True)] + beats[3 * 24 + 11:]
    for beat in edited:
        block.pixel(*beat)
    assert len(block.output) == 4 * 24
    assert [beat.data for beat in block.output[3 * 24 + 10:]] == [data] * 14
    assert block.output[-1].last and block.error


def check_missing_tlast():
    block = fresh_block()
    beats = image_beats(7)
    data, user, _ = beats[6 * 24 + 23]
    edited = beats[:6 * 24 + 23] + [(data, user, False)] + beats[6 * 24 + 24:]
    for beat in edited:
        block.pixel(*beat)
    assert len(block.output) == 7 * 24 and block.output[-1].last and block.error
    for beat in image_beats(8):
        block.pixel(*beat)
    assert len(block.output) == 7 * 24 + CONFIG.frame_pixels() and block.output[-1].frame == 1


def check_stray_and_reset():
    block = ldc.Ldc()
    block.pixel(0x123, False, False)
    assert not block.error
    program(block, CONFIG)
    load_map(block, CONFIG)
    for beat in image_beats(9):
        block.pixel(*beat)
    assert not block.error
    block.pixel(0x123, False, True)
    assert block.error
    block.write(ldc.STATUS, ldc.STATUS_ERROR)
    assert block.read(ldc.STATUS) == ldc.STATUS_IDLE


def check_no_complete_row():
    block = fresh_block()
    beats = image_beats(10)
    for beat in beats[:7] + beats:
        block.pixel(*beat)
    assert len(block.output) == CONFIG.frame_pixels() and block.output_frames == 1
    assert block.output[0].frame == 0 and block.output[0].user


# registers

def check_registers():
    block = ldc.Ldc()
    assert block.read(ldc.ID) == ldc.ID_VALUE
    assert block.read(ldc.STATUS) == ldc.STATUS_IDLE
    for address, value in ldc.PROGRAMMED_RESET.items():
        assert block.read(address) == value
    block.write(ldc.FRAME_SIZE, 0xFFFFFFFF)
    assert block.read(ldc.FRAME_SIZE) == 0x07FF07FF
    assert block.read(0x030) == 0 and block.read(0x3800) == 0 and block.read(ldc.COMMIT) == 0
    block.write(ldc.grid_address(2, 255), 0x89ABCDEF)
    block.write(ldc.grid_address(2, 255, upper=True), 0xFFFF1234)
    assert block.read(ldc.grid_address(2, 255)) == 0x89ABCDEF
    assert block.read(ldc.grid_address(2, 255, upper=True)) == 0x1234
    block.write(ldc.CTRL, 3)
    assert block.read(ldc.CTRL) == 1


def check_commit_queue():
    other = ldc.Config.make(44, 16, 24, 4, 8, 4)
    block = fresh_block()
    beats = image_beats(11)
    for beat in beats[:100]:
        block.pixel(*beat)
    for address, value in other.registers().items():
        block.write(address, value)
    block.write(ldc.COMMIT, 0)
    assert block.read(ldc.STATUS) & ldc.STATUS_COMMIT_PENDING
    for beat in beats[100:]:
        block.pixel(*beat)
    assert len(block.output) == CONFIG.frame_pixels()
    load_map(block, other)
    for beat in ldc.frame_beats(other, random_image(random.Random(12), other)):
        block.pixel(*beat)
    assert len(block.output) == CONFIG.frame_pixels() + other.frame_pixels()
    assert block.read(ldc.STATUS) == ldc.STATUS_IDLE
    block.reset_core()
    assert block.read(ldc.FRAME_SIZE) == ldc.PROGRAMMED_RESET[ldc.FRAME_SIZE]
    assert block.read(ldc.grid_address(0, 0, upper=True)) == ldc.UNITY_GAIN


def check_grid_access_cost():
    lower = ldc.grid_address(1, 40)
    upper = ldc.grid_address(1, 40, upper=True)
    accesses = [(lower, True), (upper, True), (ldc.grid_address(2, 7), False),
                (ldc.grid_address(2, 7, upper=True), False), (ldc.STATUS, False), (ldc.CENTER, True)]
    assert ldc.grid_port_cycles(accesses[:1]) == [0, 0, 0]
    assert ldc.grid_port_cycles(accesses) == [0, 1, 2]
    assert ldc.grid_access_delay(0) == 0
    assert ldc.grid_access_delay(3) == 3

    # the block counts the same accesses
    block = ldc.Ldc()
    block.write(lower, 0x12345678)
    block.write(upper, 0x4000)
    block.write(ldc.grid_address(2, 7), 0)
    block.write(ldc.grid_address(2, 7, upper=True), 0)
    before = block.grid_accesses
    for address, write in accesses:
        if write:
            block.write(address, 0x4000)
        else:
            block.read(address)
    assert block.grid_accesses - before == sum(ldc.grid_port_cycles(accesses))


CHECKS = [
    check_catmull_rom_weights,
    check_lagrange_and_bilinear_weights,
    check_radial_example,
    check_grid_interpolation,
    check_identity,
    check_flat_stays_flat,
    check_shift,
    check_gain,
    check_early_tuser,
    check_early_tlast,
    check_missing_tlast,
    check_stray_and_reset,
    check_no_complete_row,
    check_registers,
    check_commit_queue,
    check_grid_access_cost,
]


def main():
    passed = failed = 0
    for check in CHECKS:
        try:
            check()
        except Exception:
            failed += 1
            print(f"FAIL {check.__name__}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"ok   {check.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
