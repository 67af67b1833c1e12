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
``handoff-check``   the top's hand-off views read back in open no fault
                    tools
=================== ========================================== ==========================

A check that fails while its target name heads a row of
``signoff/pending`` prints that row after ``FAIL``. It still fails, so
``make signoff`` fails with it, but ``make ci-own`` lets a listed miss
land, as sign-off does with its own pending rows.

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

The check does not see a unit clock gate that stays closed during reset.
The gate's enable register is unknown until the first reset edge, the
clock gate model then gives an unknown clock, and the simulator takes its
edges as clock edges. With the reset term taken out of the decoders' gate
enable, the check and the reset runs of the bench still passed. That rule
therefore rests on the reset term of each enable in the RTL.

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
can take the figure down to about 60.8%. The check allows 1.5 points either
side of 62%. ``make utilization`` measures the first placement, where the
specification places the sizing rule, and ``floorplan-check`` measures the
floorplan with every flop at the area of its scan twin.

Floorplan check
---------------

``scripts/floorplan_check.py`` holds the floorplan DEFs, the placed DEFs
and the settings in ``flow/*.cfg`` to the rules of the floorplan
description:

* ``CORE_UTILIZATION`` is 62 at both levels, and the starting utilization
  of each level lies in the band above. It is counted on the netlist at
  the floorplan, each flop at the area of its scan twin, with no allowance
  for what placement adds, in the partition alone and over all levels.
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

Scan shift
----------

``make scan-shift`` shifts a pattern through every scan chain of the routed
netlists, the encoder's first and then the top's. It reads
``build/mipg_enc/final/mipg_enc.v`` and ``build/mipg/final/mipg.v``, with
the encoder's netlist linked under both instances at the top, and fails
when either is missing. ``SCAN_ENC`` and ``SCAN_TOP`` replace them.

``scripts/scan_chains.py`` first traces each chain from ``scan_in[k]`` to
``scan_out[k]``, from each flop's ``SI`` to its ``QN`` through buffers,
inverters and lockup latches. At the top it enters an encoder instance at a
``scan_in`` pin and leaves it at the ``scan_out`` pin where that chain of
the partition ends. The kit's scan flop has only ``QN``, so every flop
inverts, and a chain inverts when the count of flops and inverters on it
is odd. A flop's clock is the port found behind its clock pin through
the tree and the clock gates. Length, inversion and clock of every chain go
to ``build/own/scan/LEVEL/chains.txt``, with the first and last flop and the
partition chains it passes through.

The script then writes a testbench for the level. It holds the
case-analysis values of the level's shift-mode constraints (``scan_en``
high), runs every clock of those constraints at its period of 10 ns and
asserts the resets for four cycles, which cannot disturb the shift because
every flop resets through its data input. A random pattern 64 bits longer
than the longest chain is then shifted into all chains at once, each on its
own clock. Each bit goes in at a falling edge, where ``scan_out[k]`` is
sampled too, so the output must give back the bit that went in exactly
``length`` cycles earlier, inverted where the chain inverts. hclk trails
clk by a quarter period. A link from a clk flop into an hclk flop without a
lockup latch then races and shows as a chain one flop short.

The cells run on the kit's own Verilog models, which cover the RVT cells
only. Each LVT and SLVT cell of the netlists becomes a shell around its RVT
model, and taps and fillers become empty modules. The SRAMs and the RVT
clock gate take the models in ``tb/models``. Flops and latches switch 10 ps
after their clock edge, so that a deep branch of the zero-delay clock tree
never takes the new value of a flop on a shallow one.

The check fails on any of these, and prints ``PASS`` only when none is
seen:

================================================================= =========
Fault                                                             Found by
================================================================= =========
a netlist or the constraints missing                              script
a chain that stops, forks, loops or ends on another ``scan_out``  trace
a flop on no chain                                                trace
a flop whose clock is none of the shift-mode constraints' clocks  trace
a chain without a flop                                            testbench
a wrong or unknown bit on ``scan_out[k]`` after ``length`` cycles testbench
================================================================= =========

A fault found by the trace stops the check before the simulation. A failing
chain is reported with its counts of wrong and unknown bits and with the
length and inversion that fit its output, if any do. A chain that takes
flops of both clocks, or ends on a synchronizer's first stage, is reported
on a ``WARNING`` line but does not fail by itself.

``make scan-shift-selftest`` breaks one link in a copy of a netlist and
passes only when the check fails on that link:

========================================== ==================================
Broken link                                Seen
========================================== ==================================
encoder, first scan flop's ``SI`` tied low the trace stops after the flop
                                           before it
encoder, first scan flop's ``SE`` tied low chain 0, 34 wrong bits of 64, no
                                           length fits
top, first scan flop's ``SE`` tied low     chain 5, 6,491 unknown bits of
                                           6,491
========================================== ==================================

A tied ``SE`` leaves the netlist whole for the trace, so only the shift can
find it.

``scan-shift`` ran on the routed netlists of run top-30 (the encoder of
enc-14 under both instances). Both levels passed:

========= ======== ============== ============ =====
Level     Chain    Length         Inverted     Clock
========= ======== ============== ============ =====
mipg_enc  0 and 1  3,214          no           clk
mipg      0        3,614          no           clk
mipg      1        3,230          no           clk
mipg      2        915            yes          clk
mipg      3 to 11  2,586 to 2,587 3, 7 and 11  clk
mipg      12       4,320          no           clk
mipg      13       3,230          no           clk
mipg      14       208            no           clk
mipg      15       351            yes          hclk
========= ======== ============== ============ =====

Every flop is on a chain, no chain takes both clocks and none ends on a
synchronizer's first stage. Chains 1 and 13 each carry one chain of an
encoder instance with 16 flops of the top, and chains 0 and 12 the other
two with more flops of the top around them. The stitch weighs a
partition's chain by its length, so the longest chain holds 4,320 flops,
where the first stitch, which took a partition's chain as one link, gave
two chains of 8,153 and 8,154. Chains 2 and 14 are short because the
bands that hold the partition chains take their flops.

========= ============ ============
Level     Shift cycles Simulation
========= ============ ============
mipg_enc  3,278        3.3 s
mipg      4,384        20.0 s
========= ============ ============

The whole ``scan-shift`` took about a minute on four cores, and the
self-test between one and one and a half minutes.

Results
-------

The figures below were taken on run top-30 (RTL of commit fd23864) and
its encoder, enc-14: utilization on the placed databases, the rest on the
routed ones, power with each level's SPEF. The SRAMs have typical-only
models, so the power figures are estimates.

================================= ============ ================= ========
Figure                            Value        Limit             Result
================================= ============ ================= ========
``xcheck_unknown_outputs``        0 of 687     0                 PASS
``gated_flops_pct``               99.7         at least 90       PASS
``slvt_pct``                      8.2          at most 32        PASS
``utilization_pct`` (placed)      63.9         60.5 to 63.5      FAIL
``power_workload_mw``             108.25       .                 .
``power_quarter_mw``              48.13        .                 .
``power_idle_mw``                 17.19        .                 .
``quarter_pct``                   44.5         at most 40        FAIL
``idle_pct``                      15.9         at most 15        FAIL
================================= ============ ================= ========

SRAM power, which the limits leave out, came to 51.85 mW at full load,
24.17 mW at quarter load and 1.81 mW at idle. Every pin of both levels took
its activity from the SAIF.

On top-19, before the unit clock gates followed each unit's work, the
ratios were 59.1% at quarter load and 18.9% at idle (power-2). At the top
the clock group now takes 39.6 mW at full load, 20.1 mW at quarter load
and 4.7 mW at idle. Most of what is left at idle is the pass-through, whose
inputs the bench drives with new random data on every cycle (run record
"Unit clock enables that follow the work").

The placed design sits above the utilization band. The outline is sized
with the growth that placement gave on the RTL before the gate enables
(62.7% on top-26), and the enables' logic took more repair at placement.

Failure on bad inputs
---------------------

``make own-selftest`` runs each check on a bad input and passes only when
every one of them fails, the floorplan check with the fault that its input
carries:

=================== ============================================= ===============================
Check               Bad input                                     Seen
=================== ============================================= ===============================
``xcheck``          ``hresetn`` never asserted                    ``irq`` unknown after reset
``xcheck``          ``rst_n`` never asserted                      ``mem_rd_req_valid`` unknown
``gating``          the partition's DEF given as the top          wrong design, FAIL
``vt-mix``          a stage with no DEF                           missing file, FAIL
``vt-mix``          every partition LVT cell swapped for SLVT     ``slvt_pct`` above 32, FAIL
``utilization``     the partition's DEF given as the top          wrong design, FAIL
``floorplan-check`` the placed top with ``clk`` moved south       pin side fault for ``clk``, FAIL
=================== ============================================= ===============================

``scripts/power_window.py`` fails on a log without its window, and
``power_loads.py`` on a folder without runs, as their usage texts show.

Flat timing
-----------

The top's own flow times each encoder instance through the partition's
Liberty views. ``make flat-timing`` times the routed design as one netlist
instead, so that the clock arrival at each instance's pins, the wires on
both sides of its boundary and the paths inside it are timed together.
Each run links the top's final netlist (``build/mipg/final/mipg.v``) with
the partition's (``build/mipg_enc/final/mipg_enc.v``), reads the top's SPEF
and then the partition's SPEF onto ``u_enc_l1`` and ``u_enc_l23``, and
reads the sign-off constraints of one mode (``constraints/mipg_func.sdc`` or
``constraints/mipg_shift.sdc``) with propagated clocks. The constraints come
after the parasitics, so that the port budgets count from the mean clock
arrival on extracted wires. Every corner (SS, TT and FF) and mode runs in a
session of its own, because a session with several corners loaded can give
the fast corner slow delays. Two runs go at a time, with four threads each.

Each run writes ``build/own/flat/mipg_CORNER_MODE.rpt``, which holds the
five worst setup and hold paths of each path group three times: over the
whole design, through the pins of either instance, and from and to the
cells inside each instance. The run prints these figures:

=================================== ==============================================
Figure                              Meaning
=================================== ==============================================
``setup_wns_ps``, ``hold_wns_ps``   worst slack over all paths
``setup_tns_ps``, ``hold_tns_ps``   total negative slack
``setup_failing_endpoints``, ...    endpoints with negative slack
``boundary_setup_wns_ps``, ...      worst slack through the pins of an instance
``u_enc_l1_setup_wns_ps``, ...      worst slack inside one instance
``unlinked_cells``                  cells without a library cell, fill and taps
                                    aside
``unannotated_nets``                driven nets without parasitics
``partially_annotated_nets``        nets with parasitics for only some pins
``unconstrained_endpoints``         endpoints that no check times
=================================== ==============================================

A run fails when any slack is negative, when one of the last four figures
is not zero, when a file is missing or can't be read, when a SPEF names
another design in its header, and when a group of paths above has no timed
path at all. Two kinds of endpoint are let through and counted in a note:
those timed on one side only, such as the first stage of the core reset
synchronizer, whose hold from ``rst_n`` the constraints cut, and inputs that
drive nothing (``ahb_htrans[0]``). A driver without loads needs no
parasitics either. The partition has two of them, buffers whose input is
tied low and whose output is left open.

``scripts/flat_compare.py`` then puts each worst slack next to the top's
own final report (``build/mipg/final/timing.rpt``), and the slack inside
each instance next to the partition's own (``build/mipg_enc/final/timing.rpt``),
with the difference. The own runs time SS and FF together with the flow's
constraints, so TT has no counterpart, nor has setup in the shift mode.
The lowest hold slack inside an instance over all corners and modes is
printed as ``FIGURE flat_compare u_enc_l1_hold_margin_ps``, with its change
against the partition alone. That change is the hold margin that the
partition has to keep for its place in the top.

For development, ``FLAT_LEVEL=mipg_enc`` times the partition alone,
``FLAT_BUILD`` points at a copy of the build folders, and
``FLAT_ESTIMATE_FROM=build/mipg/cts/mipg.odb`` takes the top's netlist and
parasitics estimated from the placement of an unrouted database. Such a run
is marked as estimated and always fails.

On the routed top of run top-30 every run linked all 216,499 cells with
no unannotated net and no unconstrained endpoint, and every corner and
mode met:

====== ====== ========== =========
Corner Mode   Setup (ps) Hold (ps)
====== ====== ========== =========
SS     func   +9.5       +22.7
SS     shift  +443.8     +22.7
TT     func   +100.0     +14.0
TT     shift  +517.7     +14.0
FF     func   +137.1     +8.6
FF     shift  +556.8     +8.6
====== ====== ========== =========

Paths inside the partitions had 20.3 ps of setup at SS and 8.9 ps of hold
at the worst corner, as in the partition alone. Paths through the
partitions' pins had 62.1 ps of setup and 50.5 ps of hold at SS. Each run
took 12 to 17 s and about 1.7 GB.

On top-19, before the SRAM branches were taken off the standing tree,
SS and TT had missed by a picosecond or less at the top's ports (-1.0 ps
of setup from ``u_pt.out_data[403]`` to ``pt_out_data[403]``, -0.5 ps of
hold from ``mem_rd_req_ready``). Flat, the port budgets count from the
mean arrival over the top's and both partitions' registers, and in the
top's own run over the top's registers alone, so port registers far from
the mean showed first there.

``make flat-timing-selftest`` runs the check at SS in the functional mode,
first on the good inputs (the top once it is routed, the partition alone
until then) and then on each bad input below. It passes only when every bad
input fails with a fault that the good run does not show. The bad inputs
are written afresh on every run.

==================================================== =================================
Bad input                                            Seen on the partition alone
==================================================== =================================
the partition's SPEF without its first loaded net    1 driven net without parasitics
``clk`` at a period of 400 ps                        ``setup_wns_ps`` -260.1
the constraints without ``set_output_delay``         326 endpoints unconstrained
one ``BUFx2_ASAP7_75t_L`` renamed to an unknown cell 1 instance without a library cell
a SPEF that does not exist                           cannot read, FAIL
==================================================== =================================

Clock reports
-------------

``make clock-report`` reads each level's final database and SPEF
(``build/LEVEL/final/LEVEL.odb`` and ``LEVEL.spef``) with the flow's
libraries, the partition's abstract views at the top, and the functional
constraints with propagated clocks. SS and FF run in sessions of their own.
Arrivals are late at SS and early at FF, as in the flow's own reports. For
each clock (``clk``, and ``hclk`` at the top) a run prints these figures:

========================================= =============================================
Figure                                    Meaning
========================================= =============================================
``registers``                             register clock pins, clock gates and macros
                                          aside
``insertion_{min,mean,max}_ps``           arrival of the rising edge at those pins
``register_spread_ps``                    latest minus earliest of those arrivals
``macro_arrival_{min,max}_ps``            arrival at the clock pins of the SRAMs and,
                                          at the top, of the partition instances
``setup_skew_ps``, ``hold_skew_ps``       the timer's clock skew report
``port_registers``                        registers on port paths, picked as in
                                          ``flow/reports.tcl``
``port_register_offset_ps``               their largest offset from the clock's mean
========================================= =============================================

The timer's skew pairs every launch and capture pin that a path joins,
clock gate pins included, so it can lie far above the register spread.
Inside the partition at SS it reads 210 ps, between a register at the end
of the tree and the clock gate near its root, while the registers spread
over 14 ps.

Once for each level, ``sram_hold_buffers`` counts the buffers and delay
cells that hold repair put into the fan-in of the SRAMs' ``ce_in``,
``we_in``, ``addr_in`` and ``wd_in`` pins. The SRAM clock window of the
floorplan document ("SRAM clock lead") is held here too. A run fails when
any such cell is found, when an SRAM leads its registers by under 40 ps
at FF, or when the worst input of an SRAM meets hold at FF
(``sram_input_hold_min_ps``) or setup at SS (``sram_input_setup_min_ps``)
by under 10 ps. On the routed top of top-40, with 32 hold buffers on the
output-metadata SRAM, both corners' runs fail. Hold repair names its cells
``holdN``, and a cell that feeds several SRAMs counts once. The report
(``build/own/flat/clock_LEVEL_CORNER.rpt``) gives the count for each SRAM,
the arrival at each macro and the earliest and latest register.

The port registers' offset is printed, and no run fails on it. The
specification bounds it at 30 ps at SS ("Clocks, resets and modes"), and
the README compares the printed figure with that bound. The sign-off
command's port-skew item holds the same registers to 34 ps (5% of the
period) on its own extraction.

A run fails when the database, the SPEF or the constraints can't be read,
or a clock reaches no register. ``CLOCK_STAGE=cts`` reads the clock-tree
database instead, with parasitics estimated from the placement, and always
fails.

================================ ============= ============= ======== ========
Figure                           partition, SS partition, FF top, SS  top, FF
================================ ============= ============= ======== ========
``clk registers``                6428          6428          25938    25938
``clk insertion_mean_ps``        238.4         121.4         387.1    203.0
``clk register_spread_ps``       16.5          10.4          31.3     22.9
``clk macro_arrival_min_ps``     157.4         80.2          151.7    83.0
``clk port_register_offset_ps``  8.2           5.9           -13.3    9.5
``hclk insertion_mean_ps``       .             .             155.6    81.2
``hclk register_spread_ps``      .             .             5.4      2.7
``sram_hold_buffers``            0             0             138      138
================================ ============= ============= ======== ========

The figures come from the final layouts of run top-30 and its encoder
(enc-14), with their SPEF. The port registers of the top lie within 13.3
ps of the mean arrival at SS, where top-19 had 30.5 ps, and 138 hold
buffers feed the top's SRAM inputs (100 on top-19). The top's SRAM clock
pins are reached 72.6 to 99.9 ps before the mean register arrival at SS
and 28.2 to 46.5 ps before it at FF. The macro arrivals at the top include the partitions' clock pins,
which the tree reaches about 230 ps ahead of the top's registers to allow
for the partitions' own latency. Each run took about 3 s at the partition
and 10 s at the top.

Hand-off views
--------------

``make handoff`` writes the views of the routed top into
``build/mipg/handoff/``. Each corner and each mode is written in a session
of its own.

========================= ==========================================================
File                      Contents
========================= ==========================================================
``mipg.gds``              the layout, with the encoder's and the cells' GDS merged
``mipg.lef``              abstract with signal pins on M4 to M7, M1 to M7 blocked
                          over the whole outline, VDD and VSS as pins on the M8 and
                          M9 straps
``mipg.v``                the routed netlist
``mipg_{ss,tt,ff}.lib``   timing model at each corner
``mipg_{ss,tt,ff}.spef``  parasitics, extracted in each corner's session
``mipg_{func,shift}.sdc`` sign-off constraints of each mode with every value a number
========================= ==========================================================

The constraints are read after the parasitics, so each port budget counts
from the register nearest the mean clock arrival at all three corners, and
they name that register as ``-reference_pin``. They therefore apply to the
netlist, not to the Liberty cell. The driving cell is written without its
library, so that the files read at any corner. The kit has one set of
extraction rules, and the three SPEF files differ only in 18 nets, a few
clock and signal nets that the extraction splits differently in each
corner's session.

``make handoff-check`` (``scripts/handoff_check.py``) reads every view
back once in a fresh session of an open tool and prints one line for each
item. It checks that

* the LEF, read by OpenROAD, has the outline of the floorplan as its SIZE
  (Floorplan, "RTL freeze"), the netlist's ports as pins with the same
  directions and bus widths, every pin on its side and layer (Floorplan,
  "Pins"), obstructions on M1 to M7 alone and the supply pins on M8 and M9
  alone,
* the GDS, read by KLayout, has the single top cell ``mipg``, whose die area
  and extent equal the LEF's SIZE,
* each Liberty names its corner's voltage and temperature as the kit's cells
  do, has the netlist's ports, links in OpenSTA, and gives the latest output
  arrivals at SS and the earliest at FF,
* each SPEF names ``mipg`` and leaves no driver of the netlist without
  parasitics in OpenSTA,
* each SDC holds SDC commands with values alone, reads into plain OpenSTA on
  the netlist without an error or warning, defines both clocks at the periods
  of the mode's constraints in ``constraints/``, and gives every data port
  both budgets as the timer writes them back,
* 52 boundary paths have the same timing at SS on the routed netlist, with
  its SPEF and the encoder's SS views, as on a netlist that holds the Liberty
  cell alone. 44 are timed in the functional mode (memory read and write
  ports, pass-through in and out, AHB-Lite) and 8 in the shift mode (scan),
  each with the mode's hand-off constraints less their reference registers.
  The Liberty side is read by plain OpenSTA, as an integrator would read it.
  The netlist side is timed by the layout tool's timer, the one that writes
  the Liberty, so that the two sides differ by the model alone.

The netlist side moved to the layout tool's timer after the layout with
the free tree's leaf sizing (top-50) failed on one pin. Its delay
calculation speeds up a gate whose inputs share a net and switch together;
plain OpenSTA takes the arc of one input switching alone. The read-response
skid buffer's ``AO32x1`` takes its data on A2 and A3 from one net, and its
falling delay there is 21.3 ps in the layout tool's timer against 32.1 ps in
plain OpenSTA at SS. The Liberty, written by the layout tool, carried the
shorter delay, so its hold slack for ``mem_rd_rsp_data[0]`` was 11.1 ps
under plain OpenSTA's netlist figure (tolerance 10.3 ps), and 0.4 ps from the
layout tool's own figure on the same netlist. For the hold of an input,
the shorter delay is the pessimistic one. Run record "Free-running clock
tree: leaf buffers", section "Hand-off read-back on top-50".

The worst setup and hold slack of each path must agree within 5 ps plus 1%
of the path's delay inside the block. The model looks its arcs up in tables
of the pin slews, and its pins see a lumped load where the netlist has the
wires of the port nets. Both effects stay within a few picoseconds. The
model's checks already carry the 5% derate of the constraints, while its
delays take the session's derate, and the percentage allows for the derate
being applied per arc rather than per cell and wire. An integrator who times
the Liberty therefore applies the same derate that the hand-off constraints
give.

Plain OpenSTA turns off the rising arc of the kit's clock gates when their
test pin is held high by case analysis, so with ``scan_en`` at 1 no gated
flop sees ``clk``. The shift-mode paths are therefore compared with
``scan_en`` left free on both sides, as the Liberty was written. Read with
the shift constraints as they stand, plain OpenSTA times only the ungated
flops.

In the clean-checkout run of top-46 (clean-2, ``make signoff``), every
item passed. The largest gap was 5.8 ps, on the hold of ``mem_wr1_ready``,
against a tolerance of 11.4 ps there:

================= ===== ================
Interface         Paths Largest gap (ps)
================= ===== ================
memory read       9     0.9
memory write      9     5.8
pass-through in   6     2.3
pass-through out  6     0.7
AHB-Lite          14    4.8
scan (shift)      8     0.9
================= ===== ================

That table was made with the netlist timed in plain OpenSTA. In the
clean-checkout run of top-50 (clean-5), with the netlist timed by the
layout tool, every item passed and the largest gap was 2.7 ps, on the
pass-through inputs; top-46's views give 2.3 ps the same way.

The views that the step wrote before (at the same build) failed, with no TT
Liberty or SPEF and no constraints of either mode, and with a LEF that
blocked M8 and M9 and made VDD and VSS pins of the whole grid from M1 up.

``make handoff-check-selftest`` damages one view in a copy and passes only
when the check fails on it:

========================================= =========================================
Bad view                                  Seen
========================================= =========================================
LEF with ``pt_in_data[5]`` renamed        pin missing, one not in the netlist
SS Liberty, arcs to ``pt_out_data[0]``    setup slack -338.9 ps on the Liberty
10% longer                                against -279.5 ps on the netlist
functional SDC cut at half its length     error on reading, line 3089
the project's functional SDC              34 commands that are not plain SDC
FF SPEF missing                           missing file
========================================= =========================================
