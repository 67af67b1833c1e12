Free-running clock tree: leaf buffers
=====================================

The part of the top's clock tree above every gate toggles at every load,
so it counts fully in idle power. On top-46 it held 254 buffers (the SRAM
branches' 31 among them) that drew 2.90 mW at idle, and 274 clock gates
and 93 registers on its leaves (1.01 and 0.20 mW). 136 of the buffers were
BUFx12f, the largest cell of the tree's list, and 93 of those drove one to
four clock gates over less than 25 um of wire (routed length, top-46):

.. code-block:: text

   clkbuf_leaf_100_clk BUFx12f_ASAP7_75t_L  1 sink   0.8 um  ICGx6p67DC_ASAP7_75t_L
   clkbuf_leaf_6_clk   BUFx12f_ASAP7_75t_L  1 sink   4.4 um  ICGx5_ASAP7_75t_SL
   clkbuf_leaf_94_clk  BUFx12f_ASAP7_75t_L  1 sink  13.8 um  ICGx8DC_ASAP7_75t_SL

At idle such a buffer drew 15.7 uW on average, against 4.9 uW for the
tree's BUFx4. The tree builder sizes its leaves from the clusters' loads,
which these small clusters do not reach. The clock tree step now gives a
leaf of the free tree (a buffer that drives only gates and registers, at
most four, within 30 um) the BUFx4, and keeps it only where the latest
clock arrival at its sinks moves by at most a set shift after the swap;
the others go back to their cell, round by round (``flow/free_tree.tcl``,
settings in ``flow/mipg.cfg``). The standing tree is evened out after it,
as before. Every run below rebuilt the top from the clock tree on; the
encoder is byte for byte that of top-46.

=========================================== ============ ============ ============ ============
Figure                                      top-46       top-47       top-49       top-50
=========================================== ============ ============ ============ ============
shift allowed at the sinks (ps)             (no swap)    no check     6            10
leaves swapped to BUFx4                     0            115          52           101
final setup / hold, flow (ps)               +25.3 / +3.8 +0.7 / +8.3  +7.2 / +7.8  +15.1 / +4.6
full load (mW)                              107.79       105.39       106.99       106.69
quarter load (mW, % of full)                42.03 (39.0) 40.88 (38.8) 41.65 (38.9) 41.31 (38.7)
idle (mW, % of full)                        15.69 (14.6) 14.99 (14.2) 15.29 (14.3) 15.01 (14.1)
clock group at idle, all levels (mW)        4.61         3.93         4.15         3.94
free-tree buffers at idle (mW)              2.90         2.22         .            2.23
=========================================== ============ ============ ============ ============

top-48 allowed 3 ps and was stopped after the clock tree step: only 17
leaves kept the BUFx4. The swap moves the clock at a leaf's sinks by -16 to
+15 ps, with a median of about +1 ps (the histogram is in the clock tree
step's log): a BUFx4 drives its sinks more slowly, while the buffer above
it sees less load and speeds up all its branches. Without a check
(top-47), the evened-out tree clocked ``g_dec[0].u_dec.ring_rd[0]`` 22 ps
later and ``g_dec[0].u_dec.f_base[31]`` 9 ps later than top-46 did, and
that path's setup slack fell from 29.5 to 0.7 ps. top-50 keeps the swap
where the shift is at most 10 ps, within the tree's skew limit of 25 ps;
its setup slack is 10 ps under top-46's and its hold slack 0.8 ps over it.

On top-50 the free tree's buffers draw 2.23 mW at idle (-0.68 mW), and idle
falls to 14.1% of full load, 0.5 point under top-46. The aim of at least one
point under the limit (13.9% or less) is still missed by 0.2 point. Full
load moved between the three builds by up to 1.6 mW with the swap alone, as
the tree and the repairs after it are built anew; the clock group at idle is
the figure that follows the change. The rest of idle is as on top-46: the
pass-through's switching, which the neighbour's data drives at every load,
and the read-response pins.

The SRAM branches are built after the swap and keep their window on
top-50: leads of 76.2 to 95.2 ps at SS and 44.2 to 51.5 ps at FF, at least
20.4 ps of hold at FF and 75.5 ps of setup at SS on the SRAMs' inputs, and
no hold cell on them. The port registers lie within 20.5 ps of the mean
arrival at SS and 9.9 ps at FF.

Hand-off read-back on top-50
----------------------------

The project's checks ran on top-50's build as on top-46's. Each passed
(scan shift, four-state, gating, Vt mix, utilization, floorplan, flat
timing, the clock report with the SRAM window, power at three loads),
except the read-back of the hand-off views. It fails on one pin: the
Liberty at SS puts the hold of ``mem_rd_rsp_data[0]`` 11.1 ps off the
routed netlist's own timing of the same path, against a tolerance of 10.3
ps, while setup agrees within 0.2 ps.

.. code-block:: text

   FAULT timing func mem_rd_rsp_data[0] clk: setup 566.3 / 566.5, hold -311.4 / -322.5 ps (netlist / Liberty), apart 11.1 ps, tolerance 10.3
   ok    timing func mem_rd_rsp_data[511] clk: setup 565.5 / 565.7, hold -312.1 / -316.6 ps (netlist / Liberty), apart 4.5 ps, tolerance 10.3

The figures are the hold slacks of the check's boundary constraints. On
top-46 the same two pins agreed within 0.2 ps. Here the model is the more
pessimistic one, by 11 ps, so an integrator timing the block from the
Liberty would pad a path that needs no padding; the check bounds the
error either way. The pin feeds two registers of the response skid
buffer, and a session of the timer on each layout's hand-off netlist with
its SPEF at SS gives each its own hold check (the Liberty's figure in the
last column):

.. code-block:: text

   layout  register                                      required  arrival  slack    Liberty
   top-46  g_rsp_group[0].u_rsp_skid.skid_data[0]$_DFFE_PP_/D  419.28  107.03  -312.25  -312.5
   top-46  g_rsp_group[0].u_rsp_skid.out_data[0]$_DFFE_PP_/D   423.86  130.17  -293.69
   top-50  g_rsp_group[0].u_rsp_skid.out_data[0]$_DFFE_PP_/D   441.89  130.55  -311.35  -322.5
   top-50  g_rsp_group[0].u_rsp_skid.skid_data[0]$_DFFE_PP_/D  423.80  125.58  -298.21

On top-50 the clock of ``out_data[0]``, which comes through a copy of the
response gate, is 18 ps later than on top-46, and the worse check moved
from one register to the other. The timing model keeps one hold arc for
the pin; how it condensed these two checks into -322.5 ps was not traced.
A fix would keep the copies of one gate within a few ps of each other at
the swap, and be judged by this check. The check stands as it is.

Sign-off of top-50
------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of the commit
that switched the sizing on (clean-4, pinned to eight cores). Its final
DEFs equal top-50's, and the sign-off command passed both levels:

.. code-block:: text

   SIGNOFF PASS mipg_enc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mipg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top (top-signoff-10, 68 minutes at eight threads) has +17.1 ps of setup
and +5.0 ps of hold slack, 1.63% of static drop, 203.21 mW by the sign-off
command's own workload (204.02 on top-46), 34.2 ps of clock skew and 19.1
ps of port skew. The encoder (enc-signoff-15) is top-46's. The sign-off
command does not read the hand-off Liberty, so its pass leaves the miss
above standing. The project's checks on the same build gave the power
figures of top-50 again (idle 14.1%, quarter 38.7%) and the same single
fault of the hand-off read-back, so ``make signoff`` ended with 2
(13:38 UTC, 1 h 50 min after its start). The record that this run wrote
stays in its clone: the committed record is top-46's.

First decision
--------------

The sizing was then kept in the flow but switched off: its settings became
comments in ``flow/mipg.cfg``, and with them off the top rebuilt top-46
byte for byte (top-51, final DEFs of both levels compared).

Cause of the hand-off fault
---------------------------

The two sides of the read-back were timed by different timers. The
Liberty is written by the layout tool, and the check timed the routed
netlist in plain OpenSTA. On the path of ``mem_rd_rsp_data[0]`` the two
differ in one cell, the skid buffer's ``AO32x1`` (``_333_``), whose inputs A2
and A3 are driven by the same net. The layout tool's delay calculation
speeds up a gate whose inputs switch together, and plain OpenSTA takes the
arc of one input switching alone. Its falling delay at SS, on top-50's
hand-off netlist and SPEF:

.. code-block:: text

   plain OpenSTA      1.84  21.35  32.08  130.18 v g_rsp_group[0].u_rsp_skid._333_/Y (AO32x1_ASAP7_75t_L)
   layout tool        1.84  20.13  21.25  119.36 v g_rsp_group[0].u_rsp_skid._333_/Y (AO32x1_ASAP7_75t_L)
                      Inputs that switch together: delay -10.12, slew -2.46

The rising delay differs by 0.1 ps, which is why only the fall was off.
Timed by the layout tool on the same netlist, the hold slack of that pin
is -322.14 ps for a falling input and -310.58 ps for a rising one; the
Liberty gives -322.49 and -310.92. The model therefore reproduces its
own timer within 0.4 ps, and the 11.1 ps came from the reference. For the
hold of an input, the shorter delay is the pessimistic side.

The read-back now times the routed netlist with the layout tool's timer,
the one that writes the Liberty, and still reads the Liberty in plain
OpenSTA, as an integrator would (commits 67ff760 and e311eda). Results,
52 paths each:

============================== ================ ================
Layout                         Largest gap, old Largest gap, new
============================== ================ ================
top-46 (release 1.0, clean-3)  5.8 ps           2.3 ps
top-50                         11.1 ps (fault)  2.7 ps
============================== ================ ================

The memory write and AHB-Lite gaps of 5.4 to 5.8 and 4.8 ps fell to 0.9
and 0.4 ps as well, so the same effect had been part of them. The
self-test of the read-back (``make handoff-check-selftest``) still fails
each of its five bad inputs with its own fault on top-50's views, among
them the Liberty whose arcs to ``pt_out_data[0]`` are 10% longer (62.4 ps
apart against 11.3).

Decision
--------

The sizing is switched on again in ``flow/mipg.cfg`` (commit 66ab3ee), so
the flow builds top-50. Idle is 14.1% of full load, still 0.2 point short
of the aim of 13.9% or less.
