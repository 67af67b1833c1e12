Top: placement after the encoder's changes
==========================================

The first placement of the top with the encoder's registered gate enable
(top-10) missed by 31 ps, the worst end a scan input at a partition's chain
link and the next ones in ``u_tbuf.read_data`` and ``pt_out_data``:

.. code-block:: text

   u_csc.n2_info[1][3]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  630.9  662.1  -31.2 (VIOLATED)
   pt_out_data[8] (output)               320.0  331.1  -11.1 (VIOLATED)
   u_tbuf.read_data[477]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  635.8  643.5   -7.8 (VIOLATED)

For top-11 the chains were ordered by clock gate, as tried in the encoder.
The longer chain wires pulled the north strip apart, and the top missed by
142 ps from ``u_enc_l1/wr_valid`` to ``u_wr0_skid.in_ready`` through 16
repair buffers. The same placement with chains by location alone (top-12)
missed by 73 ps, at the partitions' ``scan_en`` pins:

.. code-block:: text

   u_enc_l23/scan_en (mipg_enc)          218.1  290.8  -72.7 (VIOLATED)
   u_csc.e1_addr[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  631.9  653.9  -21.9 (VIOLATED)

``scan_en`` reaches about 39,000 flops through a buffer tree of some
20 levels, and the encoder's view asks for it well before the clock,
because its own tree fans out inside the block. Both sign-off modes hold
``scan_en`` by case analysis, so its setup is now left untimed in the flow's
constraints of both levels, with its hold still checked. The placement
then met (top-13), and after the encoder's clock gates moved to LVT at the
scan step so did top-14.

====== ====================================== ======== ======== =========
Run    Change                                 WNS (ps) TNS (ps) Hold (ps)
====== ====================================== ======== ======== =========
top-10 registered gate enable in the encoder  -31.2    -81.2    +7.9
top-11 chains ordered by clock gate           -142.0   -4,853.8 +13.8
top-12 chains by location                     -72.7    -171.8   +7.8
top-13 scan_en setup untimed                  +22.7    0        +7.9
top-14 encoder's gates LVT from the scan step +19.3    0        +14.0
====== ====================================== ======== ======== =========

top-14 has 112,217 cells from synthesis and 145,431 instances placed,
taps and port buffers included. The scan step swapped 26,253 flops and
moved 4,505 clock gates to LVT. Hold is against ideal clocks here.
