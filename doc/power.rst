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
"Mended top (top-59)
-------------------

The current layout is top-59, with the mended request and control units of
commits c51164f and b9bf4b7 (run record "Top: two faults at the ports,
mended and laid out again"). The encoder is unchanged. Its totals from the
power check of clean-9, in mW:

============================= ======== ======== ========
All levels                    Full     Quarter  Idle
============================= ======== ======== ========
top-59                        105.48   41.70    15.20
top-59, share of full load    .        39.5%    14.4%
SRAMs (estimate), top-59      50.65    18.48    1.81
============================= ======== ======== ========

Idle is 14.4% of full load, 0.3 point more than on top-50, and quarter
load 39.5%, within the limit of 40% by 0.5 point. The tables by group and
by unit and the per-instance report at idle were not made again for
top-59.
