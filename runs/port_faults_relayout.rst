Top: two faults at the ports, mended and laid out again
========================================================

Two faults of release 1.1 were shown by new bench runs (design review, rows
P1 and P2). Both are RTL faults of the top, so the encoder partition is
unchanged (byte for byte enc-20) and only the top was laid out again, as a
new run from synthesis on the outline fixed at RTL freeze.

Faults and mends
----------------

The detail run now also runs three 8 x 2 surfaces whose blocks are raw or code 0 in
halves of the checkerboard or of the tile, at read latencies of 40 and 1.
On the released RTL the tiles took up to 275 cycles at latency 40:

.. code-block:: text

   FIGURE raw_checker_latency40_tile_cycles 274.27     (released RTL)
   FIGURE raw_checker_latency40_tile_cycles 261.07     (commit c51164f)

The last sector of bank B had no partner, and the request unit held it for
its full 31-cycle wait because regions were still on the way, although
none of them carried data. Decoder 1 then waited for it at row 7 of its
block. The mended request unit holds a lone data sector only while a
partner is sure to come before its decoder can need it (specification,
"Fetch order"). A first form of the mend hung a job when the read-request
port was back-pressured, because regions without data could be taken
while the sector waited and filled its decoder's descriptor queue behind
it. The rule therefore also ends the wait once any region has been taken
behind the sector. workload still takes 1,980 requests for 3,956 sectors,
4 of them alone.

The faults run now also drops rst_n at every clk cycle from the last write of a job with
one faulty block until its done handshake is over. On the released RTL 29
of 64 trials ended with DONE and ERR_DECODE 0, because rst_n cleared the
core's decode error flag while the acknowledge was already in the fabric's
synchronizer. The flag is now cleared only while the fabric's request is low, at the
next configuration copy or in the core's reset, and all 64 trials end with
DONE and ERR_DECODE, or with ERR_START alone. A first form of the mend
cleared it only at the configuration copy, which left the flag unknown
from power-up to the first job, and the control unit's four-state bench
failed on it ("control output unknown").

Layout
------

The new netlist has 112,476 cells in the top (112,618 before) and 26,293
registers (26,297). Its first layouts missed setup after global route by
50 to 101 ps, where the released RTL, rebuilt on the same machine as
top-54, gave every figure of top-50 again:

============================ ============ ============ ============ ============
Figure                       top-54       top-52       top-53       top-55
============================ ============ ============ ============ ============
RTL                          9124578      first mend   c51164f-1    c51164f
global-route script          as before    as before    as before    hold first
placement setup (ps)         +20.4        .            +13.1        +33.1
clock tree setup (ps)        +8.9         +6.0         +2.3         +13.0
global route setup / hold    +16.4 / 10.0 -101.3 / 10  -50.2 / 9.5  +12.1 / 9.9
routed, before ECO           +21.9 / -0.0 .            -40.5 / 7.5  +11.6 / 8.1
final setup / hold (ps)      +15.1 / +4.6 +0.0 / +8.5  +0.3 / +7.5  +11.6 / +8.1
hold buffers, global route   6,291        .            5,478        7,865
============================ ============ ============ ============ ============

top-52 had the first form of the lone-sector mend, and top-53 the same
rule written with shallower terms (commit c51164f without the
taken-behind term). Both read the same in every bench run.

The cause was in global route, not in the RTL. Its setup repair took
top-53 from -51.4 to +16.5 ps and was then taken back:

.. code-block:: text

   [INFO RSZ-0046] Found 211 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -5.888 | -43.996 | u_pt.stage_data\[461\]$_DFFE_PP_/D
   [INFO RSZ-9930] The repair is taken back (WNS 16.547, TNS 0.0, area -0.2%): it cost hold slack.

The hold misses lie on the pass-through's stage-1 inputs, whose legs are
kept from every repair but hold repair (``flow/pass_through.tcl``). Setup
repair cannot pad them, and counted them against itself. On top-54 the
same step found no hold miss there, which is why the released layouts
never showed it. Global route now repairs hold once, at a margin of 0 and
with the input legs free, before setup repair. On top-53's clock-tree
database that gave +7.2 / +9.9 ps at global route (7,124 hold buffers).
Repeating setup and hold repair after the take-back instead gave +4.2 /
+10.0 ps (7,181). top-55 is the full run with the hold-first step, and it
needed no ECO.

Not done: the extra hold buffers were not traced by net. The grt
experiments on top-53's database were run once each, outside the build.

On top-55, the sign-off command's slack and electrical checks alone read
+15.3 ps of setup at SS and +7.1 ps of hold at FF in the functional mode,
the project's power check 14.1% at idle and 39.3% at quarter load (14.85
and 41.39 of 105.28 mW), and the equivalence proof of the final top
netlist passed.

A local CI run on top-55's commit then failed in the control unit's
four-state bench: the decode error flag, with no reset at all, stayed
unknown from power-up to the first job. Commit b9bf4b7 clears it in reset
while the fabric's request is low, and the top was laid out once more.

Pass-through input legs
-----------------------

On b9bf4b7 (top-56) global route ended at -1.4 ps and detailed routing at
-13.6 ps, with all 22 misses on pass-through stage-1 inputs:

.. code-block:: text

   pt_in_data[280] (in)                      759.5
   input765/Y        BUFx2_ASAP7_75t_L       810.7
   hold143127/Y      HB1xp67_ASAP7_75t_L     842.2
   hold124991/Y      HB4xp67_ASAP7_75t_L     924.1
   hold149592/Y ... hold150918/Y (three HB1xp67)   1014.3
   slack (VIOLATED)                          -23.3   (SS alone, one session)

Five hold cells give 200 ps at SS on a leg whose hold slack at SS is
166 ps. The legs are kept from every repair except hold repair, so neither
global route's setup repair nor the ECO could take that padding out, and
the ECO took its repair back (-17.8 ps). All runs below start from
top-56's databases:

============================================================ ====================== =========
Change on top-56's databases                                 Setup / hold (ps)      Routing
============================================================ ====================== =========
ECO as before (top-56)                                       -17.8, taken back      .
ECO, legs free for setup repair, margin 0 (top-57)           -0.6 / +6.1            0
ECO, legs free, margin 5 (top-58)                            -6.4 / +6.1            3
ECO, legs free, margins 2, 6, 8 and 10                       -6.7, -0.3, back, +5.0 1 to 21
global route as released, no hold first                      -124.2 at global route .
global route repeating setup and hold repair                 -22.9 routed           .
global route ending with setup repair, legs free (top-59)    +3.0 / +5.7 final      0
============================================================ ====================== =========

Margin 12 gave +0.1 ps with 5 routing violations, and margin 8 was taken
back.

With the legs free, the ECO's repairs reached +5 to +10 ps, but routing the
touched legs again cost 5 to 12 ps and left up to 21 routing violations at
margin 10, so none of those ECOs was clean. The ECO keeps the legs free at
a margin of 0, its best routed figure. Global route now ends with one more
setup repair with the legs free, aiming 15 ps past the target. On top-59
that repair was itself taken back by the tool, after 17 hold cells:

.. code-block:: text

   [INFO RSZ-9930] The repair is taken back (WNS -40.451, TNS -1002.8, area +0.6%): timed in full, it ended worse than it began.

top-59 then routed at +3.0 ps with no violation, where top-56 routed at
-13.6 ps from the same clock-tree database. The difference is therefore
not shown to come from that step. It is the layout signed off below.

Not done: the grt and ECO variants were run once each, outside the build,
and the padding on the pass-through legs was not traced leg by leg.
