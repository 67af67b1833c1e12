Testbench at both LANES values
==============================

The full testbench was run on the RTL at LANES = 4 (built) and at LANES = 8
(a copy of the top with its default changed, since the bench may not
override parameters), in Verilator, on commit 338c9b5. Every run passed at
both values:

============================ ============ ============ ===========
Run                          LANES = 4    LANES = 8    Result
============================ ============ ============ ===========
workload (tile_cycles)       261.00       133.00       both pass
quarter (tile_cycles)        1032.80      546.40       both pass
detail: half_detail          261.00       156.29       both pass
detail: checker              261.00       170.57       both pass
detail: regions_7711         261.00       133.00       both pass
idle, faults, sizes (two
seeds), core_reset,
fabric_reset, ahb, stalls    .            .            both pass
============================ ============ ============ ===========

The targets are 272 cycles at LANES = 4 and 144 at LANES = 8. At LANES = 8
the half-detailed and checkerboard tiles miss, as the specification says
they must, because the port can run ahead of the decoders only by their
input queues. The bench holds them to the target only at LANES = 4.

Before the decoder's input queue went from 4 to 8 sectors and its
descriptor queue from 4 to 8 blocks, the same runs gave:

============================ ============ ============
Case                         LANES = 4    LANES = 8
============================ ============ ============
workload                     351.27       160.00
half_detail                  357.57       188.00
regions_7711                 362.43       164.57
============================ ============ ============

The decoders were starved. Each one wrote about 0.73 words a cycle instead
of one, idle for lack of sectors about 12% of the cycles and waiting for the
next header about 15%, while response beats waited at the port because the
credit check held them. With four descriptors per decoder the request unit
could run only about 32 decode cycles ahead, less than the memory latency.
