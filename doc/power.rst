Power report
============

Estragon-MIPG draws most of its power in the datapath of a running job:
the two block decoders, the filter lanes, the cascade and the tile buffer,
with the clock tree behind the unit gates that open for them. Between jobs
the unit gates close, and what is left is the pass-through bus, the part of
the clock tree that runs on every cycle and the read response pins. The
specification bounds standard-cell power at idle and at a quarter of the
full tile rate, each as a share of full load, at TT (0.7 V, 25 C) with
activity from the testbench. SRAM power is reported apart from it.

Every figure here comes from the current layout, top-60, and its encoder
enc-21, on the routed netlists of both levels with their extracted SPEF.
The level totals are those of the power check (``make power-loads``,
project checks, "Power at three loads") in the clean-checkout runs clean-10
and clean-11, which gave the same figures. The split of the top by group
and by unit comes from ``scripts/power_units.tcl`` on a build of the same
commit with the same final DEFs, SPEF and activity files.

Load points
-----------

Each load point is one run of the top-level testbench (testbench notes,
"Runs") on the gate-level netlists, with seed 1 and clk at 680 ps. The
bench prints the start and end of its window, and a second simulation
records the activity inside it. The full and quarter windows run from the
START write to the end of the job. The idle window is 4,000 clk cycles with
no job, after a short job has finished.

========= ========== ============================== ============ ========== =============
Load      Bench run  Traffic                        Window start Window end Tile interval
                                                    (ns)         (ns)       (cycles)
========= ========== ============================== ============ ========== =============
full      workload   the workload case (16 tiles),  233.3        3322.1     261.00
                     tiles back to back
quarter   quarter    the same case, each tile's     169.6        11624.6    1032.47
                     data held back by four target
                     intervals
idle      idle       no job, after size_1x1         660.8        3380.8     .
========= ========== ============================== ============ ========== =============

In all three runs the bench drives a pass-through beat on about half of
the cycles and new random data on ``pt_in_data`` in every cycle. The L2 model
also puts random data on the read response pins in every cycle that
carries no beat. Both switch logic in the top whatever the load.

The check counts the pins of the top and of both encoder instances that
take their activity from the recorded file, and fails below 99%. At every
load all 834,695 pins are annotated.

Standard-cell power
-------------------

The total of each level adds the sequential, combinational and clock
groups of its power report, as the check does. Figures are in mW.

====================== ======== ======== ========
Level                  Full     Quarter  Idle
====================== ======== ======== ========
top (``mipg``)         89.90    36.91    14.60
``u_enc_l1``           10.61    3.09     0.18
``u_enc_l23``          5.78     1.70     0.18
all levels             106.29   41.70    14.96
share of full load     .        39.2%    14.1%
specification's limit  .        40%      15%
====================== ======== ======== ========

Both limits are met. With full load unchanged, quarter load can grow by
0.82 mW and idle by 0.98 mW before the limits are reached. The README
keeps an aim of 13.9% or less for idle, at least a point under the limit,
and idle is 0.19 mW above it.

The encoders were not run through the unit script, so they are given by
level only. Each has its own unit gate, which closes while the partition
is idle, so an encoder draws little more than leakage and the clock pin of
that gate between jobs.

Top level by group
~~~~~~~~~~~~~~~~~~

The clock group of the power report is split here into the clock tree
buffers (with the SRAM clock delay cells) and the clock gates. The sums
are taken over every instance, so they can differ from the check's top
figure by a few hundredths of a mW.

================= ======= ======== ======== ========
Group             Cells   Full     Quarter  Idle
================= ======= ======== ======== ========
clock tree        1,008   17.09    7.63     2.23
clock gates       4,613   10.55    4.27     1.30
registers         26,293  23.18    8.61     2.97
combinational     129,778 39.12    16.43    8.10
total             161,692 89.93    36.94    14.59
================= ======= ======== ======== ========

Fill, tap and decap cells draw no power and are not counted.

Top level by unit
~~~~~~~~~~~~~~~~~

A unit's row holds its own cells, its clock gates and the cells that the
flow added behind its outputs (repair, hold and port buffers, and the
inverter behind each register), which the unit script charges to the unit
that drives them. The clock tree buffers are left out, because the group
table gives them. The pass-through row also takes every cell on its legs,
traced in the top's netlist from the ``pt_in`` pins and from the stage
registers through buffers and inverters. The unit script itself files the
repeaters on those legs (``pt_repeater*``) and the cells behind them under
the top's registers, so they are moved here. The last row covers the
control unit, the AHB slave, the crossing, the output metadata unit, the
unit gates and the top's other port registers.

========================================================== ======== ======== ========
Unit                                                       Full     Quarter  Idle
========================================================== ======== ======== ========
block decoders (``g_dec[0]`` and ``g_dec[1]``)             23.22    6.49     0.17
filter with its four lanes (``u_flt``)                     12.85    3.59     0.07
pass-through (``u_pt``, its legs and pins)                 9.40     9.44     9.42
cascade (``u_csc``)                                        9.32     2.71     0.15
tile buffer (``u_tbuf``)                                   7.47     2.07     0.06
request unit (``u_rq``)                                    3.73     1.20     0.05
read response skid buffer and its pins (``g_rsp_group``)   3.32     2.38     1.94
port and encoder skid buffers, write port 1 arbiter        2.09     0.68     0.12
everything else                                            1.46     0.75     0.39
========================================================== ======== ======== ========

The quarter run does the same work as the full run in 3.7 times the
time. Units whose gates follow their work therefore fall to 28 or 29% of
their full-load figure, as the decoders, the filter, the cascade and the
tile buffer do, and the request unit to 32%. The clock tree falls to 45%,
because part of it runs on every cycle (below). The read response path
keeps 72%, because its pins switch with or without a beat and its data
gate stays open while a read is owed, which at quarter load is nearly all
the time. The pass-through does not move at all.

What idle is made of
--------------------

Idle is the tight limit. Three items make up 94% of the top's idle
figure, and none of them depends on the load:

================================================ ====== ============
Item at idle                                     mW     Share of top
================================================ ====== ============
pass-through, its legs and pins                  9.42   65%
clock tree buffers above every gate              2.39   16%
read response skid buffer and its pins           1.94   13%
================================================ ====== ============

The first is the pass-through. Its stage registers load only on a valid
beat, but its input legs follow ``pt_in`` in every cycle, and the legs from
stage 1 across most of the core and from stage 2 to the east pins are
long. The input ports take the smallest LVT buffer, and 1,601 repeaters
stand at most 150 um apart on the legs from the stage registers. The
pass-through splits as follows, within 0.03 mW of the same at every load:

===================================================================== ======
Part of the pass-through at idle                                      mW
===================================================================== ======
input legs, from the ``pt_in`` pins to stage 1                        1.08
legs from the stage registers (inverters, repeaters, output buffers)  5.17
stage registers                                                       2.23
their clock gates, enabled by ``pt_in_valid``                         0.94
===================================================================== ======

The repeaters alone draw 3.45 mW, and the input legs carry 1,076 hold
cells, which draw 0.43 mW. These are hold padding for the port budget,
whose minimum input delay of 0 ps counts from the mean clock arrival.

The second is the part of the clock tree that no gate stops. Its 233
buffers draw 2.39 mW at every load. They feed the pass-through's 210 clock
gates, the control unit's 50 and the AHB slave's 66, the unit gates, and
the registers that must see every edge, such as the gate enable registers,
the valids and readies of the response skid buffers and the crossing and
status registers.

The third is the read response path. Its data gate is closed at idle, but
the response pins carry new data in every cycle, which switches their
input buffers, the hold cells behind them and the data pins of the skid
buffer's registers:

========================================================== ===== =====
Read-response path at idle                                 Cells mW
========================================================== ===== =====
input buffers of ``mem_rd_rsp_data``                       512   0.45
hold cells charged to the pins                             1,030 0.36
hold cells charged to the skid buffer's input logic        1,502 0.33
skid buffer logic and registers, eight groups              2,335 0.80
========================================================== ===== =====

The hold cells pad the port budget's hold at FF, where the 5% derate
puts the skid registers' late clock after the mean arrival. Clocking
these registers earlier, inside the specification's window around the
mean arrival ("Clocks, resets and modes"), would take part of this padding
away. That was not tried.

These figures rest on the bench's traffic. A west neighbour that sends more
valid beats raises the pass-through's share, and one that holds
``pt_in_data`` still between beats saves most of the input legs. An L2
that holds the response data still between beats saves most of the third
item. Neither was measured. Any change that adds switching on the free
clock can break the idle limit, given the margin above.

SRAM power
----------

SRAM power is kept apart from standard-cell power. For the drop analysis
of the power grid the specification gives 4 mW for each 64x256 SRAM and
1 mW for each 256x32 SRAM, whatever the load. The sign-off command adds
these figures to the power that each SRAM's Liberty gives on its workload
(see "Sign-off's power figure"). The power check reports the SRAMs from
the kit's Liberty alone, which has a typical view only, so its SRAM
figures are estimates. The standard-cell figures above take the load of
the SRAM pins and the slew of their outputs from the same views.

============= ====== ====== =========== ========== ========== ==========
Level         64x256 256x32 Drop        Full       Quarter    Idle
                            analysis    (estimate) (estimate) (estimate)
============= ====== ====== =========== ========== ========== ==========
top           8      2      34          36.7       14.2       1.29
``u_enc_l1``  2      0      8           7.59       2.36       0.26
``u_enc_l23`` 2      0      8           6.36       1.92       0.26
all levels    12     2      50          50.65      18.48      1.81
============= ====== ====== =========== ========== ========== ==========

At idle the model gives leakage only. At full load it gives the top's ten
SRAMs more than the specification's figures and the encoders' four less.

Sign-off's power figure
-----------------------

The sign-off command's power check reports one figure for each level
(``power_mw``) and holds it to no limit. The specification's ratios are not
taken from it, and it differs from the check's figures in these ways:

- Its activity comes from the whole workload run of the bench, from reset
  to the end, where the check takes only the job's window.
- It includes the SRAMs, and adds the specification's figures for the drop
  analysis (see "SRAM power") to each SRAM's Liberty power, as the power
  table of the sign-off limits asks.
- The encoder level takes its activity from ``u_enc_l1`` in the top's
  bench. At the top both encoder instances count at that level's figure,
  which the command takes for a hardened block by default.
- It works at its typical corner (TT) on parasitics of its own extraction,
  where the check reads the flow's SPEF.

In the release run of top-60 (clean-11) the command reported:

========== ================ ============ ============
Level      Run              ``power_mw`` SRAMs (mW)
========== ================ ============ ============
mipg_enc   enc-signoff-19   25.03        15.11
mipg       top-signoff-14   202.47       118.36
========== ================ ============ ============

Clock gating and threshold voltage
----------------------------------

The project's gating and Vt-mix checks ran on the routed layouts in the
release run (clean-11):

================================ ======== ======================
Figure                           clean-11 Specification's limit
================================ ======== ======================
flops behind a clock gate        99.7%    at least 90%
flops counted, all levels        39,151
SLVT share of cells, all levels  11.1%    at most 32%
SLVT share of cells, top         13.0%
================================ ======== ======================

What was run
------------

The power check ran on the routed build of top-60 in clean-10 and again in
clean-11. ``scripts/power_units.tcl`` read the top of a third build of the
same commit, whose final DEF is equal to clean-11's byte for byte, with its
SPEF and the activity files of its own power check, which gave the same
totals. It annotated all 615,263 pins of the top. The sums by group and by
unit and the trace of the pass-through legs were made from its instance
tables and from the top's netlist that the check wrote.

These were not run: power at SS or FF or at 100 C (leakage there was not
analysed), glitch power (the simulation has no cell delays), the encoders
by unit and any SRAM model beyond the kit's typical Liberty.
