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
tree leaves (top-50)". The current layout is top-60, whose totals are under
"Current layout (top-60)".

Current layout (top-60)
-----------------------

The current layout is top-60 with its encoder enc-21. It has the mended
request and control units of commits c51164f and b9bf4b7 (run record
"Top: two faults at the ports, mended and laid out again"), laid out again
with the port budgets counted on the wires in hand and the pass-through
input padding trimmed (run record "Port budgets on the wires in hand, and
the pass-through padding"). Its totals from the power check of clean-10,
beside those of top-59 from clean-9, in mW:

============================= ======== ======== ========
All levels                    Full     Quarter  Idle
============================= ======== ======== ========
top-60                        106.29   41.70    14.96
top-60, share of full load    .        39.2%    14.1%
top-59                        105.48   41.70    15.20
top-59, share of full load    .        39.5%    14.4%
SRAMs (estimate), both        50.65    18.48    1.81
============================= ======== ======== ========

Idle is 14.1% of full load and quarter load 39.2%, within the limit of 40%
by 0.8 point. Why idle fell by 0.24 mW and full load rose by 0.81 mW
against top-59 was not traced; top-60 has 1,850 more hold cells. The tables by group and by unit and the per-instance report at idle
were not made again for top-59 or top-60.
