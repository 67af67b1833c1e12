Floorplan
=========

The block is laid out in two levels. The encoder, ``mipg_enc``, is
hardened on its own and placed twice in the top, ``mipg``: ``u_enc_l23`` in
the north-west corner and ``u_enc_l1`` mirrored in the north-east corner.
Everything else follows the data. Read data enters at the middle of the
north edge, fans out to the tile-buffer slices along the south edge, comes
back north through the cascade and leaves through the encoders and the two
write ports, which sit above them.

.. image:: images/mipg_place.png
   :width: 600

Sizing
------

The specification asks for a starting utilization of 62%, with the outline
fixed at RTL freeze. The starting utilization is counted on the netlist at
the floorplan, with each ``DFFHQNx<n>`` at the area of its ``SDFHx<n>``
scan twin, since scan flops replace the plain ones right after the
floorplan, and with each partition instance at its own cells and SRAMs.

The floorplan scripts size the cores by this rule, except that the top
grows its cells by what placement adds::

   core area = (cell area after scan x placement growth + macro area) / 0.62

Port buffers, fanout buffers and timing repair grew the cell area by 14.4%
on the first outline (top-23) and by 12.4% on a larger one (top-25), so the
top was sized with a growth of 1.124 (``PLACEMENT_GROWTH``). The encoder's
outline is sized on its cells alone. The outline fixed at RTL freeze is
therefore about 8% larger than 62% on the netlist gives, and the top starts
below the specification's band (60.5% to 63.5%):

================================= =========== ===========
Area (um2)                        mipg_enc    mipg
================================= =========== ===========
cells after scan, taps included   4,082       19,098
SRAMs, own level                  3,112       13,151
partitions' contents (2 x 7,194)  .           14,388
sum on the netlist, all levels    7,194       46,637
core as built                     11,547      80,838
starting utilization              62.3%       57.7%
================================= =========== ===========

The outline is a locked goal and is not resized, so the starting
utilization of the top stays a listed miss (``signoff/pending``). The
floorplan check reports both figures. The figures above are from the
floorplan check on top-60 (clean-10), the RTL of commit b9bf4b7 at LANES = 4, the
value built.

The top's core is a 1.6:1 rectangle with its long edges north and south.
Its height is rounded up to the 2.16 um step on which macros are placed
(below), and the width follows as 1.6 times the height on a 0.432 um step:
224.64 x 359.86 um. A margin of 1.08 um all round takes the pins, so the die
is 226.80 x 362.02 um (82,105 um2).

RTL freeze
----------

The RTL was frozen at commit fd23864, the change that gave each unit's
clock gate an enable of its own. From then on an RTL change needs a reason
from a report, a review or a failing test. The outline that the 62%
starting utilization gives on that RTL is fixed with it:

================ ======================= ==================== ==========
Level            Die (um)                Die area (um2)       Run
================ ======================= ==================== ==========
mipg             362.016 x 226.800       82,105               top-30
mipg_enc         119.880 x 98.280        11,782               top-30
================ ======================= ==================== ==========

The top's core is 359.856 x 224.640 um (80,838 um2). Three RTL changes
followed the freeze: at commits 31270b0 and c277d85, both for the
quarter-load miss of the power check, and at commits c51164f and b9bf4b7 for the two
faults of the design review's P rows. The floorplan scripts still derive
the outline from the netlist, and each later netlist rounds to the same
core, which the locked goal on the die area holds.

The first estimate in the plan was 285 x 178 um, for about 80,000 cells in
all. Synthesis gives 112,509 cells in the top and 20,461 in each encoder,
153,431 in all, which is what the larger outline holds. At LANES = 8 the
top came to 160,814 cells, in a synthesis that still used the full adder
cell.

Encoder partition
-----------------

The encoder's height is set first, so that two of them fit side by side in
the top's north band with room between them for the read port. At 97.2 um
(360 rows) the width comes to 118.8 um, and the two blocks take 238 um of
the top's 360.

The two staging SRAMs stand upright at the west and east ends of the core,
flush with its edge, with their pins turned to the logic between them (the
west one mirrored). The channel between them is 49 um wide, and bands of
logic about 25 um high run above and below them across the whole width.
The write port's pins (``wr_*``, its ready included) are on the north
edge towards the top's port registers. All other pins, the word input, the code output and the
controls, are on the south edge, where the cascade and the output metadata
unit are. Both groups stay within the channel.

The partition routes signals on M2 to M6. Its grid ends on M7, whose straps
are its supply pins, and its abstract blocks M1 to M7 over the whole
outline, so that no wire of the top crosses it.

.. image:: images/mipg_enc_route.png
   :width: 400

Top
---

The top's core has three bands.

North band
   A strip of 15.12 um along the north edge holds the write-port registers
   and the port 1 arbiter, so that the output metadata unit reaches
   ``mem_wr1`` along it. The partitions stand directly below the strip in
   the two corners. Between them, under the strip, the two metadata SRAMs
   stand against the partitions' inner edges with their pins turned to the
   middle: the output metadata SRAM beside ``u_enc_l23`` and write port 1,
   the source metadata SRAM beside ``u_enc_l1``. The read port's registers,
   the request unit and the decoders fill the open channel between them.
   The SRAMs first stood 40 um apart in the middle, which left a channel of
   26 um beside ``u_enc_l1`` where the read path and write port 0 met, and
   global routing overflowed there (run record "Top: clock tree and global
   route").

South band
   Slot ``s`` of the tile buffer feeds lanes ``2s`` and ``2s+1``, so its two
   SRAMs form a slice with one decoder and two lanes, and the 1024-bit read
   path never leaves its slice. The core is cut into LANES/2 slices. Each
   slice stacks its SRAMs in a column on the south core edge with their
   pins towards the slice's logic: on the west side of the slice in the
   west half of the core and on the east side in the east half, so that the
   two middle slices share one wide stretch of logic. At LANES = 4 a slice
   holds slots ``s`` and ``s+2`` in two columns, one at each side.

Middle band
   The cascade and the N+1 collector sit between the SRAM columns and the
   partitions, a band of about 9 um at LANES = 4 that widens into the logic
   between the columns.

The floorplan script finds every macro by its master and instance name
(``g_slot[s].u_bank_a`` and ``u_bank_b`` in the tile buffer, ``u_omd`` and
``u_rq`` for the metadata SRAMs, ``u_enc_l1`` and ``u_enc_l23``), and counts
the slices by the decoders (``g_dec[d]``) in the netlist, so the same script
serves both values of LANES.

The pass-through registers are held to two columns of 10.8 um, level with
the pins. The neighbour may drive new data on every cycle, valid or not,
while the stages load only on a valid beat, so the leg from the west pins
to stage 1 switches about twice as often as the others and is kept short.
Stage 1 (``u_pt.stage_*``) stands in the first column of logic east of the
tile buffer's western SRAMs, about 37 um from the edge, and stage 2
(``u_pt.out_*``) a quarter of the width in from the east edge. The leg
between the stages then has its whole cycle for about 235 um, and the leg
to the east pins half a cycle for about 90 um. Other cells may share the
columns. Until top-30, stage 1 stood a quarter of the width in from the
west edge, which made the pin leg about 90 um long. The columns first
stood at the nearest edges of logic to a third of the width, which made the
pin legs 135 um long and the middle one 81 um, and the pin legs missed
setup by up to 16 ps at global route.

The legs from the stage registers are buffered by plan after global
placement. Each register's inverter is placed beside it, and a BUFx4f
follows every 110 um or less on the line to the far load. These cells and
the input legs are kept from the later repairs, except that hold repair
may pad the input legs. Left to repair, the leg between the stages carried
about seven cells a bit, and the top drew about 3 mW more at every
load (top-37 against top-39).

Macros are placed on a 2.16 um step in y, where the 0.27 um rows and the
0.048 um M4 tracks of their pins meet, and on a 0.432 um step in x, rounded
towards the inside of the core. Rows stop 2.16 um short of every top-level
macro and 1.08 um short of the partition's SRAMs. Taps are at most 25 um
apart, against the kit's 30 um limit.

Pins
----

========== ===================================== ==============================
Edge       Ports                                 Where
========== ===================================== ==============================
north      ``mem_rd_*``, ``clk``, ``rst_n``      100 um centred on the middle
north      ``mem_wr1_*``                         above ``u_enc_l23``
north      ``mem_wr0_*``                         above ``u_enc_l1``
south      ``ahb_*``, ``hclk``, ``hresetn``,     the widest stretch of logic
           ``irq``, ``scan_*``                   between SRAM columns
west       ``pt_in_*``                           4 to 90 um above the core edge
east       ``pt_out_*``                          level with the matching
                                                 ``pt_in`` bit
========== ===================================== ==============================

North and south pins are on M5 and M7, west and east pins on M4 and M6.
Each ``pt_out`` bit is placed as the mirror image of its ``pt_in`` bit, so
the neighbours on both sides can abut. The pass-through wires run east and
west on M4 and M6, and over the SRAM columns on M6, since the SRAMs block
only M1 to M4.

Power grid
----------

======= ============ ========== ============================================
Layer   Width (um)   Pitch (um) Use
======= ============ ========== ============================================
M1, M2  0.018        0.54       rails along the rows
M5      0.12         5.4        straps, also over the SRAMs' M4 supply pins
M6      0.288        5.4        straps
M7      0.544        5.4        partition: straps and supply pins
M7      0.544        10.8       top: straps between the signal tracks
M8      2.0          8.0        top only, across the partitions
M9      2.0          8.0        top only, fed from the bumps
======= ============ ========== ============================================

In the partition the M5 straps are shifted so that one stands at the west
edge of the channel between the staging SRAMs. With the straps 0.3 um into
the core, the rows there ended 3 um from the nearest strap, and a clock
buffer placed at that edge dropped 0.564% of the supply (enc-12). Shifted,
the partition dropped 0.40% on VDD and 0.37% on VSS (enc-13).

The vias between M6 and M7 are set 78 nm apart and those between M8 and M9
114 nm apart, because the default arrays break the via spacing rule. The
kit gives M8 and M9 no resistance, so the flow gives them the values of the
extraction rules (8.4e-3 and 8.9e-3 in the units of the kit's RC script).

The static drop is shared between the levels, 2.5% of the supply at the top
and 0.5% inside the partition, because the two add up. The top is fed from
bumps at a pitch of 50 um for each rail, the VSS bumps shifted by half a
pitch. Each bump is a pad of 16 um on M9 and feeds the straps of its net
that run under it, which the drop analysis takes as points 4 um apart
along each of those straps. The partition is fed through its M7 pins,
under the top's M8 straps. With M8 and M9 straps of 1.6 um every 25 um and
one feed point a bump, the top dropped 6.1% on VDD and 6.6% on VSS
(top-19), nearly all of it in the global straps and at the feed points,
so the straps are now 2.0 um (the widest that the kit allows on M8 and M9)
every 8 um. The top then dropped 1.41% on VDD and 1.43% on VSS (top-22).

Clock tree
----------

Both levels build their trees with SS and FF loaded, a skew limit of
25 ps and clock wires priced on M5, and repair hold at FF with a margin of
10 ps. Synthesis maps every clock gate to the RVT ``ICGx1``. The scan step
moves each gate to the LVT flavour, whose enable setup at SS is 41 ps
against 57 ps, because the inferred gates sit one or two levels above
their registers and some take their enable from a port. From the tree on,
repair may move a gate on to SLVT or resize it.

SRAM clock lead
~~~~~~~~~~~~~~~

An SRAM is clocked ahead of the registers that drive it, so that its 50 ps
of hold is met without delay cells on its inputs. The lead is the mean
clock arrival at those registers less the SRAM's own, taken with the late
arrivals at SS and the early ones at FF. Four checks bound it, with the
SRAM model's arcs (50 ps setup and hold, 218 ps clock to output, all with
10% of derate since the model is typical only):

- hold into the SRAM at FF: the lead plus the shortest input path must
  cover 50 ps of hold, 8 ps of uncertainty and the late and early spread
  of the two clock branches (about 25 ps at the output-metadata SRAM).
  That SRAM's write data comes from a register through one inverter,
  about 37 ps at FF, and on top-40 it met hold by only 7 ps at 46.6 ps of
  lead, so repair padded it with 32 delay cells. The tile buffer's inputs
  pass through more logic and need less;
- setup into the SRAM at SS: the lead plus the longest input path must stay
  under 680 ps less 50 ps of setup, 20 ps of uncertainty and the same
  spread. The write data of the tile buffer comes through the decoders'
  last mux, so this is the bound there;
- hold at the registers that take the SRAM's data, at FF: the lead must
  stay under the clock to output (196 ps with derate) less their hold and
  uncertainty, about 150 ps. This never binds;
- setup out of the SRAM at SS only gains from the lead.

A lead made of buffers alone keeps about 0.45 of its SS value at FF, which
is where the plan's 90 ps at SS for at least 40 ps at FF came from. Our
branches also carry wire, which keeps its delay at FF, so their FF lead is
0.42 to 0.55 of the SS one and no single SS figure holds both corners.
The window is therefore set for each SRAM from its own paths. At FF the
lead must be at least 40 ps and leave 10 ps of hold slack on every input
with no delay cell in its fan-in. At SS it must leave 10 ps of setup slack
on every input. Inside the window the tree step aims at 90 ps at SS. It
keeps 20 ps of hold slack at the tree so that 10 ps remain after routing,
which the clock report checks (project checks document, "Clock
reports").

The clock pin is taken off before the tree is built. Afterwards the
SRAM's clock gate is copied for it, with the same enable and test enable,
and the copy is fed from the free tree at the net, with any delay buffers
ahead of it, that puts the lead inside the window nearest 90 ps at SS.
On the routed top every SRAM is inside its window, and no SRAM input has a
hold cell in its fan-in. Leads and slacks are in ps, from the clock report
of top-60 in clean-11 (SS and FF each in a session of its own). The most
at SS is the lead that would leave 10 ps of setup slack, and the least at
FF the larger of 40 ps and the lead that would leave 10 ps of hold slack:

============================== ======== =========== ======== ============ ======== =========
SRAM                           Lead SS  Most at SS  Lead FF  Least at FF  Hold FF  Setup SS
============================== ======== =========== ======== ============ ======== =========
``u_omd.u_md_sram``            84.6     381.4       46.3     40.0         21.7     306.8
``u_rq.u_md_sram``             93.5     332.3       47.4     40.0         19.2     248.8
``u_tbuf.g_slot[0].u_bank_a``  90.9     143.7       44.7     40.0         78.1     62.8
``u_tbuf.g_slot[0].u_bank_b``  86.5     251.5       45.0     40.0         50.6     175.0
``u_tbuf.g_slot[1].u_bank_a``  92.1     220.9       48.9     40.0         52.4     138.8
``u_tbuf.g_slot[1].u_bank_b``  100.3    161.0       49.6     40.0         85.5     70.7
``u_tbuf.g_slot[2].u_bank_a``  83.0     164.3       44.0     40.0         52.7     91.3
``u_tbuf.g_slot[2].u_bank_b``  90.9     316.3       47.0     40.0         23.9     235.4
``u_tbuf.g_slot[3].u_bank_a``  97.1     286.3       49.6     40.0         28.7     199.2
``u_tbuf.g_slot[3].u_bank_b``  95.3     190.8       51.3     40.0         69.3     105.5
============================== ======== =========== ======== ============ ======== =========

In the encoder (enc-21) the two SRAMs lead by 100.4 and 107.1 ps at SS and
by 51.1 and 52.4 ps at FF, with at least 29.6 ps of hold and 278.6 ps of
setup slack on their inputs.

The partition's own tree has a latency of 232 to 250 ps at SS (enc-21),
which its timing views carry. The top's tree reaches the partitions' clock
pins that much earlier than its own registers. At the top the tree builder may also
copy a clock gate, so that each copy drives a shallow subtree and sees the
clock later. The pass-through gates take their enable from ``pt_in_valid``
at half the cycle, and without copies they missed by 30 ps.

Routing
-------

The partition routes signals on M2 to M6 and clocks on M4 to M6. The top
routes signals on M2 to M7. Over each partition the top adds a routing
blockage on M1 to M7, 0.2 um inside the outline, since the partition's
pins reach 0.084 um into it. Global routing takes a quarter of each
layer's tracks off for detailed routing. Fill cells close the rows after
routing, without decaps, whose metal could break spacing to the wires.

Scan
----

The top has 16 chains. Chains 0 to 14 hold the clk flops, and chain 15 the
hclk flops. Each encoder has two chains of its own, and each of these joins
one of the top's clk chains as a single link. The chains are stitched by
location after the first global placement. A clock domain is
cut into as many vertical bands as it has chains, and each chain runs north
through the west half of its band and back south through the east half, so
that both of its ends are near the scan ports on the south edge. An
encoder's chain goes where its chain turns, in the north band, and every
band holds at least 16 of the top's flops besides. Without that rule a
band held an encoder's chain alone, and both of its port wires crossed the
die (201 ps of setup missed at functional speed at the clock tree step of
top-25). No chain ends on the first stage of a synchronizer.
