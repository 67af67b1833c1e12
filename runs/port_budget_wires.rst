Port budgets on the wires in hand, and the pass-through padding
===============================================================

The sign-off of top-59 (clean-9) passed the sign-off command at both
levels, but the project's flat timing of both levels as one netlist missed
setup at SS in the functional mode by 3.5 ps on ten endpoints, all of them
pass-through stage-1 inputs and clock gates. The flow's own timing of the
same routed top read +3.0 ps. This record traces the difference, mends the
flow, and lays both levels out again as enc-21 and top-60 from the same RTL
(commit b9bf4b7) on the outline fixed at RTL freeze.

Cause
-----

Port budgets count from the mean clock arrival at the registers, and the
sign-off configuration picks, once the clock tree is built, the register
nearest that mean as the budgets' reference. The flat timing reads its
parasitics before its constraints, as the sign-off command does. The flow
read its constraints first, in the global route, the ECO and the final
timing, so the reference was picked on the clock tree's wire estimate. On
the routed top-59, at SS:

.. code-block:: text

   flow, final timing     reference u_omd.capture_index0[0]      384.4 ps   pt_in_valid -> u_pt.clockgate$_127  +3.0 ps
   same layout, SPEF first (the flow's own parasitics)           390.5 ps   same path                           -3.1 ps
   flat timing, both levels                                      390.9 ps   same path                           -3.5 ps

The same session with the parasitics read first read the hold at FF on
the leg from pt_in_data[264]: 62.4 ps of slack, behind five hold cells
that take 200 ps at SS. Hold repair had padded the legs against the
earlier reference, and setup repair does not take a hold cell out again:
an ECO with the constraints read after extraction found -3.1 ps and kept
none of its moves.

Mend
----

- Global route reads the constraints after its wire estimate, and the ECO
  and the final timing after extraction (commit 657c843).
- A new step, ``trim_pass_through_padding`` in the pass-through script,
  takes single-load buffers and hold cells out of the pass-through input
  legs whose setup slack is under a margin: one cell a leg and round, the
  one with the longest delay at the fast corner among those whose removal
  leaves the hold margin at its output over both corners. The port's own
  input buffer stays. It runs at the end of global route (setup margin
  15 ps, hold margin 12 ps) and in the ECO (6 ps, 12 ps).

Trial on the routed top-59, outside the build: the ECO's trim took 17 cells
out in one round and setup went from -3.1 to +6.2 ps before routing, with
hold unchanged at +5.7 ps. After the incremental detailed route the ECO
read +2.7 / +5.7 ps, and one short between pt_in_data[172] and
pt_in_data[1] on M6 stayed through every iteration and through a second
route of the two nets with their wires destroyed. The trim was therefore
moved ahead of detailed routing; the ECO keeps it only for what detailed
routing leaves.

Layout
------

Both levels were laid out again from synthesis, since global route is
shared. Synthesis and placement of both levels, and the encoder's clock
tree, came out byte for byte as before. The encoder changed from global
route on, because its own budgets now count from the mean on global-route
wires, and the top changed from its clock tree on, which reads the routed
encoder's views.

============================== ======================= ======================= ==========
Run, stage                     setup / hold (ps)       before (top-59, enc-20)  violations
============================== ======================= ======================= ==========
enc-21, global route           +12.5 / +10.0 (est.)    +15.6 / +10.0
enc-21, final                  +18.6 / +8.8            +20.2 / +8.7             0
top-60, global route           -0.8 / +9.8 (est.)      -17.3 / +10.0
top-60, detailed route         +17.0 / +5.2            +3.0 / +5.7              0
top-60, final                  +17.0 / +5.2            +3.0 / +5.7              0
============================== ======================= ======================= ==========

At global route the trim took 6 cells out of the top's input legs in one
round. No ECO was needed on either level. The top's cell area grew from
60,317 to 60,739 um2 (0.7%), and its hold cells from 19,801 to 21,651: with
the reference on global-route wires, hold repair pads other paths more than
before. Where those 1,850 cells sit was not traced.

Flat timing of top-60 and enc-21 (``make flat-timing`` at SS and FF in the
functional mode, on the working build, which gave the same final DEFs as
clean-10):

.. code-block:: text

   corner mode   paths                      flat      own  difference  own run
   ss     func   setup                      17.0     17.0         0.0  mipg final
   ss     func   hold                       16.5     15.8         0.7  mipg final
   ff     func   hold                        5.2      5.2         0.0  mipg final
   ff     func   u_enc_l1 hold               8.8      8.8         0.0  mipg_enc final

The flow and the flat timing now read the same setup.

Not done: the ECO's trim has not run on a layout that needed it after
detailed routing, apart from the trial above, which left a short.
