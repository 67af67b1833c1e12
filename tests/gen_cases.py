#!/usr/bin/env python3
"""Write the testbench's cases into tests/cases/ from the reference model."""

import argparse
import os
import random
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import mipg_model as model

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
TILE = model.TILE_SIZE
GRADIENT = 15
LARGEST_PERIOD = 64
SECTOR_BYTES = model.SECTOR_BYTES


# Addresses

def default_bases(high=0):
    """Sector bases; high is added to byte address bits 39..32 of every base."""
    offset = high << 27
    data_base = [offset + 0x100000 * (level + 1) for level in range(4)]
    md_base = [offset + 0x080000 + 0x10000 * level for level in range(4)]
    return data_base, md_base


def check_disjoint(job):
    spans = []
    for level in range(4):
        width = model.level_size(job.width, level)
        height = model.level_size(job.height, level)
        tiles = width * height
        spans.append((job.data_base[level], job.data_base[level] + tiles * 512))
        spans.append((job.md_base[level], job.md_base[level] + tiles))
    spans.sort()
    for (_, end), (start, _) in zip(spans, spans[1:]):
        if start < end:
            raise ValueError("surfaces overlap")


# Natural content

def noise_field(rng, width, height, period, amplitude):
    columns = width // period + 2
    rows = height // period + 2
    lattice = [[rng.uniform(-amplitude, amplitude) for _ in range(columns)] for _ in range(rows)]
    field = []
    for y in range(height):
        row_y = y // period
        fraction_y = (y % period) / period
        upper = lattice[row_y]
        lower = lattice[row_y + 1]
        row = []
        for x in range(width):
            column = x // period
            fraction_x = (x % period) / period
            top = upper[column] + (upper[column + 1] - upper[column]) * fraction_x
            bottom = lower[column] + (lower[column + 1] - lower[column]) * fraction_x
            row.append(top + (bottom - top) * fraction_y)
        field.append(row)
    return field


def region_detail(rng, width, height, spread):
    """Detail gain per 16x16 region. Both banks of a tile get the same eight gains."""
    gains = [1 + spread * (index - 3.5) / 3.5 for index in range(8)]
    detail = {}
    for tile_y in range(height):
        for tile_x in range(width):
            for bank in (0, 1):
                shuffled = list(gains)
                rng.shuffle(shuffled)
                regions = [(rx, ry) for ry in range(4) for rx in range(4) if (rx + ry) % 2 == bank]
                for (rx, ry), gain in zip(regions, shuffled):
                    detail[(4 * tile_x + rx, 4 * tile_y + ry)] = gain
    return detail


def natural_image(rng, width, height, amplitude, spread=0.6):
    """Smooth colour gradients under octave noise of equal amplitude per octave.

    Equal amplitude per octave keeps the value range inside an 8x8 block about
    the same at every level, so the filtered levels compress like the source.
    """
    pixel_width = width * TILE
    pixel_height = height * TILE
    detail = region_detail(rng, width, height, spread)

    luminance = [[rng.uniform(-amplitude, amplitude) for _ in range(pixel_width)] for _ in range(pixel_height)]
    period = 2
    while period <= LARGEST_PERIOD:
        field = noise_field(rng, pixel_width, pixel_height, period, amplitude)
        for y in range(pixel_height):
            row = luminance[y]
            field_row = field[y]
            for x in range(pixel_width):
                row[x] += field_row[x]
        period *= 2

    channels = []
    for _ in range(3):
        base = rng.uniform(90, 160)
        slope_x = rng.uniform(-GRADIENT, GRADIENT) / pixel_width
        slope_y = rng.uniform(-GRADIENT, GRADIENT) / pixel_height
        chroma = noise_field(rng, pixel_width, pixel_height, 32, amplitude)
        channel = []
        for y in range(pixel_height):
            channel.append([base + slope_x * x + slope_y * y
                            + detail[(x // 16, y // 16)] * (luminance[y][x] + chroma[y][x])
                            for x in range(pixel_width)])
        channels.append(channel)
    alpha = noise_field(rng, pixel_width, pixel_height, 64, 6)

    image = []
    for y in range(pixel_height):
        row = []
        for x in range(pixel_width):
            pixel = [clamp(channels[channel][y][x]) for channel in range(3)]
            pixel.append(clamp(230 + alpha[y][x]))
            row.append(tuple(pixel))
        image.append(row)
    return image


def clamp(value):
    return max(0, min(255, int(round(value))))


# Blocks

def encode_image(image, width, height):
    """Source blocks as {tile: [(code, data)] * 64}, coded by the model's encoder."""
    tiles = {}
    for tile_y in range(height):
        for tile_x in range(width):
            blocks = []
            for block in range(64):
                left = tile_x * TILE + (block % 8) * 8
                top = tile_y * TILE + (block // 8) * 8
                blocks.append(model.encode_block(model.block_pixels(image, left, top)))
            tiles[tile_y * width + tile_x] = blocks
    return tiles


def random_pixels(rng, widths, wrap=False):
    """64 pixels whose channel ranges have exactly the given bit lengths."""
    channels = []
    for width in widths:
        top = (1 << width) - 1
        base = rng.randrange(256) if wrap else rng.randrange(256 - top)
        deltas = [rng.randrange(top + 1) for _ in range(64)]
        if width:
            deltas[rng.randrange(32)] = 0
            deltas[32 + rng.randrange(32)] = top
        channels.append([(base + delta) & 0xFF for delta in deltas])
    return [tuple(channels[channel][index] for channel in range(4)) for index in range(64)]


def widths_for_sum(rng, width_sum):
    while True:
        widths = [rng.randrange(9) for _ in range(3)]
        last = width_sum - sum(widths)
        if 0 <= last <= 8:
            widths.append(last)
            return widths


def block_of_code(rng, code):
    """A legal block that the encoder codes with exactly this many sectors."""
    if code == model.RAW_CODE:
        width_sum = rng.randrange(28, 33)
    else:
        sums = [width_sum for width_sum in range(28) if model.sectors_needed(width_sum) == code]
        width_sum = rng.choice(sums)
    pixels = random_pixels(rng, widths_for_sum(rng, width_sum))
    encoded = model.encode_block(pixels)
    assert encoded[0] == code
    return encoded


def header_block(rng, code, widths, data_width=None):
    """A block under any code with the given header widths.

    The deltas are packed at data_width (the header widths by default), and
    the bit string is cut or zero-extended to the code's sectors.
    """
    packing = data_width or [min(width, 8) for width in widths]
    pixels = random_pixels(rng, packing)
    bits = int.from_bytes(model.pack_compressed(pixels, packing, 8), "little")
    header_mask = ((1 << 16) - 1) << 32
    bits &= ~header_mask
    for channel, width in enumerate(widths):
        bits |= width << (32 + 4 * channel)
    bits &= (1 << (256 * code)) - 1
    return code, bits.to_bytes(code * SECTOR_BYTES, "little")


def padded_block(rng, code, width_sum, garbage):
    """A legal block stored under a code larger than it needs."""
    pixels = random_pixels(rng, widths_for_sum(rng, width_sum))
    widths = model.block_widths(pixels)
    data = model.pack_compressed(pixels, widths, code)
    if garbage:
        used = model.HEADER_BITS + 64 * sum(widths)
        bits = int.from_bytes(data, "little")
        bits |= rng.getrandbits(256 * code - used) << used
        data = bits.to_bytes(code * SECTOR_BYTES, "little")
    return code, data


def wrapped_block(rng):
    """A legal block whose base plus delta passes 255 and wraps."""
    pixels = random_pixels(rng, [4, 5, 3, 2], wrap=True)
    bases = [rng.randrange(240, 256) for _ in range(4)]
    widths = [4, 5, 3, 2]
    bits = 0
    for channel in range(4):
        bits |= bases[channel] << (8 * channel)
        bits |= widths[channel] << (32 + 4 * channel)
    position = model.HEADER_BITS
    for pixel in pixels:
        for channel in range(4):
            bits |= (pixel[channel] & ((1 << widths[channel]) - 1)) << position
            position += widths[channel]
    code = model.sectors_needed(sum(widths))
    return code, bits.to_bytes(code * SECTOR_BYTES, "little")


# Case output

def source_memory(job, tiles):
    memory = {}
    for tile, blocks in tiles.items():
        codes = [code for code, _ in blocks]
        memory[job.md_base[0] + tile] = model.metadata_sector(codes)
        for block, (code, data) in enumerate(blocks):
            first = model.block_address(job.data_base[0], tile, block)
            if len(data) != model.sectors_fetched(code) * SECTOR_BYTES:
                raise ValueError("block data does not match its code")
            for sector in range(model.sectors_fetched(code)):
                memory[first + sector] = data[sector * SECTOR_BYTES:(sector + 1) * SECTOR_BYTES]
    return memory


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def bank_averages(tiles):
    """Lowest and highest average sectors per block over the banks of all tiles."""
    averages = []
    for blocks in tiles.values():
        for bank in (0, 1):
            total = 0
            for block, (code, _) in enumerate(blocks):
                bx = block % 8
                by = block // 8
                if (bx // 2 + by // 2) % 2 == bank:
                    total += model.sectors_fetched(code)
            averages.append(total / 32)
    return min(averages), max(averages)


def write_case(name, job, tiles, description, expect_error):
    check_disjoint(job)
    memory = source_memory(job, tiles)
    reads = []

    def read_sector(address):
        reads.append(address)
        return memory[address]

    result = model.run_job(job, read_sector)
    if sorted(reads) != sorted(memory):
        raise AssertionError("%s: the job does not read exactly the source sectors" % name)
    if result.err_decode != expect_error:
        raise AssertionError("%s: decode error flag is %d" % (name, result.err_decode))

    folder = os.path.join(CASES_DIR, name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)

    writes = job.writes()
    words = [len(writes)]
    for offset, value in writes:
        words += [offset, value]
    write_lines(os.path.join(folder, "job.hex"), ["%08x" % word for word in words])

    source = sorted(memory)
    write_lines(os.path.join(folder, "src_addr.hex"), ["%09x" % address for address in source])
    write_lines(os.path.join(folder, "src_data.hex"), [model.sector_hex(memory[address]) for address in source])

    expected = sorted(result.writes, key=lambda address: (result.writes[address][1] & 0xFFFF,
                                                          result.writes[address][1] >> 16, address))
    write_lines(os.path.join(folder, "exp_addr.hex"), ["%09x" % address for address in expected])
    write_lines(os.path.join(folder, "exp_data.hex"), [model.sector_hex(result.writes[address][0])
                                                       for address in expected])
    write_lines(os.path.join(folder, "exp_tag.hex"), ["%08x" % result.writes[address][1] for address in expected])

    level1 = sum(1 for _, tag in result.writes.values()
                 if not tag & model.TAG_METADATA and tag >> model.TAG_LEVEL_SHIFT == 1)
    info = [len(memory), len(result.writes), job.width * job.height, result.err_decode,
            job.width, job.height, level1]
    write_lines(os.path.join(folder, "info.hex"), ["%08x" % word for word in info])

    averages = model.level_statistics(result, job)
    low, high = bank_averages(tiles)
    size = sum(os.path.getsize(os.path.join(folder, entry)) for entry in os.listdir(folder))
    lines = [
        "Generated by tests/gen_cases.py from the reference model. Do not edit.",
        "",
        description,
        "",
        "Surface %d x %d tiles, ERR_DECODE %d, %d source sectors, %d expected sectors."
        % (job.width, job.height, result.err_decode, len(memory), len(result.writes)),
        "Average sectors per block: source %.2f, N+1 %.2f, N+2 %.2f, N+3 %.2f."
        % tuple(averages),
        "Source banks average %.2f to %.2f sectors per block." % (low, high),
    ]
    write_lines(os.path.join(folder, "README.txt"), lines)
    size += os.path.getsize(os.path.join(folder, "README.txt"))
    print("%-14s %3dx%-3d tiles %3d  err %d  src %5d  exp %5d  sectors/block %s  banks %.2f..%.2f  %6.0f KB"
          % (name, job.width, job.height, job.width * job.height, result.err_decode, len(memory),
             len(result.writes), " ".join("%.2f" % value for value in averages), low, high, size / 1024))


# Cases

def case_workload():
    rng = random.Random(101)
    width, height = 4, 4
    image = natural_image(rng, width, height, 2.9, spread=0.4)
    job = model.Job(width, height, *default_bases())
    write_case("workload", job, encode_image(image, width, height),
               "Natural content at about 2:1 on every level, with detail mixed evenly over both banks.", 0)


def case_size(name, width, height, seed, amplitude, high=0):
    rng = random.Random(seed)
    image = natural_image(rng, width, height, amplitude)
    data_base, md_base = default_bases(high)
    if high:
        # Level N+1 data starts just below a 4 GB line, so its addresses carry into the HI bits.
        data_base[1] = ((high << 32) - 0x8000) >> 5
    job = model.Job(width, height, data_base, md_base)
    write_case(name, job, encode_image(image, width, height),
               "Natural content on a %d x %d surface." % (width, height), 0)


def dither_channel(background, distance, linear):
    """Low and high codes around a background whose 2x2 mean is the background."""
    high = min(255, background + distance)
    if not linear:
        target = 2 * model.T[background] - model.T[high]
        low = min(range(256), key=lambda code: abs(model.T[code] - target))
    else:
        low = max(0, 2 * background - high)
    return low, high


def dithered_block(rng, background, code):
    """A block of detail that the filter removes.

    A heavy block (code 7) alternates two codes per channel in a checkerboard
    whose quads average back to the background, so the output levels stay
    light. A light block (code 1) is the background with one bit of noise.
    """
    if code == 1:
        pixels = []
        for _ in range(64):
            pixels.append(tuple(background[channel] + (rng.randrange(2) if channel < 3 else 0)
                                for channel in range(4)))
        code_found, data = model.encode_block(pixels)
        assert code_found == 1
        return code_found, data

    widths = [7, 7, 7, rng.randrange(3, 7)]
    pairs = []
    for channel, width in enumerate(widths):
        linear = channel == 3
        for distance in range(1, 128):
            low, high = dither_channel(background[channel], distance, linear)
            if (high - low).bit_length() == width:
                break
        pairs.append((low, high))
    pixels = []
    for y in range(8):
        for x in range(8):
            pixels.append(tuple(pairs[channel][(x + y) % 2] for channel in range(4)))
    code_found, data = model.encode_block(pixels)
    assert code_found == code
    return code_found, data


def synthetic_tiles(rng, width, height, code_of):
    """Tiles whose block (bx, by) has the code code_of(bx, by), over a smooth background."""
    colour = [rng.randrange(110, 150) for _ in range(3)] + [rng.randrange(180, 220)]
    slopes = [(rng.uniform(-0.1, 0.1), rng.uniform(-0.1, 0.1)) for _ in range(4)]
    tiles = {}
    for tile in range(width * height):
        blocks = []
        for block in range(64):
            x = (tile % width) * 8 + block % 8
            y = (tile // width) * 8 + block // 8
            background = [int(colour[channel] + slopes[channel][0] * x + slopes[channel][1] * y)
                          for channel in range(4)]
            blocks.append(dithered_block(rng, background, code_of(block % 8, block // 8)))
        tiles[tile] = blocks
    return tiles


def case_half_detail():
    rng = random.Random(301)
    width, height = 4, 2
    tiles = synthetic_tiles(rng, width, height, lambda bx, by: 7 if by < 4 else 1)
    job = model.Job(width, height, *default_bases())
    write_case("half_detail", job, tiles,
               "Block rows 0 to 3 at code 7 and rows 4 to 7 at code 1. Each bank averages 2:1, "
               "but its regions are light first and heavy last in Morton order.", 0)


def case_checker():
    rng = random.Random(302)
    width, height = 4, 2
    tiles = synthetic_tiles(rng, width, height, lambda bx, by: 7 if (bx // 2 + by // 2) % 2 == 0 else 1)
    job = model.Job(width, height, *default_bases())
    write_case("checker", job, tiles,
               "Bank A regions at code 7 and bank B regions at code 1, 2:1 overall.", 0)


def case_regions_7711():
    rng = random.Random(303)
    width, height = 4, 2
    tiles = synthetic_tiles(rng, width, height, lambda bx, by: 7 if by % 2 == 0 else 1)
    job = model.Job(width, height, *default_bases())
    write_case("regions_7711", job, tiles,
               "Every region holds blocks of 7, 7, 1 and 1 sectors (blocks d = 0 to 3).", 0)


def case_faults():
    rng = random.Random(401)
    width, height = 3, 2
    image = natural_image(rng, width, height, 2.0)
    tiles = encode_image(image, width, height)

    faults = [
        (0, 9, header_block(rng, 3, [6, 5, 5, 4])),
        (0, 18, header_block(rng, 7, [7, 7, 7, 7])),
        (0, 27, header_block(rng, 3, [9, 0, 0, 0])),
        (0, 36, header_block(rng, 7, [15, 3, 2, 0], data_width=[8, 3, 2, 0])),
        (1, 0, (0, b"")),
        (1, 63, (9, b"")),
        (2, 5, (10, b"")),
        (2, 6, (11, b"")),
        (3, 12, (12, b"")),
        (3, 13, (13, b"")),
        (4, 40, (14, b"")),
        (5, 41, (15, b"")),
        (5, 42, padded_block(rng, 6, 5, garbage=False)),
        (5, 50, header_block(rng, 1, [0, 0, 0, 4])),
    ]
    for tile, block, encoded in faults:
        tiles[tile][block] = encoded

    job = model.Job(width, height, *default_bases())
    write_case("faults", job, tiles,
               "Natural content with a short code (header needs more sectors), S = 28 under code 7, "
               "widths of 9 and 15, codes 0 and 9 to 15, and a legal padded block.", 1)


def case_code0_source():
    rng = random.Random(501)

    # Level N+1 of a 3 x 3 surface, as this block writes it
    first = model.Job(3, 3, *default_bases())
    image = natural_image(rng, 3, 3, 2.5)
    memory = source_memory(first, encode_image(image, 3, 3))
    result = model.run_job(first, memory.__getitem__)
    tiles = {}
    for tile in range(4):
        codes = result.level_codes[(1, tile)]
        blocks = []
        for block, code in enumerate(codes):
            address = model.block_address(first.data_base[1], tile, block)
            blocks.append((code, b"".join(result.writes[address + sector][0] for sector in range(code))))
        tiles[tile] = blocks

    # Legal but unusual blocks
    tiles[0][3] = padded_block(rng, 5, 9, garbage=True)
    tiles[0][4] = padded_block(rng, 7, 0, garbage=True)
    tiles[0][11] = wrapped_block(rng)
    tiles[0][12] = block_of_code(rng, 7)
    tiles[0][13] = model.encode_block(random_pixels(rng, [7, 7, 7, 6]))
    tiles[0][14] = model.encode_block(random_pixels(rng, [7, 7, 7, 7]))

    data_base, md_base = default_bases(0x5A)
    job = model.Job(2, 2, data_base, md_base)
    write_case("code0_source", job, tiles,
               "Level N+1 of a 3 x 3 surface, with code 0 blocks in its partly covered tiles, used as a "
               "source. Tile 0 also holds padded blocks with nonzero tail bits, a block whose deltas wrap "
               "past 255, and blocks at S = 27 and S = 28. Base addresses use the HI registers.", 0)


def case_raw_and_flat():
    rng = random.Random(601)
    width, height = 2, 2
    tiles = {}
    for tile in range(4):
        if tile in (0, 3):
            blocks = [model.encode_block([tuple(rng.randrange(256) for _ in range(4)) for _ in range(64)])
                      for _ in range(64)]
        else:
            colour = tuple(rng.randrange(256) for _ in range(4))
            blocks = [model.encode_block([colour] * 64) for _ in range(64)]
        tiles[tile] = blocks
    job = model.Job(width, height, *default_bases())
    write_case("raw_and_flat", job, tiles,
               "Tiles 0 and 3 raw (random pixels), tiles 1 and 2 one constant colour (S = 0).", 0)


def case_flat_8x4():
    rng = random.Random(701)
    width, height = 8, 4
    tiles = {}
    for tile in range(width * height):
        colour = tuple(rng.randrange(256) for _ in range(4))
        tiles[tile] = [model.encode_block([colour] * 64) for _ in range(64)]
    data_base, md_base = default_bases()
    # Each metadata base sits four sectors below a 64K-sector line, so the tile offset carries into bit 16.
    md_base = [base + 0xFFFC for base in md_base]
    job = model.Job(width, height, data_base, md_base)
    write_case("flat_8x4", job, tiles,
               "Every tile one constant colour (S = 0), so every block of every level takes one sector. "
               "The metadata bases sit just below a 64K-sector line.", 0)


def zero_tiles(width, height, raw_of):
    """Tiles of zero pixels, block (bx, by) raw where raw_of(bx, by) holds and code 0 elsewhere."""
    raw = (model.RAW_CODE, bytes(model.SECTORS_PER_BLOCK * SECTOR_BYTES))
    return {tile: [raw if raw_of(block % 8, block // 8) else (0, b"") for block in range(64)]
            for tile in range(width * height)}


def case_zero_raw(name, raw_of, description):
    width, height = 8, 2
    job = model.Job(width, height, *default_bases())
    write_case(name, job, zero_tiles(width, height, raw_of),
               description + " Every pixel is 0, so every output block takes one sector.", 0)


def case_one_fault(name, seed, fault, description):
    rng = random.Random(seed)
    image = natural_image(rng, 1, 1, 3.0)
    tiles = encode_image(image, 1, 1)
    tiles[0][27] = fault(rng)
    job = model.Job(1, 1, *default_bases())
    write_case(name, job, tiles, description, 1)


def bank_regions():
    """Regions (rx, ry) in the decoders' order: bank A by rank, then bank B."""
    order = []
    for bank in (0, 1):
        regions = [(rx, ry) for ry in range(4) for rx in range(4) if (rx + ry) % 2 == bank]
        regions.sort(key=lambda region: (region[0] & 1) | (region[1] & 1) << 1
                     | (region[0] >> 1) << 2 | (region[1] >> 1) << 3)
        order += regions
    return order


def lone_region(rng, decoder, code, second):
    """Region blocks (d = 0 to 3) with an odd sector count, the last in need order for decoder.

    The block of code c is block d = decoder, or d = decoder + 2 with second set. An even
    code gets a code 1 block as the other decoder's first block, whose one sector is needed
    first.
    """
    blocks = [(0, b"")] * 4
    blocks[decoder + 2 * second] = block_of_code(rng, code)
    if code % 2 == 0:
        blocks[1 - decoder] = block_of_code(rng, 1)
    return blocks


def case_lone_gaps(name, seed, width, height):
    """Groups of a heavy region, a region that ends in a lone sector and 1 to 7 regions without data.

    At LANES = 4 a region adds two descriptors to each decoder's queue of 8, so a code 1 block
    as a decoder's first block with three empty regions behind sits at the head of a full
    queue. Those groups fill the rest of the surface, for both decoders in turn.
    """
    rng = random.Random(seed)
    background = [rng.randrange(110, 150) for _ in range(3)] + [rng.randrange(180, 220)]
    empty = [(0, b"")] * 4

    def group(decoder, code, gap):
        return ([[dithered_block(rng, background, 7) for _ in range(4)],
                 lone_region(rng, decoder, code, (code + gap) % 2)] + [empty] * gap)

    regions = []
    for gap in range(1, 8):
        for code in range(1, 8):
            for decoder in (1, 0):
                regions += group(decoder, code, gap)
    decoder = 1
    while len(regions) < 16 * width * height:
        regions += group(decoder, 1, 3)
        decoder = 1 - decoder

    order = bank_regions()
    tiles = {}
    for position, (tile_x, tile_y) in enumerate(model.walk_order(width, height)):
        blocks = [None] * 64
        for rank, (rx, ry) in enumerate(order):
            region = regions[16 * position + rank]
            for d in range(4):
                blocks[(2 * ry + d // 2) * 8 + 2 * rx + d % 2] = region[d]
        tiles[tile_y * width + tile_x] = blocks
    job = model.Job(width, height, *default_bases())
    write_case(name, job, tiles,
               "Groups of regions in the decoders' order: one at code 7, one with an odd sector count "
               "whose last sector belongs to decoder 1 or 0 (a block of code 1 to 7 as the decoder's first "
               "or second block, with a code 1 block in the other decoder for an even code), then 1 to 7 "
               "regions at code 0. Every pairing of gap, code and decoder occurs once. Groups with a code 1 "
               "first block and three regions at code 0 behind, for each decoder in turn, fill the rest of "
               "the surface.", 0)


CASES = {
    "workload": case_workload,
    "size_1x1": lambda: case_size("size_1x1", 1, 1, 201, 3.0),
    "size_1x5": lambda: case_size("size_1x5", 1, 5, 202, 2.5),
    "size_5x1": lambda: case_size("size_5x1", 5, 1, 203, 2.5),
    "size_9x3": lambda: case_size("size_9x3", 9, 3, 204, 1.0, high=0x0B),
    "half_detail": case_half_detail,
    "checker": case_checker,
    "regions_7711": case_regions_7711,
    "faults": case_faults,
    "code0_source": case_code0_source,
    "raw_and_flat": case_raw_and_flat,
    "flat_8x4": case_flat_8x4,
    "raw_checker": lambda: case_zero_raw(
        "raw_checker", lambda bx, by: (bx // 2 + by // 2) % 2 == 1,
        "Regions with rx + ry odd (bank B) raw, regions with rx + ry even (bank A) at code 0."),
    "raw_left": lambda: case_zero_raw(
        "raw_left", lambda bx, by: bx < 4, "Blocks with bx < 4 raw, the right half at code 0."),
    "raw_bottom": lambda: case_zero_raw(
        "raw_bottom", lambda bx, by: by >= 4, "Blocks with by < 4 at code 0, the bottom half raw."),
    "raw_top": lambda: case_zero_raw(
        "raw_top", lambda bx, by: by < 4, "Blocks with by < 4 raw, the bottom half at code 0."),
    "fault_code9": lambda: case_one_fault(
        "fault_code9", 801, lambda rng: (9, b""),
        "Natural content on a 1 x 1 surface with block 27 at code 9, every other block legal."),
    "fault_width9": lambda: case_one_fault(
        "fault_width9", 802, lambda rng: header_block(rng, 3, [9, 0, 0, 0]),
        "Natural content on a 1 x 1 surface with block 27 under code 3 with a width of 9 in its header, "
        "every other block legal."),
    "lone_sector_gaps": lambda: case_lone_gaps("lone_sector_gaps", 901, 8, 5),
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's cases.")
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    arguments = parser.parse_args()
    for name in arguments.names or CASES:
        CASES[name]()
    return 0


if __name__ == "__main__":
    sys.exit(main())
