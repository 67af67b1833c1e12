Reference model
===============

The reference model (``model/mipg_model.py``, Python standard library only)
computes exactly what a job must write. Given the job registers and the
source memory, it returns the set of output sectors with their data, the
source sectors that the job reads and the expected STATUS.ERR_DECODE. It
does not model timing or the order of requests and writes, because the
specification leaves the write order free.

What the model computes
-----------------------

The model walks the source tiles in the order of the specification, section
Tile walk, reads each metadata sector and fetches the sectors of every block
that its code makes valid. Each block is decoded and checked as in the
specification, section Decoder checks. A faulty block reads as zero and sets
the error flag. Code 0 reads as zero and sets nothing.

The decoded tiles are placed in one pixel array for the whole surface, which
is filtered three times with the sRGB table and the nearest-code rule of the
specification, section Filter arithmetic. Each level is filtered from the
8-bit codes of the level above it. The hardware works tile by tile, but no
quad and no block crosses a tile boundary, so the result is the same.

Each output level is then cut into 64x64 tiles. Every block that the source
covers is encoded (base at the minimum, width from the range, code from the
width sum) and its code's sectors are written. A block outside the covered
area, in a partly covered tile at the right or bottom edge, gets code 0 and
no data sector. Every output tile gets its metadata sector.

The table ``T`` is computed with 50-digit decimal arithmetic. No entry lies
within 1.6e-4 of a rounding half, so a double-precision computation gives
the same table. ``python3 model/mipg_model.py --table CASE`` prints it.

Checking the model
------------------

``python3 model/check_model.py`` checks the model and exits with 0 only if
every item passes:

- table entries worked out by hand from the sRGB curve (``T[0] = 0``,
  ``T[1] = 1``, ``T[10] = 12``, ``T[11] = 14``, ``T[64] = 210``,
  ``T[128] = 884``, ``T[192] = 2159``, ``T[255] = 4095``) and the whole
  table against a floating-point computation;
- the nearest code at all 124 ties (two codes' mean exactly between two
  table entries goes to the lower code) and against a full search at every
  12-bit value;
- decode after encode over 223 random blocks, S = 0, 27 and 28 and raw
  included, with the packed bits compared against a bit-by-bit encoder;
- the decoder's faults, code 0 and padding;
- the tile walk for six sizes up to 256 x 256 and the register encoding;
- a 3 x 2 surface with raw, code 0 and faulty blocks, generated level by
  level by a slow second implementation inside the check (one pixel at a
  time, full search for the nearest code, bit lists for the packing), which
  must agree in every address, data bit, tag and the error flag.

``--inject-fault table`` adds 1 to ``T[100]`` and ``--inject-fault bit``
flips one bit of every encoded block. Both runs must fail with a nonzero
exit, which shows that the check can see such faults.

Test cases
----------

``tests/gen_cases.py`` writes the testbench's cases from the model. It
builds each source surface, encodes it with the model's encoder or with
hand-built blocks (faults, padding, wrapping deltas), runs the job through
the model and writes the register writes, the source sectors and the
expected output sectors. The cases and their file format are described in
the tests document. The generator has fixed seeds, so a rerun gives the same
files. ``python3 model/mipg_model.py tests/cases/*/`` reads every case back,
reruns it from its job and source files and compares the result with the
expected files.

The natural content is a colour gradient under value noise with the same
amplitude at every octave. The value range inside an 8x8 block is then
about the same at every level, so the filtered levels compress about like
the source. A detail gain per 16x16 region, with both banks of a tile given
the same set of gains, mixes detailed and smooth regions without loading one
bank more than the other.

Measured averages
-----------------

The table gives the average sectors per block over the covered blocks of
each level, the lowest and highest source bank average over all tiles
(Banks), the source sectors read (Reads) and the size of the case on disk
(KB of 1,024 bytes). ``gen_cases.py`` prints these figures for each case it
writes, and the case's ``README.txt`` repeats all but the size. Two sectors
per block is 4:1 and four sectors is 2:1.

================ ===== ===== ====== ==== ==== ==== ========== ===== ===
Case             Tiles Error Source N+1  N+2  N+3  Banks      Reads KB
================ ===== ===== ====== ==== ==== ==== ========== ===== ===
workload         16    0     3.85   3.76 3.95 4.19 3.69..3.97 3956  396
half_detail      8     0     4.00   1.17 1.38 1.75 4.00..4.00 2056  169
checker          8     0     4.00   1.12 1.62 1.75 1.00..7.00 2056  169
regions_7711     8     0     4.00   1.37 1.75 1.75 4.00..4.00 2056  172
faults           6     1     3.35   3.98 5.25 8.00 3.19..3.56 1291  141
code0_source     4     0     2.08   2.83 3.19 8.00 0.91..3.88 537   62
size_1x1         1     0     3.88   3.88 4.25 5.00 3.88..3.88 249   26
size_1x5         5     0     3.64   3.58 4.00 4.60 3.53..3.75 1170  119
size_5x1         5     0     3.64   3.64 4.05 4.40 3.53..3.72 1169  119
size_9x3         27    0     2.60   2.75 3.19 3.93 2.47..2.69 4512  467
raw_and_flat     4     0     4.50   4.50 4.38 3.75 1.00..8.00 1156  116
flat_8x4         32    0     1.00   1.00 1.00 1.00 1.00..1.00 2080  209
raw_checker      16    0     4.00   1.00 1.00 1.00 0.00..8.00 4112  330
raw_left         16    0     4.00   1.00 1.00 1.00 4.00..4.00 4112  330
raw_bottom       16    0     4.00   1.00 1.00 1.00 4.00..4.00 4112  330
raw_top          16    0     4.00   1.00 1.00 1.00 4.00..4.00 4112  330
fault_code9      1     1     3.72   4.06 5.00 8.00 3.72..3.72 239   26
fault_width9     1     1     3.83   4.25 5.25 8.00 3.81..3.84 246   27
lone_sector_gaps 40    0     1.37   2.17 5.28 8.00 0.03..3.16 3537  471
================ ===== ===== ====== ==== ==== ==== ========== ===== ===

The whole of ``tests/cases`` is about 4.1 MB. Level N+3 of the workload is
one partly covered tile of 16 blocks, so its average (67 sectors) rests on
few blocks and sits slightly above 2:1. In faults, code0_source,
fault_code9, fault_width9 and lone_sector_gaps, level N+3 is raw because
zero blocks (from faults or code 0) meet textured blocks inside one N+3
block.
