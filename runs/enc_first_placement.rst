Encoder: first placements
=========================

The first netlist of ``mipg_enc`` had 22,480 cells, twice the planned
10,000, and the block was laid out 180.1 x 64.8 um. Placed at SS with ideal
clocks it missed by 34 ps:

.. code-block:: text

   worst slack max -33.9
   tns max -1152.5
   Startpoint: wr_ready (input port clocked by clk)
   Endpoint: u_pack.go$_SDFF_PP1_ (rising edge-triggered flip-flop clocked by clk)
   ...
     2    1.6   90.9   52.1  526.3 ^ _07679_/SN (FAx1_ASAP7_75t_SL)
   ...
                                  -33.9   slack (VIOLATED)

``wr_ready`` arrives at half the cycle (the block's share of the boundary)
and then passes nine gates, a full adder among them, into the packer's
advance flag. The next worst paths ran inside ``u_range``, from
``word_half`` to ``merge_max`` over 22 gates.

The RTL was revised in the meantime (20,324 cells), and the same flow then
met the clock with 5.4 ps to spare. ``wr_ready`` into ``u_pack.go`` is still
the worst path of the block, so it is the one to watch when the packer
changes.

===== ============ ============ ========= ==========
Run   Cells        Outline (um) WNS (ps)  TNS (ps)
===== ============ ============ ========= ==========
enc-1 22,480       180.1 x 64.8 -33.9     -1,152.5
enc-2 20,324       177.1 x 64.8 +5.4      0
===== ============ ============ ========= ==========

Not checked: hold (before the clock tree), routing.
