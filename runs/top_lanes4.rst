Top at LANES = 4
================

The RTL was set to LANES = 4. The first placements at that value (top-4 to
top-6) still laid the tile buffer out as four slices of two SRAMs, because
the floorplan took LANES from a setting whose default was 8. It now counts
the decoders in the netlist (``g_dec[d]``), which gives two slices of four
SRAMs, slots ``d`` and ``d+2`` in slice ``d``, in two columns each. top-4
also brought in the pass-through columns: stage 1 near the west third of the
width and stage 2 near the east third, each a column of 10.8 um level with
the pins.

The correct slices cost 28 ps at placement (top-6 to top-7), because the
cascade, which serves all lanes, now reaches around two SRAM blocks in the
middle of the south band:

.. code-block:: text

   worst slack max -8.9
   tns max -26.0
   worst slack min 8.0

===== ===================== ========= ========= ========= =========
Run   Tile buffer           Cells     WNS (ps)  TNS (ps)  Overflow
===== ===================== ========= ========= ========= =========
top-6 four slices of two    112,091   +19.3     0         0.096
top-7 two slices of four    112,091   -8.9      -26.0     0.096
===== ===================== ========= ========= ========= =========

Six endpoints miss, all in ``u_csc.u_tile``, from the tile row ``y`` to the
output tile index ``index`` over 21 gates, five of them a ripple of MAJx2
carries. The block computes ``t_k = (y >> k) * W_k + (x >> k)`` in one
cycle, with ``W_k = (cfg_w_m1 >> k) + 1`` and both shifts formed on the
way. The next units are well clear:

=================== ======== ====================================================
Unit                WNS (ps) Worst endpoint
=================== ======== ====================================================
cascade tile walk   -8.9     ``u_csc.u_tile.index[1][46]`` from ``u_csc.u_tile.y[2]``
decoders            +17.0    ``g_dec[1].u_dec.f_base[25]``
filter lanes        +18.0    ``u_flt.g_lane[0].u_lane.g_sum[1].value[11]``
output metadata     +19.4    ``u_omd.address_carry``
request unit        +22.6    ``u_rq.rsp_ready``
pass-through out    +23.2    ``pt_out_data[447]``
cascade N+3 lane    +26.3    ``u_csc.u_lane_n3.g_sum[0].u_search.code[0]``
=================== ======== ====================================================

The miss is within the 34 ps (5% of the period) allowed at placement, but
the clock tree and routing will take from every margin here. The index in
``u_csc.u_tile`` is the path to shorten in the RTL. ``W_k`` is fixed for a
job, so it can come from a register for each level, and the product can be
split over two cycles.

A later revision of the output metadata unit (112,046 cells, top-8) placed
differently and met the clock with 9.8 ps to spare, with ``u_csc.u_tile`` at
+41.3 ps and the request unit's ``sf_entry`` registers worst. The next
revision of the RTL (112,509 cells, top-9) met it with 19.2 ps, its worst
ends in the N+2 and N+3 lane sums, the output metadata carry and the filter
lanes, all within 2 ps of each other. Between such runs the worst paths
move by some 30 ps with the placement, so a margin of that size is not yet a
property of the RTL.

===== ========= ========= ========= ===================================
Run   Cells     WNS (ps)  TNS (ps)  Worst endpoint
===== ========= ========= ========= ===================================
top-7 112,091   -8.9      -26.0     ``u_csc.u_tile.index[1][46]``
top-8 112,046   +9.8      0         ``u_rq.sf_entry[0][2]``
top-9 112,509   +19.2     0         ``u_csc.g_n2_narrow`` lane sum
===== ========= ========= ========= ===================================

top-9 has 141,736 cells without taps, 28,862 of them buffers, and 21.0%
SLVT. The standard cells take 24,036 um2, 60% of the core outside the
macros.

The early sign-off runs on top-7, top-8 and top-9 passed every check that
they run (lock, taps, exceptions, constrained, sdc), in 9 to 11 minutes,
and so did the one on enc-4 in 2.5 minutes.
