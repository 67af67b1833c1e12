Project checks
==============

Sign-off judges timing, layout, the testbench and equivalence. The targets
that it does not measure are held by short checks of our own, each a make
target that prints its figures as ``FIGURE name value`` lines and ends with
``PASS`` or ``FAIL``. A check that cannot run, because a file, a report
line or a tool is missing or a run is cut short, ends as ``FAIL`` with a
nonzero exit, never as a pass.

=================== ========================================== ==========================
Target              Measures                                   Limit
=================== ========================================== ==========================
``xcheck``          unknown control outputs after reset, RTL   none
``gating``          flops behind a clock gate, both levels     at least 90%
``vt-mix``          SLVT share of standard cells               at most 32%
``utilization``     cell and SRAM area over the top's core     60.5% to 63.5%
``floorplan-check`` floorplan and scan rules, placed design    no fault
``power-loads``     standard-cell power at three loads, TT     idle at most 15%,
                                                               quarter at most 40%
=================== ========================================== ==========================

``make own-checks`` runs the first five, which take about a minute
together. ``make power-loads`` takes about 40 minutes, most of it in the
simulator's activity runs and in OpenROAD's power reports of the top.
``OWN_CPUS`` pins each job to four cores (default ``0-3``). The layout checks
read the routed DEFs under ``build/LEVEL/final/`` once both exist, and the
placed ones under ``build/LEVEL/place/`` until then. ``OWN_TOP`` and
``OWN_PARTITION`` replace a level's DEF.

Reset X check
-------------

``tb/mipg_xcheck_tb.sv`` runs the RTL of ``mipg`` with the SRAM and clock
gate models in the simulator, in four states. Both clocks run from time
zero and every input is driven to a known value. ``rst_n`` is held low for
12 clk cycles, and ``hresetn`` is released just after the eighth hclk edge,
as a bus fabric drives it. From the first clk edge after ``rst_n`` rises,
``mem_rd_req_valid``, ``mem_rd_rsp_ready``, ``mem_wr0_valid``,
``mem_wr1_valid`` and ``pt_out_valid`` are sampled on every falling clk
edge and ``ahb_hreadyout``, ``ahb_hresp`` and ``irq`` on every falling hclk
edge, for 64 clk cycles and through the reads that follow. ``pt_out_valid``
is also sampled two clk cycles after the clock starts. Eight registers are
then read (STATUS, IRQ_STATUS, IRQ_ENABLE, SIZE, ID, PARAM, DATA_BASE0_LO
and MD_BASE3_HI), and ``ahb_hrdata`` must be known in each data phase.
Every sample that holds X or Z counts in ``xcheck_unknown_outputs``.

``+skip_reset=rst_n`` or ``+skip_reset=hresetn`` (through ``XCHECK_ARGS``)
leaves one reset unasserted, which must make the check fail.

Clock gating
------------

A flop counts as gated when its clock pin is driven by a clock gate's
output, directly or through buffers and inverters, and the gate's enable is
not tied high. Flop, gate and buffer cells are taken from the kit's Liberty
(cells with an ``ff`` group, with ``clock_gating_integrated_cell``, and
single-input cells whose function is the input or its inverse). Inside the
partition a flop whose clock comes straight from its ``clk`` pin counts as
gated when that pin of the instance is gated in the top. The figure counts
the top's flops and both partition instances.

Vt mix
------

Standard cells are counted by instance over the top and both partition
instances, without taps, fill and decap. The threshold voltage follows the
kit's name suffix (``_L``, ``_SL``, ``_R``), and a cell with none fails the
check.

Utilization
-----------

The figure is the area of the standard cells, taps included, and of the
SRAMs over the top's core area, where each partition instance counts with
its own cells and SRAMs rather than its outline. The floorplan sizes the
core at 62%, and its height is rounded up to the 2.16 um macro step, which
can take the figure down to about 60.8%. We allow 1.5 points either side of
62%. ``make utilization`` measures the first placement, where the
specification places the sizing rule, and ``floorplan-check`` measures the
floorplan with every flop at the area of its scan twin.

Floorplan check
---------------

``scripts/floorplan_check.py`` holds the floorplan DEFs, the placed DEFs
and the settings in ``flow/*.cfg`` to the rules of the floorplan
description:

* ``CORE_UTILIZATION`` is 62 at both levels, and the utilization at the
  floorplan lies in the band above.
* ``MACRO_PLACE_HALO`` is 2.16 um at the top and 1.08 um in the partition,
  and no row or standard cell lies within that distance of a macro.
* The partition's SRAMs are upright, flush with the west and east core
  edges, and face the channel, where all its pins are, ``wr_*`` on the
  north edge and the rest on the south.
* ``u_enc_l23`` stands in the north-west corner as drawn and ``u_enc_l1``
  in the north-east corner mirrored, both directly below the 15.12 um
  strip. The metadata SRAMs face each other 40 um apart with the output
  metadata SRAM on the west, and each tile-buffer SRAM stands upright in its
  slice on the south edge with its pins towards the slice's middle.
* ``mem_*``, ``clk`` and ``rst_n`` are on the north edge, ``mem_rd_*``,
  ``clk`` and ``rst_n`` within 100 um of its middle and each write port
  above its encoder. ``ahb_*``, ``irq``, ``hclk``, ``hresetn`` and ``scan_*``
  are on the south edge, ``pt_in_*`` on the west edge 4 to 90 um above the
  core and ``pt_out_*`` on the east edge, bit i level with ``pt_in`` bit i.
  North and south pins are on M5 or M7 and west and east pins on M4 or M6.
* Signals stay within M1 to M7 at the top and M1 to M6 in the partition,
  in the settings, on the pins and, once routed, on every wire. The
  partition's abstract blocks M1 to M7 over its whole outline.
* The top has 16 chains and the partition 2, each traced from ``scan_in``
  to ``scan_out`` through one clock domain and not ending on a
  synchronizer's first stage, and every flop is on a chain.

Power at three loads
--------------------

The netlists of both levels are written from their DEFs and simulated with
the testbench at gate level, with zero-delay models of the kit's cells
written from their TT Liberty by ``scripts/cell_models.py`` and the SRAM
models in ``tb/models``. Each of the runs ``+test=workload``,
``+test=quarter`` and ``+test=idle`` goes twice. The first gives the window
from the bench's ``*_start_ns`` and ``*_end_ns`` lines, and the second has
the simulator record SAIF from the window's start and stops at its end.
OpenROAD then reads the TT libraries, the DEF, the functional SDC and the
SAIF, and ``report_power`` gives each level. Standard-cell power is the sum
of the sequential, combinational and clock groups over the top and both
partition instances. SRAM power is reported apart. The check fails when
fewer than 99% of pins take activity from the SAIF.

Parasitics are extracted from SPEF once the routed level has one, and until
then estimated from the placement, which marks every power figure as an
estimate.

Results
-------

The figures below were taken on the placed databases of the LANES = 4
layout. Power rests on estimated parasitics and on the SRAMs' typical-only
models, so every power figure is an estimate.

================================= ============ ================= ========
Figure                            Value        Limit             Result
================================= ============ ================= ========
``xcheck_unknown_outputs``        0 of 687     0                 PASS
``gated_flops_pct``               99.8         at least 90       PASS
``slvt_pct``                      16.4         at most 32        PASS
``utilization_pct`` (placed)      66.6         60.5 to 63.5      FAIL
``utilization_floorplan_pct``     61.1         60.5 to 63.5      PASS
``floorplan_faults``              0            0                 PASS
``power_workload_mw``             75.72        .                 .
``power_quarter_mw``              32.43        .                 .
``power_idle_mw``                 13.63        .                 .
``quarter_pct``                   42.8         at most 40        FAIL
``idle_pct``                      18.0         at most 15        FAIL
================================= ============ ================= ========

SRAM power, which the limits leave out, came to 5.17 mW at full load,
5.12 mW at quarter load and 1.81 mW at idle. Every pin of both levels took
its activity from the SAIF. The gate-level runs of the whole top are fast
enough to use as they are: the three plain runs took 5 to 20 s each, and
the runs that record activity 53 to 220 s.

The placed design sits above the band because placement adds buffers that
the sizing rule does not count: the cells grow from the floorplan's
estimate to 31,409 um2 over all levels.

Failure on bad inputs
---------------------

``make own-selftest`` runs each check on a bad input and passes only when
every one of them fails:

=================== ============================================= ===============================
Check               Bad input                                     Seen
=================== ============================================= ===============================
``xcheck``          ``hresetn`` never asserted                    ``irq`` unknown after reset
``xcheck``          ``rst_n`` never asserted                      ``mem_rd_req_valid`` unknown
``gating``          the partition's DEF given as the top          wrong design, FAIL
``vt-mix``          a stage with no DEF                           missing file, FAIL
``vt-mix``          every partition LVT cell swapped for SLVT     ``slvt_pct`` above 32, FAIL
``utilization``     the partition's DEF given as the top          wrong design, FAIL
``floorplan-check`` the placed top with ``clk`` moved south       pin side fault, FAIL
=================== ============================================= ===============================

``scripts/power_window.py`` fails on a log without its window, and
``power_loads.py`` on a folder without runs, as their usage texts show.
