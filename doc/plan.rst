Estragon-MIPG specification
============================

Estragon-MIPG reads one compressed RGBA8 surface (level N) and writes levels
N+1, N+2 and N+3 of the same surface in the same compressed format, in one
pass. It sits in each render backend of the GPU, between the L2 interface on
its north edge and the fabric's AHB-Lite bus on its south edge. It works tile
by tile: a 64x64 source tile is fetched, decoded into the tile buffer,
filtered into a 32x32 piece of level N+1 and cascaded into 16x16 and 8x8
pieces of levels N+2 and N+3. Two encoders compress the results and write
them back.

The block is built for ASAP7 at 680 ps (1.47 GHz) at SS, 0.63 V, 100 C. Its
size is set by the parameter ``LANES``, the number of 2x2 quads that the
filter reduces per cycle. Legal values are 4 and 8, because the tile-buffer
word is a 4x2 group and the four buffer slots must divide evenly between the
decoders. The value built is given in the README with the trial synthesis
that chose it.

The RTL, the reference model and the testbench are written from this
specification. The ports and registers are given in the interface document,
and the design review records the faults that were found in this plan
before design work.

Surface format
--------------

Pixels
~~~~~~

A pixel is 32 bits: R in bits 7..0, G in 15..8, B in 23..16 and A in 31..24.
R, G and B are sRGB codes, A is linear.

Tiles and blocks
~~~~~~~~~~~~~~~~

A surface is W x H tiles of 64x64 pixels, with W and H from 1 to 256. Tile
``t = y*W + x`` owns 64 block slots of 256 bytes (8 sectors of 32 bytes), so
block ``b`` of tile ``t`` starts at sector ``data_base + (64t + b)*8``. A
block is 8x8 pixels, and blocks are numbered row by row inside the tile
(``b = by*8 + bx``). All addresses in this document are sector addresses (35
bits, for a 40-bit byte space).

The tile's metadata is one sector at ``md_base + t``. The 4-bit code of block
``b`` is in bits ``4b+3..4b`` of the sector, where bit 0 is bit 0 of the
first byte.

======== ==================================================================
Code     Meaning
======== ==================================================================
0        no data: no sector is fetched, the block reads as all zero
1 to 7   compressed, that many sectors are valid
8        raw, 8 sectors, row ``r`` in sector ``r``
9 to 15  reserved: no sector is fetched, the block reads as all zero and
         the decode error flag is set
======== ==================================================================

Compressed blocks
~~~~~~~~~~~~~~~~~

A compressed block is a bit string that starts at bit 0 of its first sector
and runs on into the next sectors (bit 256 of the string is bit 0 of the
second sector). It begins with a 48-bit header:

============ ===================================
Bits         Field
============ ===================================
7..0         base R
15..8        base G
23..16       base B
31..24       base A
35..32       width R (0 to 8)
39..36       width G
43..40       width B
47..44       width A
============ ===================================

Eight rows of deltas follow at bit 48, packed LSB first with no gaps. A row
holds pixels 0 to 7 from left to right, and each pixel holds its R, G, B and
A deltas, in that order, at the channel widths. With ``S`` the sum of the
four widths, a row is ``8S`` bits long and row ``r`` starts at bit
``48 + 8S*r``. A channel of width 0 has a delta of 0. Each channel value is
``base + delta``, taken modulo 256. Bits after the last row up to the end of
the last sector are written as zero by the encoder and ignored by the
decoder.

A raw block holds row ``r`` in sector ``r``, pixel ``p`` in bits
``32p+31..32p``.

Decoder checks
~~~~~~~~~~~~~~

The decoder checks every block against its code. With ``need =
ceil((48 + 64S)/256)``:

- a width above 8, a code from 1 to 7 with ``need`` above the code, or
  ``S > 27`` under a code from 1 to 7, is a header fault;
- a code from 9 to 15 is a code fault.

A faulty block decodes as all zero and sets the decode error flag in
STATUS. A code larger than ``need`` is legal padding. Whatever the code, the
decoder consumes exactly the sectors that were fetched for it (the code's
count for 1 to 8, none for 0 and 9 to 15), so a job with faulty blocks still
completes. Code 0 is a legal block without data, so that a surface written
by this block for a partly covered level can be used as a source again.

Tile walk
~~~~~~~~~

Source tiles are visited in groups of 8x8 tiles. Groups go in raster order,
and tiles inside a group in Morton order (x in the low bit, y in the next),
skipping tiles outside the surface. Level ``k`` (k = 1, 2, 3) has
``W_k = ceil(W/2^k)`` by ``H_k = ceil(H/2^k)`` tiles. Source tile (x, y)
produces the ``(64 >> k)``-pixel square of level-k tile ``(x >> k, y >> k)``
at pixel offset ``((x mod 2^k) * (64 >> k), (y mod 2^k) * (64 >> k))``, which
is 16, 4 and 1 blocks for k = 1, 2, 3. No pixel data crosses a tile
boundary.

Because Morton order is monotonic in both coordinates, the source tiles of
one level-k output tile are visited one after another, and the last of them
is the tile at ``(x0 + min(2^k - 1, W - 1 - x0), y0 + min(2^k - 1, H - 1 -
y0))``, where (x0, y0) is the square's first source tile. Each level
therefore has one metadata sector in assembly at a time.

Filter arithmetic
-----------------

Color goes through a fixed table of 256 entries,
``T[c] = floor(4095 * L(c/255) + 0.5)``, where ``L`` is the sRGB decoding
curve of IEC 61966-2-1 (``x/12.92`` for ``x <= 0.04045``, else
``((x + 0.055)/1.055)^2.4``). T[0] = 0, T[1] = 1 and T[255] = 4095.

For each 2x2 quad and each of R, G and B, the four table values are summed
and reduced as ``v = (sum + 2) >> 2`` (12 bits). The result goes back to the
nearest sRGB code with ties to the lower code:
``code = number of c in 1..255 with 2v > T[c-1] + T[c]``. Alpha is linear,
so its four codes are reduced as ``(sum + 2) >> 2`` directly.

Level N+1 is filtered from the decoded source. Level N+2 is filtered from
the 8-bit codes of N+1 and N+3 from those of N+2, exactly as a level-by-level
generator would do it, so the output is bit-exact against the reference
model.

Encoding
--------

For each output block and channel the encoder takes ``base = min`` and
``width = bit length of (max - min)`` over the 64 pixels. With ``S`` the sum
of the widths, the code is ``ceil((48 + 64S)/256)`` for ``S <= 27`` and 8
(raw) for ``S > 27``. A compressed block is written as its ``code`` sectors,
a raw block as 8 sectors, each sector exactly once. Sectors beyond the code
are not written.

The output metadata sector of each level-k tile holds the codes of its 64
blocks. Blocks that no source tile covers (in a partly covered output tile
at the right or bottom edge of the surface) get code 0, and none of their
sectors is written. Every metadata sector of every output level is written
exactly once per job, and whole.

Level N+1 data goes over write port 0, and the data of levels N+2 and N+3
and every metadata sector over write port 1. Writes to different sectors
may come in any order on each port, also a metadata sector ahead of the
data sectors of its blocks. Every sector of the job has been accepted by
the L2 before the done interrupt is raised.

Job control
-----------

Software writes the surface size and the eight base addresses, then writes
START. The registers are listed in the interface document.

The START write sets BUSY at once in the fabric domain and raises the start
request level towards the core. The core copies the whole configuration into
its own registers on the cycle after it sees the synchronized request, and
then waits four clk cycles. It starts the job only if the request stayed
high throughout. Otherwise it drops the copy and stays idle. The four cycles
cover the case where hresetn clears the request right after the START
write. The request then falls at the core within three clk cycles of the
copy, so a copy taken from half-reset registers is never used.

When the job has finished (the last metadata sector sent, both encoders
idle, every write port empty and every requested sector received), the
core raises the acknowledge level.
The fabric sees it, sets the DONE interrupt status and drops the request.
The core then drops the acknowledge. A job that ends while the request is
already low (after an hresetn) ends without an acknowledge. BUSY reads 1
from the START write until the synchronized acknowledge and the
synchronized core busy level are both low again. The core clears its
decode error flag at each configuration copy, and in its own reset while
the synchronized request is low.

The core's busy level is synchronized into the hclk domain by flops that
hresetn does not reset, so BUSY stays correct across a fabric reset. A
START or configuration write after hresetn is still refused while an older
job is running.

Resets
~~~~~~

Each clock domain has its own reset, and every flop uses it synchronously
(ASAP7's scan flops have no asynchronous reset). rst_n is asserted
asynchronously and synchronized in the clk domain through two flops. It must
stay low for at least eight clk cycles. hresetn is deasserted in step with
hclk by the fabric, as AHB-Lite requires, and is used directly as a
synchronous reset. The pass-through stages are reset by neither.

rst_n also resets the L2 link. While rst_n is low, the L2 accepts no
request, offers no response and discards every response that it owes us,
and it forgets a write offer that was not accepted. The memory ports hold
all their valid and ready outputs low from the third clk edge after rst_n
falls until two cycles after the synchronized reset ends.

======================= ======================================================
Event                   Outcome
======================= ======================================================
rst_n, core idle        Nothing visible at the AHB side but STATUS.CORE_RESET.
rst_n, START pending    The fabric sees the core's reset, clears the request,
(not yet copied)        sets ERR_START and clears BUSY. No job runs.
rst_n, job running      The job is abandoned. Sectors already accepted stay
                        written, and the rest are not written. The fabric clears
                        the request and BUSY and sets ERR_START if its request
                        is still high (not after an hresetn). No DONE.
rst_n, during done      The acknowledge is lost with the core's state. If the
handshake               fabric sees the acknowledge no later than the core's
                        reset, DONE stands, and ERR_DECODE comes with it
                        whenever the job had a faulty block, because the core
                        keeps its decode error flag through rst_n while the
                        request is high. Otherwise the job ends as above.
hresetn, core idle      The fabric registers return to their reset values.
hresetn, START pending  The request falls. If the core had copied the
                        configuration, it sees the fall within its four-cycle
                        window and discards the copy. No job runs.
hresetn, job running    The job runs to completion with the configuration it
                        copied. Its DONE interrupt is lost, because the
                        request is low when the acknowledge arrives. BUSY
                        stays 1 until the job ends, and START and
                        configuration writes meanwhile are refused and
                        flagged.
Both resets             Both domains start clean. No job runs.
======================= ======================================================

A START while BUSY, or while STATUS.CORE_RESET is 1, is refused and sets
ERR_START. A configuration write while BUSY is ignored and sets ERR_CONFIG.
The first AHB transfer after hresetn ends is taken normally.

Units
-----

=============== ============== ==================================================
Unit            Module         Job
=============== ============== ==================================================
AHB slave       mipg_ahb       fabric registers, BUSY, done interrupt
Crossing        mipg_cdc       request and acknowledge levels, reset states,
                               busy level, through mipg_sync
Control         mipg_ctl       configuration copy and check, job sequencing,
                               unit clock enables, port enable after reset
Request unit    mipg_rq        tile walk, metadata fetch into the source
                               metadata SRAM, sector ordering and pairing,
                               read port, response routing
Block decoder   mipg_dec       LANES/2 copies, input queue, one row a cycle,
                               code and header check
Tile buffer     mipg_tbuf      8 SRAMs in banks A and B, bank flags
Filter          mipg_flt       tile-buffer read sequencing, LANES lanes
Filter lane     mipg_lane      one quad a cycle: tables, sum, nearest code
Cascade         mipg_csc       N+1 word collector, LANES/4 lanes for N+2 and
                               one for N+3, word collectors for the encoders
Encoder         mipg_enc       hardened, two copies (u_enc_l1, u_enc_l23)
Output metadata mipg_omd       256x32 SRAM, metadata sector assembly
Pass-through    mipg_pt        two register stages for the neighbour's bus
Top             mipg           port registers, skid buffers, write port 1
                               arbiter, reset synchronizer, unit clock gates
=============== ============== ==================================================

Wrappers hold every SRAM (``mipg_sram_64x256``, ``mipg_sram_256x32``), clock
gate (``mipg_icg``) and synchronizer (``mipg_sync``). The SRAMs are the kit's
fakeram7_64x256 and fakeram7_256x32: single port, no write mask, read data
in the cycle after the read (218 ps clock to output) and undefined in any
other cycle, 50 ps setup and hold. There are 14 macros, 8 + 2 in the top
and 2 in each encoder.

Tile buffer
~~~~~~~~~~~

A tile has 4x4 regions of 16x16 pixels. Region (rx, ry) has Morton index
``m = rx0 | ry0<<1 | rx1<<2 | ry1<<3``. Bank A holds the eight regions with
``rx + ry`` even and bank B the eight with ``rx + ry`` odd, each in order of
``m``. The rank of a region is its position in its bank (0 to 7):

====== ========================================================
Rank   Bank A (rx, ry)             Bank B (rx, ry)
====== ========================================================
0      (0,0)                       (1,0)
1      (1,1)                       (0,1)
2      (2,0)                       (3,0)
3      (3,1)                       (2,1)
4      (0,2)                       (1,2)
5      (1,3)                       (0,3)
6      (2,2)                       (3,2)
7      (3,3)                       (2,3)
====== ========================================================

A region holds four blocks, ``d = dy*2 + dx``, which are tile blocks
``bx = 2rx + dx``, ``by = 2ry + dy``. Each bank has four slots, one SRAM
each, and slot ``d`` holds block ``d`` of every region. A block is eight
words of 4x2 pixels. Word ``w = gx | gy0<<1 | gy1<<2`` holds block pixels
``x = 4gx .. 4gx+3`` and ``y = 2gy, 2gy+1``, pixel ``(x, y)`` at word bits
``32i+31..32i`` with ``i = (y mod 2)*4 + (x mod 4)``. The SRAM address is
``8*rank + w``.

At LANES = 8 decoder ``d`` writes only slot ``d``, and the filter reads the
same address in all four slots of a bank each cycle. At LANES = 4 decoder
``d`` owns slots ``d`` and ``d+2`` (blocks ``d`` then ``d+2`` of each
region), and the filter reads slots 0 and 1 for words 0 to 7 and then slots
2 and 3.

Decoders fill one bank while the filter drains the other. Each bank has one
done flag per decoder. A decoder writes a bank only while its own flag for
that bank is clear, and sets the flag after the last word of its last block
of that half tile. The filter drains a bank once all its flags are set, and
clears them after its last read. The order is fixed: tile t bank A, tile t
bank B, tile t+1 bank A, and so on. Every block of a half tile writes its
eight words, zeros for a block without data, so every half tile is complete.

Rates
~~~~~

====================== ==================== ====================
Item                   LANES = 8            LANES = 4
====================== ==================== ====================
filter reads per tile  128 cycles, 4 words  256 cycles, 2 words
decoders               4, 64 cycles a bank  2, 128 cycles a bank
target tile interval   144 cycles           272 cycles
read beats per tile    129 at 2:1           129 at 2:1
====================== ==================== ====================

Every block costs exactly 8 cycles in a decoder and 8 in a packer, whatever
its code. The decoder parses the next header while the current block's last
rows decode, and the packer merges the header with row 0 and flushes the
previous block's tail in the same cycle.

Fetch order
~~~~~~~~~~~

The request unit fetches one tile's metadata sector ahead of that tile's
data. For each region in the decoders' order (bank A ranks 0 to 7, then bank
B ranks 0 to 7), it sends the region's sectors in the order the decoders
need them. Sector ``s`` of a ``c``-sector block has the need time
``floor(8s/c)`` cycles into that block's decode. At LANES = 4 the second
block of a decoder (block ``d+2``) adds 8. Among the region's blocks the
sector with the smallest need time goes first, ties to the lower block.
Consecutive sectors are paired two to a beat across block, region and tile
boundaries, the earlier one in sector 0, so odd sector counts waste no beat.
A data sector left alone at the head of the request unit's sector queue
waits for a partner only while one is sure to come before its decoder can
need it. That holds while the next region carries data and is taken in the
same cycle, so that its first sector follows at once, or while that region
is not yet taken, no region has been taken since the sector's own, and the
sector's decoder still has at least seven block descriptors queued at
LANES = 4 (six at LANES = 8). The sector's block is then among the last two
in that queue, so the decoder has at least 48 cycles of blocks ahead of it,
more than the read port's 40 cycles. The sector goes alone in the first
cycle in which neither holds. A lone metadata sector always goes at once. Responses return in order, and a
beat is taken only when both of its sectors have room in their decoders'
input queues (8 sectors each).

At LANES = 4 the port always keeps up: a region takes 16 decode cycles,
and even a raw region (32 sectors) needs only 16 beats, so the interval holds
for every tile. At LANES = 8 a region takes 8 decode cycles, and the port can
run ahead of the decoders only by their input queues. A 2:1 tile then takes
up to about 190 cycles against 144, as measured at a read latency of 40
(run record "Tile intervals at LANES = 8 with the mended request unit"):

========================================================== ======
Tile content                                               Cycles
========================================================== ======
raw regions on one colour of the checkerboard, code 0 else 189
codes 7 and 1 on the two colours of the checkerboard       174
raw top half over a code 0 bottom half                     166
codes 7 and 1 in the two halves, light regions first       157
raw left half, code 0 right half                           152
natural content, or regions of 7, 7, 1 and 1 sectors       133
========================================================== ======

This is one of the reasons for the choice of LANES recorded with the trial
synthesis.

Encoder
~~~~~~~

The encoder takes one 256-bit word (8 pixels) a cycle. A word belongs to a
block in assembly, named by a 3-bit tag, and holds rows ``2k`` and ``2k+1``
(``k`` = pair, 0 to 3) of half ``h`` (columns ``4h .. 4h+3``) of the block,
pixel ``(x, y)`` of the 4x2 group at bits ``32i+31..32i``,
``i = (y mod 2)*4 + (x mod 4)``. Each block arrives as eight words in any
order. The encoder tracks min and max per channel for up to eight tags. When
a tag's eighth word has arrived, the block is complete: its base and widths
are fixed and it joins the packer's queue in order of completion. A tag may
be used for a new block from the word after its eighth.

Each encoder has two staging SRAMs of 64x256, which hold 16 blocks. Half 0
of every block goes to SRAM 0 and half 1 to SRAM 1, at address
``4*slot + k``, where the slot is taken from a free list when a tag opens
and returned when the packer has read the block. The packer reads both SRAMs
at the same address in one cycle, which gives it two rows, and packs one row
a cycle, so it reads on at most every other cycle. Writes take the other
cycles, one word to each SRAM per cycle. With the words of a pair arriving
on consecutive cycles, the encoder keeps up with one word a cycle.

The packer keeps a bit pointer ``p`` that advances by the row length ``8S``
each cycle and steers the packed bits into 256-bit sectors. The longest
input is the header merged with row 0 (48 + 216 = 264 bits), so the window
is 520 bits, and a block boundary can complete two sectors in one cycle,
which a short sector queue absorbs. Within a block the pointer sequence is
``p0 + k*8S mod 256``, so the shift amount is formed a cycle ahead. A raw
block sends row ``r`` as sector ``r``. When a block's last sector has been
accepted by its write port, the encoder reports the block's code with the
block's identifier to the output metadata unit.

Cascade and collectors
~~~~~~~~~~~~~~~~~~~~~~

A source region (16x16) produces exactly one N+1 block (8x8), one 4x4
quarter of an N+2 block and one 2x2 piece of the N+3 block, and no quad
crosses a region. The filter therefore works region by region, and the
cascade takes each region's N+1 block as it is completed.

- N+1: the collector forms the region's N+1 block as eight words and sends
  them to u_enc_l1, halves of a pair on consecutive cycles.
- N+2: the region's quarter is two words of one half of one N+2 block
  (``h = rx mod 2``, ``k = 2*(ry mod 2) + j``), sent as the region
  completes them. The other half of each pair comes from the other bank,
  so N+2 halves do not arrive on consecutive cycles. The four N+2 blocks of
  a tile are in assembly in u_enc_l23 from the first bank-A region to the
  last bank-B region, under tags 0 to 3 (``2*(ry >> 1) + (rx >> 1)``).
  The N+3 block takes tag 4 or 5 by the tile's parity.
- N+3: the eight pieces of bank A are held until bank B supplies their
  neighbours, and then sent as the N+3 block's eight words.

Block identifiers
~~~~~~~~~~~~~~~~~

Each block sent to an encoder carries its first sector's address
(``data_base_k + (64*t_k + b)*8``) and a 25-bit identifier that the encoder
returns with the code: bit 24 marks the last block of its output tile at its
level (the last block completed by the last source tile of that output
tile), bits 23..22 the level (1 to 3), bits 21..6 the output tile index
``t_k`` and bits 5..0 the block index ``b``.

Output metadata
~~~~~~~~~~~~~~~

The output metadata unit keeps each level's sector in assembly as eight
32-bit words of its SRAM (words ``8*(k-1) .. 8*(k-1)+7``). A word reads as
zero until its first code of the output tile arrives. When the code marked
last has been merged, the unit reads the eight words into a sector buffer,
sends it to ``md_base_k + t_k`` over write port 1 and clears the level's
words for the next output tile. Codes from the two encoders are taken in
turn.

Write port 1 arbiter
~~~~~~~~~~~~~~~~~~~~

u_enc_l23 and the output metadata unit share write port 1 through a
registered arbiter in the top. When both offer, they alternate, starting
with the encoder. The order of sectors on the port is otherwise free.

SRAM access schedule
~~~~~~~~~~~~~~~~~~~~

Every SRAM does at most one access a cycle.

================== ================================================================
SRAM               Accesses
================== ================================================================
tile buffer        a bank is written by the decoders (one word a cycle a slot)
                   or read by the filter, never both, by the bank flags
staging            the packer's read of both SRAMs has priority, on at most every
                   other cycle, and writes take the remaining cycles
source metadata    response writes (one word a cycle, eight a tile) have priority
                   over the request unit's code reads (two a region)
output metadata    one read-modify-write (two cycles) per code, or one read a
                   cycle while a sector is collected, or one clear a cycle
================== ================================================================

Clocks, resets and modes
------------------------

======= ====== ================= ==========
Clock   Port   Functional        Scan shift
======= ====== ================= ==========
clk     clk    680 ps (1.47 GHz) 10 ns
hclk    hclk   1250 ps (800 MHz) 10 ns
======= ====== ================= ==========

The two clocks are asynchronous. Uncertainty is 20 ps setup on clk, 35 ps on
hclk and 8 ps hold on both, in both modes. The modes are func and shift. In
shift, scan_en is 1 and both clock pins are driven at 100 MHz.

Port registers and the pass-through flops sit on one balanced branch of the
clk tree, within 30 ps of the mean register arrival at SS. The port budgets
count from that mean arrival, so a port register that is clocked later or
earlier than it takes the difference out of its port path.

Crossings
~~~~~~~~~

Only level signals cross, each through a two-flop mipg_sync:

================= ============ ===============================================
Signal            Direction    Use
================= ============ ===============================================
start request     hclk to clk  four-phase pair with the acknowledge
acknowledge       clk to hclk  job finished, decode error flag valid with it
core busy         clk to hclk  BUSY, not reset by hresetn
core reset        clk to hclk  STATUS.CORE_RESET, clears the request
fabric reset      hclk to clk  clears the acknowledge
================= ============ ===============================================

The configuration registers and the core's decode error flag cross as
qualified data. The configuration is stable while the request is high
(writes are refused while BUSY). The decode error flag changes only while
the core runs a job, before the acknowledge rises, and while the request is
low, at the next configuration copy or in the core's reset, after the
fabric has taken the acknowledge and dropped the request.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every flop is on a scan chain: 16 chains at the top and 2 inside each
encoder, with no chain crossing a clock domain. The RTL carries the scan
ports, with the outputs tied low, and the chains are stitched after
placement. Clock gates are the kit's ICG, with SE on scan_en.

Each unit has its own gate near the clock root, enabled from a register
while the unit has work or its domain is in reset. The data registers of
the memory ports' skid buffers and port registers, and of the skid buffers
to and from the encoders, sit behind two more gates. The read response
skid buffer takes beats from the L2 with no ready that could wait for a
gate, so its gate is open while a read is owed. The other gate is open in
the cycle after a valid towards or out of one of its skid buffers, and the
matching readies are masked by its enable. Their valids and readies stay on
the free clock. The unit interfaces (Clock gates) list each enable. Finer
gates are inferred by synthesis from register enables, and every data
register loads only when its data is valid. At least 90% of the flops sit
behind a gate. Every gate is enabled while its domain is in reset, and the
reset lasts at least two cycles after that, so a synchronous reset reaches
every flop.

Size
----

At LANES = 4 synthesis gives 153,912 standard cells and 39,155 flops over
all levels, besides the 14 SRAMs. The top has 112,606 cells and each of the
two encoder partitions 20,653. This is about twice the size target of about
80,000 cells. LANES = 4 is the smaller legal value (LANES = 8 came to
about 201,000 cells in the run record "Top: trial synthesis"), so the
parameter cannot bring the design nearer the target. The figures here come
from runs top-synth-4 and enc-synth-1 (run record "Synthesis by unit").

Cells are counted by instance name in the synthesized netlists, which are
flat but keep each unit's path in every name. An inverter or buffer that
synthesis names at the top level is counted with the unit that drives it,
because each of them sits on the inverted output of one of that unit's
flops. SRAMs and the partition instances are not counted as cells. A
lane's first estimate covers its tables and searches only, and the
estimates are worked out below.

.. list-table::
   :header-rows: 1
   :widths: 30 12 11 9 38

   * - Unit
     - First estimate
     - Cells
     - Flops
     - Size set by
   * - AHB slave (``u_ahb``)
     -
     - 1,668
     - 344
     - eight 35-bit bases, read data register
   * - Crossing and reset synchronizer (``u_cdc``, ``u_rst_sync``)
     -
     - 23
     - 14
     - six two-flop synchronizers
   * - Control (``u_ctl``)
     -
     - 418
     - 309
     - copy of the eight bases and the size
   * - Request unit (``u_rq``)
     -
     - 7,454
     - 2,100
     - 512-bit response register, record of 64 outstanding beats (384
       flops), metadata sector, descriptor, sector and region queues
   * - Decoder 0 (``g_dec[0]``)
     - 5,250
     - 16,258
     - 3,365
     - queue of eight sectors (2,048 flops), byte, pixel and channel
       shifts with four 256-bit pipeline registers
   * - Decoder 1 (``g_dec[1]``)
     - 5,250
     - 16,529
     - 3,365
     - as decoder 0
   * - Tile buffer (``u_tbuf``)
     -
     - 2,224
     - 521
     - 512-bit read register
   * - Filter lane 0
     - 4,800
     - 6,279
     - 468
     - 12 tables (3,420 cells), 3 searches (about 1,800 cells), pipeline
       registers, the region tag carried in lane 0 only
   * - Filter lanes 1, 2 and 3
     - 4,800 each
     - 6,054, 6,010 and 6,013
     - 347 each
     - as lane 0, without the tag
   * - Filter read sequencing (``u_flt``)
     -
     - 294
     - 127
     - tile-buffer read addresses
   * - Cascade N+2 lane
     - 4,800
     - 6,988
     - 905
     - a lane, and a 512-bit register that feeds it quads
   * - Cascade N+3 lane
     - 4,800
     - 6,273
     - 383
     - a lane
   * - Cascade tile index (``u_csc.u_tile``)
     -
     - 653
     - 206
     - output tile index of each level
   * - Cascade collectors (``u_csc``)
     -
     - 12,408
     - 6,531
     - N+1 block (2,048 flops), N+2 quarters (1,536), N+3 pieces
       (2,048), a word register to each encoder
   * - Output metadata (``u_omd``)
     -
     - 1,370
     - 501
     - 256-bit sector buffer
   * - Pass-through (``u_pt``)
     -
     - 2,328
     - 1,074
     - two stages of 536 data and side bits and a valid bit
   * - Read response skid buffer (``g_rsp_group``)
     -
     - 2,351
     - 1,048
     - two 512-bit entries
   * - Read request skid buffer
     -
     - 468
     - 147
     - two 72-bit entries
   * - Write port skid buffers (``u_wr0_skid``, ``u_wr1_skid``,
       ``u_md_skid``)
     -
     - 4,422
     - 1,755
     - two 291-bit entries each
   * - Encoder link skid buffers
     -
     - 3,888
     - 1,416
     - two 322-bit words to each encoder, two 29-bit codes back
   * - Write port 1 arbiter (``u_arb``)
     -
     - 932
     - 293
     - the port register of write port 1
   * - Unit clock gates, port registers and glue
     -
     - 1,301
     - 384
     - write port 0 and read request registers
   * - **Top**
     -
     - **112,606**
     - **26,297**
     -
   * - Encoder front (``u_front``)
     -
     - 2,261
     - 1,269
     - head and skid words, write data of both staging SRAMs
   * - Encoder range (``u_range``)
     -
     - 2,852
     - 719
     - minimum and maximum of eight tags
   * - Encoder table (``u_table``)
     -
     - 2,273
     - 1,728
     - header, address and identifier of 16 slots
   * - Packer (``u_pack``)
     -
     - 8,418
     - 1,682
     - the 520-bit window's shift, five 256-bit row, window and pair
       registers
   * - Encoder output (``u_out``)
     -
     - 2,958
     - 1,028
     - two-sector queue, port register
   * - Encoder glue, SRAM wrappers and gate
     -
     - 1,891
     - 3
     - logic that synthesis names at the partition's level
   * - **Each encoder partition**
     -
     - **20,653**
     - **6,429**
     -
   * - **All levels**
     - **67,000**
     - **153,912**
     - **39,155**
     -

Where the first estimate went wrong
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first estimate gave about 105,000 cells at LANES = 8. Half of it was
the 132 sRGB tables and 33 nearest-code searches of the 11 filter and
cascade lanes, and a fifth the four decoders with their input queues. At
LANES = 4 it came to about 67,000. With six lanes and two decoders at
LANES = 4 that splits as follows:

======================================= ============================= =========== ==========
Part                                    First estimate                Synthesized Difference
======================================= ============================= =========== ==========
72 tables and 18 searches in 6 lanes    52,500 x 6/11 = 28,600        31,417      +2,800
2 decoders with their queues            21,000 x 2/4 = 10,500         32,787      +22,300
everything else                         67,000 - 39,100 = 27,900      89,708      +61,800
total                                   67,000                        153,912     +86,900
======================================= ============================= =========== ==========

The tables and searches are close to the estimate: a table is 285 cells
and a search about 600. The miss lies in storage that the estimate sized
too small or did not count.

Each decoder was estimated with a queue of about four sectors (1,024 bits).
The queue holds eight (two head sectors and a ring of six), which is 2,048
flops. The row datapath is split for 680 ps into a byte shift, a pixel
shift and a channel shift with the base add. Two 256-bit registers sit
between the shifts, a third holds the even row of each pair and a fourth
the word for the tile buffer. A decoder thus has 3,365 flops and about
16,400 cells, three times its estimate.

Everything else comes to 89,708 cells, more than three times the 27,900
left for it:

========================================= ========
Part                                      Cells
========================================= ========
two encoder partitions                    41,306
cascade collectors and tile index         13,061
skid buffers and the write port 1 arbiter 12,061
request unit                              7,454
lane sums, alpha and pipeline registers   6,200
pass-through                              2,328
all other units                           7,298
========================================= ========

The two encoders alone exceed the share, with 12,858 flops between them.
The cascade holds every block for the encoders in 6,531 flops. Each port
and encoder link has a skid buffer with two copies of its word, 4,659
flops with the arbiter's port register, and the pass-through adds 1,074
flops (1,072 data and side bits and two valid bits). Beside its tables
and searches, each lane has its sums, its alpha path and about 350 flops of
pipeline registers, and the N+2 lane a 512-bit feed register.

Three costs come from the cell library and the flow, and apply to every
unit:

- The flops that synthesis maps to have an inverted output only, so most
  flops drive an inverter. Over all levels there are 28,156 inverters, 18%
  of the cells.
- Every register is kept under its name and polarity, so that equivalence
  and sign-off can pair them. A synthesis that was free to merge registers
  and to store them inverted gave 2,653 fewer cells (1.7%, top-synth-6 and
  enc-synth-3). Keeping the registers alone costs 221 flops but no cells to
  speak of (43, top-synth-5 and enc-synth-2).
- Synthesis infers a clock gate for about every six flops, 6,761 gate
  cells over all levels (4.4%).

Scan adds no cells, because each flop is swapped one for one for its scan
twin after the floorplan. It adds area only, which the floorplan counts.
