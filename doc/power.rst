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

Every figure here comes from run top-46 and its encoder, on the routed
netlists of both levels with their extracted SPEF, unless another run is
named. Top-50's clock tree step gives the light leaves of the
free-running tree a smaller buffer; its totals are under "Free-running
tree leaves (top-50)". The current layout is top-55, whose totals are under
"Mended top (top-55)" at the end. Top-46 has the RTL of top-40 (the README gives the commits). Its
flow clocks each SRAM inside its own window with no hold cell on an SRAM
input, gives the input ports the smallest LVT buffer and spaces the
pass-through repeaters 150 um apart. The level totals are those of the power
check (``make power-loads``, project checks, "Power at three loads"). The
split of the top by group and by unit comes from ``scripts/power_units.tcl``
on the same layout and activity files.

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
quarter   quarter    the same case, each tile's     169.6        11628.3    1032.80
                     data held back by four target
                     intervals
idle      idle       no job, after size_1x1         660.8        3380.8     .
========= ========== ============================== ============ ========== =============

In all three runs the bench drives a pass-through beat on about half of
the cycles and new random data on ``pt_in_data`` in every cycle. The L2 model
also puts random data on the read response pins in every cycle that
carries no beat. Both switch logic in the top whatever the load.

The check counts the pins of the top and of both encoder instances that
take their activity from the recorded file, and fails below 99%.

========= ============== =================
Load      Pins annotated Pins not annotated
========= ============== =================
full      831,071        0
quarter   831,071        0
idle      831,071        0
========= ============== =================

Standard-cell power
-------------------

The total of each level adds the sequential, combinational and clock
groups of its power report, as the check does. Figures are in mW.

====================== ======== ======== ========
Level                  Full     Quarter  Idle
====================== ======== ======== ========
top (``mipg``)         91.40    37.24    15.33
``u_enc_l1``           10.61    3.09     0.18
``u_enc_l23``          5.78     1.70     0.18
all levels             107.79   42.03    15.69
share of full load     .        39.0%    14.6%
specification's limit  .        40%      15%
====================== ======== ======== ========

Both limits are met. With full load unchanged, quarter load can grow by
1.09 mW and idle by only 0.48 mW before the limits are reached. Against
top-40 (106.49, 41.82 and 15.84 mW) the top's idle figure fell by 0.15 mW,
but full load rose by 1.30 mW, with 1.73 mW more in the clock tree
buffers, so the idle ratio moved only from 14.9% to 14.6%.

The encoders were not run through the unit script, so they are given by
level only. Each has its own unit gate, which closes while the partition
is idle, so an encoder draws little more than leakage and the clock pin of
that gate between jobs.

Top level by group
~~~~~~~~~~~~~~~~~~

The clock group of the power report is split here into the clock tree
buffers and the clock gates. The sums are taken over every instance, so
they can differ from the check's top figure by a few hundredths of a mW.

================= ======= ======== ======== ========
Group             Cells   Full     Quarter  Idle
================= ======= ======== ======== ========
clock tree        1,220   19.82    8.68     3.20
clock gates       4,604   10.51    4.07     1.15
registers         26,297  23.19    8.54     2.97
combinational     128,745 37.85    16.03    8.01
total             160,866 91.37    37.33    15.33
================= ======= ======== ======== ========

Fill, tap and decap cells draw no power and are not counted. Leakage is
small at TT, 0.62 mW of the top's idle figure. On top-40 the clock tree
had 1,353 buffers and drew 18.09 mW at full load.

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
the top's registers, so they are moved here. The last row
covers the control unit, the AHB slave, the crossing, the output metadata
unit, the unit gates and the top's port registers.

========================================================== ======== ======== ========
Unit                                                       Full     Quarter  Idle
========================================================== ======== ======== ========
block decoders (``g_dec[0]`` and ``g_dec[1]``)             23.27    6.50     0.16
filter with its four lanes (``u_flt``)                     12.77    3.56     0.06
cascade (``u_csc``)                                        9.43     2.74     0.13
pass-through (``u_pt``, its legs and pins)                 9.33     9.38     9.35
tile buffer (``u_tbuf``)                                   6.37     1.77     0.05
request unit (``u_rq``)                                    3.72     1.05     0.05
read response skid buffer and its pins (``g_rsp_group``)   3.36     2.43     1.99
port and encoder skid buffers, write port 1 arbiter        2.07     0.67     0.11
everything else                                            1.22     0.55     0.23
========================================================== ======== ======== ========

The quarter run does the same work as the full run in 3.7 times the
time. Units whose gates follow their work therefore fall to 28 or 29% of
their full-load figure, as the decoders, the filter, the cascade, the tile
buffer and the request unit do. The clock tree falls to 44%, because part
of it runs on every cycle (below). The read response path keeps 72%,
because its pins switch with or without a beat and its data gate stays
open while a read is owed, which at quarter load is nearly all the time.
The pass-through does not move at all.

What idle is made of
--------------------

Idle is the tight limit, and it is met by half a point at best. Top-46
reads 14.6% of full load, 0.4 point under the specification's 15%, and the
best build so far, top-42, read 14.5%. Neither reaches the aim of at least
one point under the limit, which the README keeps open. Three items make
up about 95% of the top's idle figure, and none of them depends on the
load:

================================================ ====== ============
Item at idle (top-46)                            mW     Share of top
================================================ ====== ============
pass-through, its legs and pins                  9.35   61%
clock tree buffers above every gate              3.16   21%
read response skid buffer and its pins           1.99   13%
================================================ ====== ============

The first is the pass-through. Its stage registers load only on a valid
beat, but its input legs follow ``pt_in`` in every cycle, and the legs from
stage 1 across most of the core and from stage 2 to the east pins are
long. On top-46 the input ports take the smallest LVT buffer and the 1,601
repeaters stand 150 um apart, where top-40 had 2,140 at 110 um. That took
0.40 mW off the pass-through at idle. It splits as follows, within 0.03 mW
of the same at every load:

===================================================================== ======
Part of the pass-through at idle (top-46)                             mW
===================================================================== ======
input legs, from the ``pt_in`` pins to stage 1                        0.89
legs from the stage registers (inverters, repeaters, output buffers)  5.12
stage registers                                                       2.23
their clock gates, enabled by ``pt_in_valid``                         0.96
other logic of ``u_pt``                                               0.16
===================================================================== ======

At idle the repeaters alone draw 3.55 mW, and the input legs still carry
781 hold cells, which draw 0.27 mW.

The second is the clock tree above every gate. Its 289 buffers draw 3.16
mW at every load, nearly all of the clock tree's idle figure. They feed
341 clock gates and 110 registers. The gates are the pass-through's 200,
the control unit's 50, the AHB slave's 67 and the unit gates with their
copies. The registers are those that must see every edge, such as the gate
enable registers, the valids and readies of the response skid buffers and
the crossing and status registers. On top-40 the same part of the tree had
266 buffers and drew 2.98 mW.

The third is the read response path. Its data gate is closed at idle, but
the response pins carry new data in every cycle, which switches their
input buffers and the data pins of the skid buffer's registers.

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
the SRAM pins and the slew of their outputs from the same views. The
figures of top-46 are the same as those of top-40.

============= ====== ====== =========== ========== ========== ==========
Level         64x256 256x32 Drop        Full       Quarter    Idle
                            analysis    (estimate) (estimate) (estimate)
============= ====== ====== =========== ========== ========== ==========
top           8      2      34          36.7       12.9       1.29
``u_enc_l1``  2      0      8           7.59       2.35       0.26
``u_enc_l23`` 2      0      8           6.36       1.92       0.26
all levels    12     2      50          50.65      17.17      1.81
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

On the clean-checkout build of top-46 (clean-2) the command reported:

========== ================ ============
Level      Run              ``power_mw``
========== ================ ============
mipg_enc   enc-signoff-14   25.03
mipg       top-signoff-9    204.02
========== ================ ============

Of these, 15.11 mW of the encoder's and 118.37 mW of the top's are the
SRAMs, over a run of 3357.7 ns.

Clock gating and threshold voltage
----------------------------------

The project's gating and Vt-mix checks ran on the routed layouts of
top-46 in its clean-checkout run (clean-2):

================================ ======== ======================
Figure                           clean-2  Specification's limit
================================ ======== ======================
flops behind a clock gate        99.7%    at least 90%
flops counted, all levels        39,155
SLVT share of cells, all levels  8.8%     at most 32%
SLVT share of cells, top         10.1%
================================ ======== ======================

What was run
------------

The power check ran on the routed build of top-46. ``scripts/power_units.tcl``
read the top with the same DEF, SPEF and activity files, and annotated the
same 612,285 pins of the top. The sums by group and by unit and the trace
of the pass-through legs were made from its instance tables and from the
top's netlist that the check wrote.

These were not run: power at SS or FF or at 100 C (leakage there was not
analysed), glitch power (the simulation has no cell delays), the encoders
by unit, any SRAM model beyond the kit's typical Liberty, and on top-46 the
gating and Vt-mix checks and the sign-off command's power check.

Free-running tree leaves (top-50)
---------------------------------

On top-46, 93 leaf buffers of the free-running tree were BUFx12f that drove
one to four clock gates over less than 25 um. Top-50 swaps 101 light leaves
to the BUFx4 where the clock at their sinks moves by at most 10 ps (run
record "Free-running clock tree: leaf buffers"). Same bench runs, windows
and annotation (829,762 pins, none without activity). Figures in mW:

============================= ======== ======== ========
All levels                    Full     Quarter  Idle
============================= ======== ======== ========
top-46                        107.79   42.03    15.69
top-50                        106.69   41.31    15.01
top-50, share of full load    .        38.7%    14.1%
clock group, top-50           38.03    14.57    3.94
SRAMs (estimate), top-50      50.65    17.17    1.81
============================= ======== ======== ========

The free tree's buffers draw 2.23 mW at idle on top-50, against 2.90 mW
on top-46. Idle is 14.1% of full load, still 0.2 point short of the aim of
13.9% or less. The tables by group and by unit above were not made again
for top-50.

A report of each instance's power at idle on top-50 (the same netlist,
SPEF and idle activity, read in one session of the timer) shows where the
largest part that the flow still sets lies. The read-response pins carry
new data in every cycle, and the path from each of them to its two skid
registers holds delay cells:

========================================================== ===== =====
Read-response path at idle (top-50)                        Cells mW
========================================================== ===== =====
input buffers of ``mem_rd_rsp_data``                       501   0.45
delay cells between the pins and the skid registers        3,297 0.73
skid buffer logic and registers, eight groups              2,337 0.79
========================================================== ===== =====

The delay cells are hold padding. The port budget takes a minimum input
delay of 0 ps from the mean clock arrival, and the 5% derate puts the
skid registers' late clock about 17 ps after their middle arrival at FF,
where they sit 7 ps before the mean (234 against 241 ps). Each path
therefore needs more delay at FF, with the repair margin of 10 ps, than the
input buffer and the skid buffer's mux give. Clocking these registers
earlier, within the clock check's window of 30 ps around the mean, would
take part of this padding away. That was not tried. The pass-through's
inputs carry 779 such cells (0.27 mW) for the same reason.

Mended top (top-55)
-------------------

The current layout is top-55, with the mended request and control units of
commit c51164f and a global route step that repairs hold before setup (run
record "Top: two faults at the ports, mended and laid out again"). The
encoder is unchanged. Its totals from the power check, in mW:

============================= ======== ======== ========
All levels                    Full     Quarter  Idle
============================= ======== ======== ========
top-55                        105.28   41.39    14.85
top-55, share of full load    .        39.3%    14.1%
clock group, top-55           37.13    14.77    3.80
SRAMs (estimate), top-55      50.65    18.48    1.81
============================= ======== ======== ========

Idle is 14.1% of full load as on top-50, and quarter load 39.3%, within
the limit of 40% by 0.7 point. Global route added 7,865 hold cells on
top-55 against 6,291 on top-50, and the tables by group and by unit and
the per-instance report at idle were not made again for top-55.
