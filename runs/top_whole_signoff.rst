Top: whole sign-off of top-30
=============================

The top went through whole sign-off runs (``signoff run signoff/mipg.toml``,
every check, at ``-j 8``) after its encoder's own whole run on the same
build. The first, on top-23 (RTL of commit c82f9d6, the flow of commit
33f20eb), was stopped after 2 hours 3 minutes, when the flow had moved on
to the outline and branch changes of the later runs. By then every check
but the constraint audit (clocks, sdc, constrained, exceptions), routing,
levels, goals and record had ended:

.. code-block:: text

   PASS  size         2 of 2 items passed, 66 s
   PASS  bench        16 of 16 items passed, 119 s
   PASS  design       14 of 14 items passed, 148 s
   PASS  structure    7 of 7 items passed, 163 s
   PASS  placement    4 of 4 items passed, 175 s
   PASS  coverage     3 of 3 items passed, 311 s
   PASS  crossings    5 of 5 items passed, 502 s
   PASS  gatesim      24 of 24 items passed, 1675 s
   PASS  equiv        6 of 6 items passed, 1731 s
   PASS  mutants      2 of 2 items passed, 2035 s
   PASS  lvs          7 of 7 items passed, 2146 s
   PASS  grid         7 of 7 items passed, 2324 s
   PASS  parasitics   3 of 3 items passed, 2471 s
   PASS  electrical   13 of 13 items passed, 2472 s
   PASS  slack        36 of 36 items passed, 2486 s
   PASS  corners      11 of 11 items passed, 2490 s
   PASS  macros       15 of 15 items passed, 2808 s
   PASS  rtl          7 of 7 items passed, 3219 s
   PASS  power        4 of 4 items passed, 3607 s
   PASS  ir           2 of 2 items passed, 4312 s
   FAIL  drc          3 of 4 items passed, 5831 s
           fail pending/run: nothing fails under the pending row mipg:drc:run: remove the row

The SRAM gate copies, named as the tree builder's clones, and the
partitions' scan inputs held low let equivalence and the RTL check pass on
a top built by the flow for the first time. The DRC deck ran on 166 of the
die's 828 windows, and all 166,776 markers lay in the 15 rules that stock
blocks break too. The only failure was the open-items row for DRC, which
had been written when the deck had not finished on top-19. The constraint
audit had run for 84 minutes in each mode when the run was stopped.

The encoder of top-30 (enc-14) then passed its own whole run:
``SIGNOFF PASS mipg_enc: 27 passed``, with +24.3 ps of setup and +8.5 ps
of hold at the worst corner and 0.385% of static drop. Its figures were
recorded for the record check.

The top of top-30 (RTL of commit fd23864, the flow of commit a5253a4)
then ran with its encoder's run in the same build folder:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 83 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  bench        16 of 16 items passed, 144 s
   PASS  structure    7 of 7 items passed, 174 s
   PASS  coverage     3 of 3 items passed, 373 s
   PASS  crossings    5 of 5 items passed, 523 s
   PASS  grid         7 of 7 items passed, 1426 s
   PASS  placement    4 of 4 items passed, 1442 s
   PASS  equiv        6 of 6 items passed, 1814 s
   PASS  mutants      2 of 2 items passed, 1850 s
   PASS  gatesim      24 of 24 items passed, 1906 s
   PASS  parasitics   3 of 3 items passed, 2607 s
   PASS  electrical   13 of 13 items passed, 2607 s
   PASS  slack        36 of 36 items passed, 2617 s
   PASS  corners      11 of 11 items passed, 2618 s
   PASS  power        4 of 4 items passed, 3559 s
   PASS  macros       15 of 15 items passed, 3735 s
   PASS  rtl          7 of 7 items passed, 3999 s
   PASS  ir           2 of 2 items passed, 4561 s
   PASS  drc          3 of 3 items passed, 6020 s
           note: the deck ran on 171 of the die's 851 windows; --seed draws others
           note: 172654 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  exceptions   3 of 3 items passed, 8126 s
   PASS  constrained  19 of 19 items passed, 8128 s
           note: timed by set_max_delay alone, with no port budget: rst_n
   PASS  clocks       16 of 16 items passed, 8128 s
   PASS  sdc          21 of 21 items passed, 8132 s
   PASS  lvs          7 of 7 items passed, 8358 s
   PASS  routing      6 of 6 items passed, 9426 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail mipg_enc: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       47 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mipg (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The worst slack over all corners and modes was +14.2 ps of setup (func,
SS) and +8.1 ps of hold (FF), and the static drop 1.50% on VDD and 1.57% on
VSS, against the top's share of 2.5%.

The constraint audit passed for the first time on a top. It took 2 hours
15 minutes in each mode, most of it timing the budgets of each of the 2,363
ports before and after the layout, and the whole run took 2 hours 37
minutes.

Only levels failed. It found no run of the encoder that had judged the
encoder's GDS, although the encoder's whole run in the same build folder
had passed on that file (``$build/mipg_enc/final/mipg_enc.gds`` in both
configurations), which was written at 02:17 and read from 02:20 on, and
has not changed since. ``--only levels`` afterwards failed the same way.
The cause is not found yet, and the check stays open in the open items.

Levels: the encoder's run had no record of its GDS
--------------------------------------------------

The report of a run lists the files that it read with their hashes. The
encoder's report of enc-14 listed the RTL, the bench, the constraints and
the design file, but none of the layout files, and the top's levels check
looks for the encoder's GDS among them. The build folder was a symbolic
link from ``build/`` to a folder outside the checkout. An encoder run with
``--only lvs`` on a copy of the same build in a plain folder of the
checkout listed the DEF and the GDS with their hashes, so the command
records only files whose real path lies inside the checkout.

We mounted the build folder on ``build/`` instead (``mount --bind``), so
that the real paths lie inside the checkout, and ran the encoder's whole
sign-off again on the same, unchanged build (enc-signoff-6):

.. code-block:: text

   SIGNOFF PASS mipg_enc: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its report now lists ``build/mipg_enc/final/mipg_enc.gds``, ``.def`` and
the synthesized netlist. ``signoff run signoff/mipg.toml --only levels``
then passed the encoder and failed only on the open-items row for levels,
which had nothing left to hold, so the row was removed. The README states
that ``build/`` must be a folder of the checkout or mounted there.
