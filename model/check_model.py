#!/usr/bin/env python3
"""Self-check of the reference model against typed-in values and a slow second implementation."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mipg_model as model

failures = []


def check(name, condition, detail=""):
    print("%s %s%s" % ("PASS" if condition else "FAIL", name, (": " + detail) if detail and not condition else ""))
    if not condition:
        failures.append(name)


# Slow implementation

def slow_table():
    table = []
    for code in range(256):
        x = code / 255
        linear = x / 12.92 if x <= 0.04045 else ((x + 0.055) / 1.055) ** 2.4
        table.append(math.floor(4095 * linear + 0.5))
    return table


SLOW_T = slow_table()


def slow_nearest(value):
    best = 0
    for code in range(256):
        if abs(value - SLOW_T[code]) < abs(value - SLOW_T[best]):
            best = code
    return best


def to_bits(data):
    return [(data[index // 8] >> (index % 8)) & 1 for index in range(8 * len(data))]


def from_bits(bits):
    data = bytearray((len(bits) + 7) // 8)
    for index, bit in enumerate(bits):
        data[index // 8] |= bit << (index % 8)
    return bytes(data)


def bits_value(bits, start, count):
    return sum(bits[start + index] << index for index in range(count))


def append_value(bits, value, count):
    for index in range(count):
        bits.append((value >> index) & 1)


def slow_encode(pixels):
    widths = []
    bases = []
    for channel in range(4):
        values = [pixel[channel] for pixel in pixels]
        bases.append(min(values))
        spread = max(values) - min(values)
        width = 0
        while (1 << width) <= spread:
            width += 1
        widths.append(width)
    width_sum = sum(widths)
    if width_sum > 27:
        bits = []
        for pixel in pixels:
            for channel in range(4):
                append_value(bits, pixel[channel], 8)
        return 8, from_bits(bits)
    bits = []
    for channel in range(4):
        append_value(bits, bases[channel], 8)
    for channel in range(4):
        append_value(bits, widths[channel], 4)
    for pixel in pixels:
        for channel in range(4):
            append_value(bits, pixel[channel] - bases[channel], widths[channel])
    code = -(-len(bits) // 256)
    bits += [0] * (256 * code - len(bits))
    return code, from_bits(bits)


def slow_decode(code, data):
    zero = [(0, 0, 0, 0)] * 64
    if code == 0:
        return zero, False
    if code >= 9:
        return zero, True
    bits = to_bits(data)
    if code == 8:
        return [tuple(bits_value(bits, 32 * index + 8 * channel, 8) for channel in range(4))
                for index in range(64)], False
    bases = [bits_value(bits, 8 * channel, 8) for channel in range(4)]
    widths = [bits_value(bits, 32 + 4 * channel, 4) for channel in range(4)]
    need = -(-(48 + 64 * sum(widths)) // 256)
    if any(width > 8 for width in widths) or sum(widths) > 27 or need > code:
        return zero, True
    pixels = []
    position = 48
    for _ in range(64):
        pixel = []
        for channel in range(4):
            pixel.append((bases[channel] + bits_value(bits, position, widths[channel])) % 256)
            position += widths[channel]
        pixels.append(tuple(pixel))
    return pixels, False


def slow_walk(width, height):
    def key(tile):
        x, y = tile
        morton = 0
        for bit in range(3):
            morton |= ((x >> bit) & 1) << (2 * bit) | ((y >> bit) & 1) << (2 * bit + 1)
        return (y // 8, x // 8, morton)
    return sorted(((x, y) for y in range(height) for x in range(width)), key=key)


def slow_filter(pixels, width, height):
    result = {}
    for y in range(height // 2):
        for x in range(width // 2):
            quad = [pixels[(2 * x + dx, 2 * y + dy)] for dy in (0, 1) for dx in (0, 1)]
            value = []
            for channel in range(3):
                total = sum(SLOW_T[pixel[channel]] for pixel in quad)
                value.append(slow_nearest((total + 2) // 4))
            value.append((sum(pixel[3] for pixel in quad) + 2) // 4)
            result[(x, y)] = tuple(value)
    return result


def slow_job(job, memory):
    """Every output sector and the error flag, computed one pixel at a time."""
    order = slow_walk(job.width, job.height)
    error = 0
    pixels = {}
    for x, y in order:
        tile = y * job.width + x
        codes = to_bits(memory[job.md_base[0] + tile])
        for block in range(64):
            code = bits_value(codes, 4 * block, 4)
            count = code if 1 <= code <= 8 else 0
            first = job.data_base[0] + 512 * tile + 8 * block
            data = b"".join(memory[first + sector] for sector in range(count))
            block_pixels, fault = slow_decode(code, data)
            error |= fault
            for index, pixel in enumerate(block_pixels):
                pixels[(64 * x + 8 * (block % 8) + index % 8, 64 * y + 8 * (block // 8) + index // 8)] = pixel

    writes = {}
    width = 64 * job.width
    height = 64 * job.height
    for level in (1, 2, 3):
        pixels = slow_filter(pixels, width, height)
        width //= 2
        height //= 2
        tiles_x = -(-job.width // 2 ** level)
        tiles_y = -(-job.height // 2 ** level)
        for tile_y in range(tiles_y):
            for tile_x in range(tiles_x):
                tile = tile_y * tiles_x + tile_x
                codes = [0] * 64
                owners = []
                for block in range(64):
                    left = 64 * tile_x + 8 * (block % 8)
                    top = 64 * tile_y + 8 * (block // 8)
                    if (left, top) not in pixels:
                        continue
                    source_tile = (left * 2 ** level // 64, top * 2 ** level // 64)
                    owner = order.index(source_tile)
                    owners.append(owner)
                    block_pixels = [pixels[(left + index % 8, top + index // 8)] for index in range(64)]
                    code, data = slow_encode(block_pixels)
                    codes[block] = code
                    for sector in range(code):
                        address = job.data_base[level] + 512 * tile + 8 * block + sector
                        writes[address] = (data[32 * sector:32 * sector + 32], owner | level << 16)
                bits = []
                for code in codes:
                    append_value(bits, code, 4)
                writes[job.md_base[level] + tile] = (from_bits(bits), max(owners) | level << 16 | 1 << 18)
    return writes, error


# Checks

def check_table():
    typed = {0: 0, 1: 1, 10: 12, 11: 14, 64: 210, 128: 884, 192: 2159, 255: 4095}
    wrong = [code for code, value in typed.items() if model.T[code] != value]
    check("table values typed in", not wrong, "codes %s" % wrong)

    wrong = [code for code in range(256) if model.T[code] != SLOW_T[code]]
    check("table against floating point", not wrong, "codes %s" % wrong)

    margin = min(abs((4095 * (((c / 255 + 0.055) / 1.055) ** 2.4 if c / 255 > 0.04045 else c / 255 / 12.92)) % 1 - 0.5)
                 for c in range(256))
    check("no table entry near a rounding half", margin > 1e-6, "margin %g" % margin)


def check_ties():
    ties = [code for code in range(1, 256) if (model.T[code - 1] + model.T[code]) % 2 == 0]
    wrong = []
    for code in ties:
        middle = (model.T[code - 1] + model.T[code]) // 2
        if model.nearest_code(middle) != code - 1 or model.nearest_code(middle + 1) != code:
            wrong.append(code)
        if model.reduce_colour(code - 1, code, code, code - 1) != code - 1:
            wrong.append(code)
    check("ties go to the lower code (%d ties)" % len(ties), ties and not wrong, "codes %s" % wrong)

    wrong = [value for value in range(4096) if model.nearest_code(value) != slow_nearest(value)]
    check("nearest code against a full search", not wrong, "values %s" % wrong[:8])

    check("alpha rounding", model.reduce_alpha(0, 0, 1, 1) == 1 and model.reduce_alpha(0, 0, 0, 1) == 0
          and model.reduce_alpha(255, 255, 255, 254) == 255)


def random_block(rng, widths):
    channels = []
    for width in widths:
        top = (1 << width) - 1
        base = rng.randrange(256 - top)
        values = [base + rng.randrange(top + 1) for _ in range(64)]
        values[rng.randrange(64)] = base
        values[rng.randrange(64)] = base + top
        channels.append(values)
    return [tuple(channels[channel][index] for channel in range(4)) for index in range(64)]


def check_round_trips(rng):
    cases = []
    for width_sum in [0, 27, 28] + [rng.randrange(33) for _ in range(200)]:
        while True:
            widths = [rng.randrange(9) for _ in range(3)]
            if 0 <= width_sum - sum(widths) <= 8:
                cases.append(widths + [width_sum - sum(widths)])
                break
    blocks = [random_block(rng, widths) for widths in cases]
    blocks += [[tuple(rng.randrange(256) for _ in range(4)) for _ in range(64)] for _ in range(20)]

    wrong = []
    for index, pixels in enumerate(blocks):
        code, data = model.encode_block(pixels)
        slow_code, slow_data = slow_encode(pixels)
        decoded, fault = model.decode_block(code, data)
        if code != slow_code or data != slow_data or decoded != pixels or fault:
            wrong.append(index)
    check("round trips over %d blocks" % len(blocks), not wrong, "blocks %s" % wrong[:8])

    code_27 = model.encode_block(random_block(rng, [7, 7, 7, 6]))[0]
    code_28 = model.encode_block(random_block(rng, [7, 7, 7, 7]))[0]
    code_0 = model.encode_block([(9, 8, 7, 6)] * 64)
    check("S = 27 is code 7, S = 28 is raw", code_27 == 7 and code_28 == 8)
    check("S = 0 is one sector", code_0[0] == 1 and len(code_0[1]) == 32
          and model.decode_block(*code_0) == ([(9, 8, 7, 6)] * 64, False))


def check_decoder(rng):
    pixels = random_block(rng, [5, 5, 5, 5])
    code, data = model.encode_block(pixels)
    bits = int.from_bytes(data, "little")
    short = (bits & ((1 << 256 * (code - 1)) - 1)).to_bytes(32 * (code - 1), "little")
    wide = (bits | 9 << 32).to_bytes(len(data), "little")
    padded = data + bytes(range(32))
    outcomes = [
        ("code 0", model.decode_block(0, b"") == (model.ZERO_BLOCK, False)),
        ("codes 9 to 15", all(model.decode_block(code, b"") == (model.ZERO_BLOCK, True) for code in range(9, 16))),
        ("short code", model.decode_block(code - 1, short) == (model.ZERO_BLOCK, True)),
        ("width above 8", model.decode_block(code, wide)[1]),
        ("padded code", model.decode_block(code + 1, padded) == (pixels, False)),
    ]
    for name, good in outcomes:
        check("decoder, " + name, good)


def check_walk():
    wrong = [(width, height) for width, height in [(1, 1), (1, 5), (5, 1), (9, 3), (17, 10), (256, 256)]
             if model.walk_order(width, height) != slow_walk(width, height)]
    check("tile walk", not wrong, "sizes %s" % wrong)

    job = model.Job(200, 37, [0x123456789, 1, 2, 0x7FFFFFFFF], [5, 6, 7, 8])
    again = model.Job.from_writes(job.writes())
    check("register round trip", (again.width, again.height, again.data_base, again.md_base)
          == (200, 37, job.data_base, job.md_base))


def small_surface(rng):
    """A 3 x 2 source with smooth and noisy blocks, raw blocks, code 0 and two faults."""
    width, height = 3, 2
    job = model.Job(width, height, [0x100000, 0x200000, 0x300000, 0x400000],
                    [0x80000, 0x90000, 0xA0000, 0xB0000])
    memory = {}
    for tile in range(width * height):
        codes = []
        for block in range(64):
            choice = rng.randrange(10)
            if choice == 0:
                code, data = 0, b""
            elif choice == 1:
                code, data = slow_encode([tuple(rng.randrange(256) for _ in range(4)) for _ in range(64)])
            else:
                base = [rng.randrange(40, 200) for _ in range(4)]
                amplitude = rng.randrange(1, 40)
                code, data = slow_encode([tuple(min(255, base[channel] + rng.randrange(amplitude) + index // 8)
                                                for channel in range(4)) for index in range(64)])
            if (tile, block) == (2, 17):
                code, data = 12, b""
            if (tile, block) == (4, 40) and code > 1:
                code, data = code - 1, data[:32 * (code - 1)]
            codes.append(code)
            first = job.data_base[0] + 512 * tile + 8 * block
            for sector in range(code if code <= 8 else 0):
                memory[first + sector] = data[32 * sector:32 * sector + 32]
        bits = []
        for code in codes:
            append_value(bits, code, 4)
        memory[job.md_base[0] + tile] = from_bits(bits)
    return job, memory


def check_surface(rng):
    job, memory = small_surface(rng)
    reads = []

    def read_sector(address):
        reads.append(address)
        return memory[address]

    result = model.run_job(job, read_sector)
    writes, error = slow_job(job, memory)
    check("every source sector read once", sorted(reads) == sorted(memory))
    check("decode error flag", result.err_decode == error == 1)
    check("output sector addresses", set(result.writes) == set(writes),
          "%d against %d sectors" % (len(result.writes), len(writes)))
    data_wrong = [address for address in writes if address in result.writes
                  and result.writes[address][0] != writes[address][0]]
    check("output sector data", not data_wrong, "%d sectors differ" % len(data_wrong))
    tag_wrong = [address for address in writes if address in result.writes
                 and result.writes[address][1] != writes[address][1]]
    check("output sector tags", not tag_wrong, "%d sectors differ" % len(tag_wrong))


def inject(fault):
    if fault == "table":
        model.T[100] += 1
        model.rebuild_tables()
    elif fault == "bit":
        encode = model.encode_block

        def flipped(pixels):
            code, data = encode(pixels)
            return code, bytes([data[0] ^ 0x10]) + data[1:]
        model.encode_block = flipped


def main():
    parser = argparse.ArgumentParser(description="Check the reference model.")
    parser.add_argument("--inject-fault", choices=["table", "bit"],
                        help="corrupt one table entry or one packed bit first; the check must then fail")
    arguments = parser.parse_args()
    if arguments.inject_fault:
        inject(arguments.inject_fault)

    rng = random.Random(7)
    check_table()
    check_ties()
    check_round_trips(rng)
    check_decoder(rng)
    check_walk()
    check_surface(rng)

    if failures:
        print("%d checks failed" % len(failures))
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
