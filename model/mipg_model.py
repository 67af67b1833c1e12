#!/usr/bin/env python3
"""Bit-exact reference model of the Estragon-MIPG mipmap generator.

The model decodes the whole source surface into one pixel array, filters it
three times and encodes each output level block by block. The hardware works
tile by tile, but no quad and no block crosses a tile boundary, so the
results are the same. Sector order is not modelled, only the sets of sectors
read and written and the decode error flag.
"""

import argparse
import os
import sys
from decimal import Decimal, localcontext

TILE_SIZE = 64
BLOCK_SIZE = 8
BLOCKS_PER_TILE = 64
SECTORS_PER_BLOCK = 8
SECTOR_BYTES = 32
SECTOR_BITS = 256
HEADER_BITS = 48
MAX_WIDTH = 8
MAX_COMPRESSED_SUM = 27
RAW_CODE = 8
OUTPUT_LEVELS = 3
GROUP_SIZE = 8

REG_SIZE = 0x10
REG_LEVEL_BASE = 0x20
REG_LEVEL_STRIDE = 0x10

TAG_LEVEL_SHIFT = 16
TAG_METADATA = 1 << 18


# sRGB table and nearest code

def srgb_to_linear(x):
    if x <= Decimal("0.04045"):
        return x / Decimal("12.92")
    return ((x + Decimal("0.055")) / Decimal("1.055")) ** Decimal("2.4")


def build_srgb_table():
    table = []
    with localcontext() as context:
        context.prec = 50
        for code in range(256):
            linear = srgb_to_linear(Decimal(code) / Decimal(255))
            table.append(int((Decimal(4095) * linear + Decimal("0.5")).to_integral_value(rounding="ROUND_FLOOR")))
    return table


def build_nearest_table(table):
    nearest = []
    for value in range(4096):
        nearest.append(sum(1 for code in range(1, 256) if 2 * value > table[code - 1] + table[code]))
    return nearest


T = build_srgb_table()
NEAREST = build_nearest_table(T)


def rebuild_tables():
    """Recompute the nearest-code table after T has been changed in place."""
    NEAREST[:] = build_nearest_table(T)


def nearest_code(value):
    return NEAREST[value]


def reduce_colour(c0, c1, c2, c3):
    return NEAREST[(T[c0] + T[c1] + T[c2] + T[c3] + 2) >> 2]


def reduce_alpha(a0, a1, a2, a3):
    return (a0 + a1 + a2 + a3 + 2) >> 2


def reduce_image(image):
    """Filter a pixel array (rows of (r, g, b, a) tuples) to half size."""
    result = []
    for y in range(0, len(image), 2):
        top = image[y]
        bottom = image[y + 1]
        row = []
        for x in range(0, len(top), 2):
            p0 = top[x]
            p1 = top[x + 1]
            p2 = bottom[x]
            p3 = bottom[x + 1]
            row.append((reduce_colour(p0[0], p1[0], p2[0], p3[0]),
                        reduce_colour(p0[1], p1[1], p2[1], p3[1]),
                        reduce_colour(p0[2], p1[2], p2[2], p3[2]),
                        reduce_alpha(p0[3], p1[3], p2[3], p3[3])))
        result.append(row)
    return result


# Block coding

def sectors_needed(width_sum):
    return (HEADER_BITS + 64 * width_sum + SECTOR_BITS - 1) // SECTOR_BITS


def sectors_fetched(code):
    """Sectors that the request unit fetches for a block of this code."""
    if 1 <= code <= RAW_CODE:
        return code
    return 0


def block_widths(pixels):
    widths = []
    for channel in range(4):
        values = [pixel[channel] for pixel in pixels]
        widths.append((max(values) - min(values)).bit_length())
    return widths


def pack_pixel(pixel):
    return pixel[0] | pixel[1] << 8 | pixel[2] << 16 | pixel[3] << 24


def unpack_pixel(word):
    return (word & 0xFF, (word >> 8) & 0xFF, (word >> 16) & 0xFF, (word >> 24) & 0xFF)


def pack_compressed(pixels, widths, code):
    """Pack a block under the given code and widths, tail bits zero."""
    bases = [min(pixel[channel] for pixel in pixels) for channel in range(4)]
    bits = 0
    position = 0
    for channel in range(4):
        bits |= bases[channel] << position
        position += 8
    for channel in range(4):
        bits |= widths[channel] << position
        position += 4
    for pixel in pixels:
        for channel in range(4):
            width = widths[channel]
            if width:
                delta = (pixel[channel] - bases[channel]) & 0xFF
                bits |= (delta & ((1 << width) - 1)) << position
                position += width
    return bits.to_bytes(code * SECTOR_BYTES, "little")


def pack_raw(pixels):
    data = bytearray()
    for pixel in pixels:
        data += pack_pixel(pixel).to_bytes(4, "little")
    return bytes(data)


def encode_block(pixels):
    """Return (code, data) for 64 pixels in row order; data is code sectors."""
    widths = block_widths(pixels)
    if sum(widths) > MAX_COMPRESSED_SUM:
        return RAW_CODE, pack_raw(pixels)
    code = sectors_needed(sum(widths))
    return code, pack_compressed(pixels, widths, code)


ZERO_BLOCK = [(0, 0, 0, 0)] * (BLOCK_SIZE * BLOCK_SIZE)


def decode_block(code, data):
    """Return (pixels, fault) for a block and the sectors fetched for it."""
    if code == 0:
        return ZERO_BLOCK, False
    if code > RAW_CODE:
        return ZERO_BLOCK, True
    if code == RAW_CODE:
        pixels = []
        for index in range(BLOCK_SIZE * BLOCK_SIZE):
            pixels.append(unpack_pixel(int.from_bytes(data[4 * index:4 * index + 4], "little")))
        return pixels, False

    bits = int.from_bytes(data[:code * SECTOR_BYTES], "little")
    bases = [(bits >> (8 * channel)) & 0xFF for channel in range(4)]
    widths = [(bits >> (32 + 4 * channel)) & 0xF for channel in range(4)]
    width_sum = sum(widths)
    if max(widths) > MAX_WIDTH or width_sum > MAX_COMPRESSED_SUM or sectors_needed(width_sum) > code:
        return ZERO_BLOCK, True

    pixels = []
    position = HEADER_BITS
    for _ in range(BLOCK_SIZE * BLOCK_SIZE):
        pixel = []
        for channel in range(4):
            width = widths[channel]
            delta = (bits >> position) & ((1 << width) - 1)
            position += width
            pixel.append((bases[channel] + delta) & 0xFF)
        pixels.append(tuple(pixel))
    return pixels, False


# Surface layout and tile walk

def morton_xy(index):
    x = 0
    y = 0
    for bit in range(8):
        x |= ((index >> (2 * bit)) & 1) << bit
        y |= ((index >> (2 * bit + 1)) & 1) << bit
    return x, y


def walk_order(width, height):
    """Source tiles (x, y) in the order the request unit visits them."""
    order = []
    for group_y in range(0, height, GROUP_SIZE):
        for group_x in range(0, width, GROUP_SIZE):
            for index in range(GROUP_SIZE * GROUP_SIZE):
                dx, dy = morton_xy(index)
                x = group_x + dx
                y = group_y + dy
                if x < width and y < height:
                    order.append((x, y))
    return order


def level_size(size, level):
    return (size + (1 << level) - 1) >> level


def block_address(data_base, tile, block):
    return data_base + (BLOCKS_PER_TILE * tile + block) * SECTORS_PER_BLOCK


def block_codes(metadata):
    value = int.from_bytes(metadata, "little")
    return [(value >> (4 * block)) & 0xF for block in range(BLOCKS_PER_TILE)]


def metadata_sector(codes):
    value = 0
    for block, code in enumerate(codes):
        value |= code << (4 * block)
    return value.to_bytes(SECTOR_BYTES, "little")


def block_pixels(image, left, top):
    pixels = []
    for y in range(top, top + BLOCK_SIZE):
        pixels.extend(image[y][left:left + BLOCK_SIZE])
    return pixels


def place_block(image, left, top, pixels):
    for row in range(BLOCK_SIZE):
        image[top + row][left:left + BLOCK_SIZE] = pixels[row * BLOCK_SIZE:(row + 1) * BLOCK_SIZE]


# Job registers

class Job:
    """Surface size in tiles and sector base addresses of levels N to N+3."""

    def __init__(self, width, height, data_base, md_base):
        if not (1 <= width <= 256 and 1 <= height <= 256):
            raise ValueError("surface size out of range")
        self.width = width
        self.height = height
        self.data_base = list(data_base)
        self.md_base = list(md_base)

    @classmethod
    def from_writes(cls, writes):
        registers = {}
        for offset, value in writes:
            registers[offset] = value & 0xFFFFFFFF
        size = registers.get(REG_SIZE, 0)
        data_base = []
        md_base = []
        for level in range(OUTPUT_LEVELS + 1):
            offset = REG_LEVEL_BASE + REG_LEVEL_STRIDE * level
            data_base.append(sector_from_registers(registers.get(offset, 0), registers.get(offset + 4, 0)))
            md_base.append(sector_from_registers(registers.get(offset + 8, 0), registers.get(offset + 12, 0)))
        return cls((size & 0xFF) + 1, ((size >> 8) & 0xFF) + 1, data_base, md_base)

    def writes(self):
        result = [(REG_SIZE, (self.width - 1) | (self.height - 1) << 8)]
        for level in range(OUTPUT_LEVELS + 1):
            offset = REG_LEVEL_BASE + REG_LEVEL_STRIDE * level
            for index, base in enumerate((self.data_base[level], self.md_base[level])):
                low, high = registers_from_sector(base)
                result.append((offset + 8 * index, low))
                result.append((offset + 8 * index + 4, high))
        return result


def sector_from_registers(low, high):
    return ((high & 0xFF) << 32 | (low & 0xFFFFFFE0)) >> 5


def registers_from_sector(sector):
    byte_address = sector << 5
    return byte_address & 0xFFFFFFFF, (byte_address >> 32) & 0xFF


# Job

class Result:
    def __init__(self):
        self.reads = []
        self.writes = {}
        self.err_decode = 0
        self.faults = []
        self.source_codes = {}
        self.level_codes = {}
        self.images = []


def run_job(job, read_sector):
    """Run one job. read_sector(address) returns 32 bytes of source memory."""
    result = Result()
    width = job.width
    height = job.height
    order = walk_order(width, height)
    position = {tile: index for index, tile in enumerate(order)}

    # Decode the source
    source = [[(0, 0, 0, 0)] * (width * TILE_SIZE) for _ in range(height * TILE_SIZE)]
    for x, y in order:
        tile = y * width + x
        address = job.md_base[0] + tile
        result.reads.append(address)
        codes = block_codes(read_sector(address))
        result.source_codes[tile] = codes
        for block, code in enumerate(codes):
            first = block_address(job.data_base[0], tile, block)
            data = bytearray()
            for sector in range(sectors_fetched(code)):
                result.reads.append(first + sector)
                data += read_sector(first + sector)
            pixels, fault = decode_block(code, bytes(data))
            if fault:
                result.err_decode = 1
                result.faults.append((tile, block, code))
            place_block(source, x * TILE_SIZE + (block % 8) * BLOCK_SIZE,
                        y * TILE_SIZE + (block // 8) * BLOCK_SIZE, pixels)
    result.images.append(source)

    # Filter and encode each level
    image = source
    for level in range(1, OUTPUT_LEVELS + 1):
        image = reduce_image(image)
        result.images.append(image)
        level_width = level_size(width, level)
        level_height = level_size(height, level)
        pixel_width = len(image[0])
        pixel_height = len(image)
        level_tag = level << TAG_LEVEL_SHIFT
        for tile_y in range(level_height):
            for tile_x in range(level_width):
                tile = tile_y * level_width + tile_x
                codes = [0] * BLOCKS_PER_TILE
                last = -1
                for block in range(BLOCKS_PER_TILE):
                    left = tile_x * TILE_SIZE + (block % 8) * BLOCK_SIZE
                    top = tile_y * TILE_SIZE + (block // 8) * BLOCK_SIZE
                    if left >= pixel_width or top >= pixel_height:
                        continue
                    owner = position[((left << level) // TILE_SIZE, (top << level) // TILE_SIZE)]
                    last = max(last, owner)
                    code, data = encode_block(block_pixels(image, left, top))
                    codes[block] = code
                    first = block_address(job.data_base[level], tile, block)
                    for sector in range(code):
                        add_write(result, first + sector,
                                  data[sector * SECTOR_BYTES:(sector + 1) * SECTOR_BYTES], owner | level_tag)

                first_x = tile_x << level
                first_y = tile_y << level
                span = (1 << level) - 1
                expected_last = position[(first_x + min(span, width - 1 - first_x),
                                          first_y + min(span, height - 1 - first_y))]
                if last != expected_last:
                    raise AssertionError("last source tile of level %d tile %d" % (level, tile))
                result.level_codes[(level, tile)] = codes
                add_write(result, job.md_base[level] + tile, metadata_sector(codes),
                          last | level_tag | TAG_METADATA)
    return result


def add_write(result, address, data, tag):
    if address in result.writes:
        raise ValueError("sector 0x%09x written twice, surfaces overlap" % address)
    result.writes[address] = (data, tag)


def level_statistics(result, job):
    """Average sectors per covered block at the source and each output level."""
    averages = []
    codes = [code for tile_codes in result.source_codes.values() for code in tile_codes]
    averages.append(sum(sectors_fetched(code) for code in codes) / len(codes))
    for level in range(1, OUTPUT_LEVELS + 1):
        image = result.images[level]
        total = 0
        count = 0
        for (code_level, tile), tile_codes in result.level_codes.items():
            if code_level != level:
                continue
            tile_x = tile % level_size(job.width, level)
            tile_y = tile // level_size(job.width, level)
            for block, code in enumerate(tile_codes):
                if tile_x * TILE_SIZE + (block % 8) * BLOCK_SIZE < len(image[0]) and \
                        tile_y * TILE_SIZE + (block // 8) * BLOCK_SIZE < len(image):
                    total += code
                    count += 1
        averages.append(total / count)
    return averages


# Case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def sector_hex(data):
    return "%064x" % int.from_bytes(data, "little")


def sector_bytes(value):
    return value.to_bytes(SECTOR_BYTES, "little")


def read_case(folder):
    words = read_hex(os.path.join(folder, "job.hex"))
    count = words[0]
    writes = [(words[1 + 2 * index], words[2 + 2 * index]) for index in range(count)]
    addresses = read_hex(os.path.join(folder, "src_addr.hex"))
    data = read_hex(os.path.join(folder, "src_data.hex"))
    memory = {address: sector_bytes(value) for address, value in zip(addresses, data)}
    return Job.from_writes(writes), memory, len(addresses)


def check_case(folder):
    """Rerun a case from its job and source files and compare the expected files."""
    errors = []
    job, memory, source_count = read_case(folder)
    reads = []

    def read_sector(address):
        reads.append(address)
        if address not in memory:
            raise KeyError("sector 0x%09x is read but not in the source" % address)
        return memory[address]

    result = run_job(job, read_sector)
    if len(set(reads)) != len(reads):
        errors.append("a source sector is read twice")
    if set(reads) != set(memory) or source_count != len(memory):
        errors.append("source sectors and sectors read differ")

    addresses = read_hex(os.path.join(folder, "exp_addr.hex"))
    data = read_hex(os.path.join(folder, "exp_data.hex"))
    tags = read_hex(os.path.join(folder, "exp_tag.hex"))
    expected = {}
    for address, value, tag in zip(addresses, data, tags):
        expected[address] = (sector_bytes(value), tag)
    if len(expected) != len(addresses) or expected != result.writes:
        errors.append("expected sectors differ from the model")

    info = read_hex(os.path.join(folder, "info.hex"))
    level1 = sum(1 for _, tag in result.writes.values()
                 if not tag & TAG_METADATA and tag >> TAG_LEVEL_SHIFT == 1)
    wanted = [len(memory), len(result.writes), job.width * job.height, result.err_decode,
              job.width, job.height, level1]
    if info[:7] != wanted:
        errors.append("info.hex is %s, model gives %s" % (info[:7], wanted))
    return job, result, errors


def main():
    parser = argparse.ArgumentParser(description="Rerun test cases through the reference model.")
    parser.add_argument("cases", nargs="*", help="case folders holding job.hex and the source files")
    parser.add_argument("--table", action="store_true", help="print the sRGB table first")
    arguments = parser.parse_args()

    if arguments.table:
        for start in range(0, 256, 16):
            print(" ".join("%4d" % value for value in T[start:start + 16]))

    failed = 0
    for folder in arguments.cases:
        job, result, errors = check_case(folder)
        averages = level_statistics(result, job)
        print("%-14s %3dx%-3d err_decode %d  sectors/block %s  %s" % (
            os.path.basename(folder.rstrip("/")), job.width, job.height, result.err_decode,
            " ".join("%.2f" % value for value in averages), "FAIL" if errors else "ok"))
        for error in errors:
            print("  " + error)
        failed += bool(errors)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
