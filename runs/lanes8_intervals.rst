Tile intervals at LANES = 8 with the mended request unit
========================================================

We measured the tile interval of tiles whose detail sits in different
places, at LANES = 8 for the specification and at LANES = 4 for comparison
(run lanes8-intervals). The RTL was the released RTL with the mended request
unit (``rtl/mipg_rq.v`` with sha256
``f7e16a2374a81178b846ad55c779c187d51c53c1b4e7d0ae3c23b400cb6d1a34``) and
the mended control unit (``rtl/mipg_ctl.v``, sha256
``32142d15e92effcaede0faae25828bebbc8d484e73f4ad8880414d53bc916111``). For
LANES = 8 a copy of it had the top's LANES default set to 8, because the
bench may not override parameters. The released RTL of commit 9124578 was
measured the same way.

Every figure comes from the bench of commit ad48ba4 in Verilator at 680 ps,
seed 1, with ``+test=interval +case=NAME``, every port always ready, and the
read latency fixed at 40 cycles (``+latency_min=40 +latency_max=40``) or
drawn from the workload's 20 to 40. The raw cases are zero pixels with raw
blocks over code 0 blocks (tests document, "Cases"): raw_top and raw_bottom
have block rows 0 to 3 raw or at code 0, raw_left has columns 0 to 3 raw,
and raw_checker has bank B raw and bank A at code 0. The tile interval is
the bench's mean over consecutive tiles, and the longest single interval is
given after the slash.

LANES = 8
---------

The target is 144 cycles.

============ ============= ============= ============= =============
Case         Mended, 40    Mended, 20-40 Released, 40  Released,
                                                       20-40
============ ============= ============= ============= =============
workload     133.00 / 134  133.00 / 134  133.00 / 134  133.00 / 134
regions_7711 133.00 / 133  133.00 / 133  133.00 / 133  133.00 / 133
half_detail  156.71 / 159  156.71 / 159  156.71 / 159  156.71 / 159
checker      173.57 / 175  173.57 / 175  173.57 / 175  173.57 / 175
raw_top      166.00 / 166  166.00 / 166  166.00 / 166  166.00 / 166
raw_bottom   166.73 / 167  166.73 / 167  166.33 / 167  166.33 / 167
raw_left     151.13 / 152  150.93 / 152  152.33 / 158  151.13 / 155
raw_checker  188.73 / 189  188.73 / 189  197.53 / 201  190.60 / 198
============ ============= ============= ============= =============

Only the workload and regions_7711 meet the target. Every tile whose detail
is uneven across the regions of a bank misses it, and on the mended RTL the
read latency moves no case by more than 0.2 cycles. That is the limit that the specification
gives for LANES = 8: a region takes 8 decode cycles, and the port can run
ahead of the decoders only by their input queues. half_detail matches the
specification's 156 cycles. checker takes 173.57 against the specification's
"about 171" (the run record "Testbench at both LANES values" had 170.57 on
an older RTL). raw_checker, with all the data in one bank, is the worst at
188.73. The mended request unit takes 8.8 cycles off raw_checker at latency
40 and about 1 off raw_left, and leaves the other cases within 0.4 cycles.

The whole bench (15 runs) also passes on the LANES = 8 copy of the mended
RTL, where the detail and raw_detail runs print their figures without
holding them. raw_detail there gives 188.73, 151.13 and 166.73 cycles for
raw_checker, raw_left and raw_bottom at latency 40, and 188.73, 149.53 and
166.73 at latency 1.

LANES = 4
---------

The target is 272 cycles.

============ ============= ============= ============= ============= ============= =============
Case         Mended, 40    Mended, 20-40 Mended, 1     Released, 40  Released,     Released, 1
                                                                     20-40
============ ============= ============= ============= ============= ============= =============
raw_checker  261.07 / 262  261.07 / 262  261.07 / 262  274.27 / 279  266.53 / 277  261.07 / 262
raw_left     261.07 / 262  261.07 / 262  261.07 / 262  274.27 / 279  267.20 / 286  261.07 / 262
raw_bottom   261.07 / 262  261.07 / 262  261.07 / 262  275.00 / 280  270.80 / 280  261.07 / 262
raw_top      261.07 / 262  261.07 / 262  261.07 / 262  261.07 / 262  261.07 / 262  261.07 / 262
============ ============= ============= ============= ============= ============= =============

At LANES = 4 the mended RTL meets the target on every raw case at every
latency, with no interval above 262. The released RTL misses it at latency
40 on the three cases where code 0 regions follow raw ones inside a bank.
At 20 to 40 its mean stays under 272 but single intervals reach 286.
workload, regions_7711, half_detail and checker take 261.00 to 261.14 on
both RTLs at all three latencies.

Not run
-------

No run used read or write back-pressure, another seed, the four-state
simulator or a netlist. The LANES = 8 copy was not synthesized, and the
latency of 1 cycle was run at LANES = 8 only through the raw_detail run.
