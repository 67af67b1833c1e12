Encoder: outline
================

At 62% utilization the encoder needs about 11,500 um2, and at the first
height of 64.8 um it came out 177 um wide. Two of them then take 354 um of
the north band, which leaves no room for the read port and the metadata
SRAMs between them in a top of about 370 um. The block's height was raised
to 97.2 um (360 rows), which makes it 118.4 um wide. The pair takes 237 um,
and 133 um stay free in the middle of the north band.

The staging SRAMs still stand at both ends of the core. The logic now has
a 49 um channel between them and bands of about 25 um above and below
them, and timing improved a little:

===== ============= =========== ========= ======== ==========
Run   Outline (um)  Cells       WNS (ps)  TNS (ps) Hold (ps)
===== ============= =========== ========= ======== ==========
enc-2 177.1 x 64.8  20,324      +5.4      0        not kept
enc-3 118.4 x 97.2  20,291      +13.1     0        +8.3
===== ============= =========== ========= ======== ==========

The worst paths of enc-3, by unit:

========= ======== ===========================================
Unit      WNS (ps) Worst endpoint
========= ======== ===========================================
u_pack    +13.1    ``u_pack.go`` (from ``wr_ready``)
u_out     +16.0    ``u_out.port_valid`` (from ``wr_ready``)
u_range   +24.6    ``u_range.merge_min_b[17]``
u_front   +29.9    ``u_front.wdata0_n[208]``
u_table   +38.3    ``u_table.slot_header[6][28]``
========= ======== ===========================================

The SLVT share of the placed block is 15.4%. The hold figure is against
ideal clocks and is not repaired before the clock tree. The early sign-off
run on this placement passed every check it runs (lock, placement taps,
exceptions, constrained, sdc).
