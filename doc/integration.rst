Integration notes
=================

Estragon-MIPG is placed once in each render backend, as one hard block
(``mipg``) with the L2 interface on its north edge, the fabric's AHB-Lite
bus on its south edge and the neighbouring color unit's write-return bus
passing through it from west to east. Inside it, the encoder partition
(``mipg_enc``) is hardened on its own and placed twice, and 14 SRAMs are
placed in the top. The integrator sees a single rectangle with its pins at
the edges and its own power grid on M8 and M9.

Every measured figure below names the run that made it, and every one
comes from the current layout, top-60, with its encoder enc-21, except
the example of the timers' difference under "Hand-off views", which comes
from top-50, an earlier layout with the same pins, outline, grid and
chains. Its
sign-off from a clean checkout is clean-10 (top-signoff-13 and
enc-signoff-18), and its release run clean-11 (top-signoff-14 and
enc-signoff-19) rebuilt the same final layouts from another clean
checkout.

Outline and pins
----------------

The outline was fixed at RTL freeze and has not changed since.

================ ========================== ============ ====================
Level            Die (um)                   Area (um2)   Placed as
================ ========================== ============ ====================
``mipg``         362.016 x 226.800          82,105       the block
``mipg_enc``     119.880 x 98.280           11,782       ``u_enc_l23`` (R0,
                                                         north-west) and
                                                         ``u_enc_l1`` (MY,
                                                         north-east)
================ ========================== ============ ====================

The long edges face north and south. The core is 359.856 x 224.640 um, and
the margin of 1.08 um around it holds the pins. North and south pins are
on M5 and M7, west and east pins on M4 and M6. The exact position of every
pin is in the hand-off LEF.

========== ===================================== ====================================
Edge       Ports                                 Where
========== ===================================== ====================================
north      ``mem_rd_*``, ``clk``, ``rst_n``      within 100 um of the middle
north      ``mem_wr1_*``                         above ``u_enc_l23``, west
north      ``mem_wr0_*``                         above ``u_enc_l1``, east
south      ``ahb_*``, ``hclk``, ``hresetn``,     the widest stretch of logic between
           ``irq``, ``scan_*``                   the tile-buffer SRAM columns
west       ``pt_in_*``                           4 to 90 um above the core edge
east       ``pt_out_*``                          each bit level with its ``pt_in`` bit
========== ===================================== ====================================

Interfaces
----------

The budgets are the share of the clock period taken outside the block. They
are explained under "Port budgets" below. The block has 2,368 pins in all.

================ ======================================= ===== ===== ==== ===== ========
Interface        Ports                                   Edge  Clock Dir  Width Budget
================ ======================================= ===== ===== ==== ===== ========
core clock       ``clk``                                 north clk   in   1     680 ps
core reset       ``rst_n``                               north async in   1     none
read request     ``mem_rd_req_valid``,                   north clk   out  73    40%
                 ``mem_rd_req_addr0``,
                 ``mem_rd_req_addr1``,
                 ``mem_rd_req_mask``
read request     ``mem_rd_req_ready``                    north clk   in   1     40%
read response    ``mem_rd_rsp_valid``,                   north clk   in   513   40%
                 ``mem_rd_rsp_data``
read response    ``mem_rd_rsp_ready``                    north clk   out  1     40%
write port 0     ``mem_wr0_valid``, ``mem_wr0_addr``,    north clk   out  292   40%
                 ``mem_wr0_data``
write port 0     ``mem_wr0_ready``                       north clk   in   1     40%
write port 1     ``mem_wr1_valid``, ``mem_wr1_addr``,    north clk   out  292   40%
                 ``mem_wr1_data``
write port 1     ``mem_wr1_ready``                       north clk   in   1     40%
pass-through in  ``pt_in_valid``, ``pt_in_data``,        west  clk   in   537   50%
                 ``pt_in_side``
pass-through out ``pt_out_valid``, ``pt_out_data``,      east  clk   out  537   50%
                 ``pt_out_side``
fabric clock     ``hclk``                                south hclk  in   1     1250 ps
fabric reset     ``hresetn``                             south hclk  in   1     45%
AHB-Lite         ``ahb_hsel``, ``ahb_haddr``,            south hclk  in   48    45%
                 ``ahb_htrans``, ``ahb_hwrite``,
                 ``ahb_hsize``, ``ahb_hwdata``,
                 ``ahb_hready``
AHB-Lite         ``ahb_hreadyout``, ``ahb_hresp``,       south hclk  out  34    45%
                 ``ahb_hrdata``
interrupt        ``irq``                                 south hclk  out  1     45%
scan enable      ``scan_en``                             south both  in   1     untimed
scan data        ``scan_in``                             south both  in   16    40%
scan data        ``scan_out``                            south both  out  16    40%
================ ======================================= ===== ===== ==== ===== ========

The meaning of each port and the transfer rules of the memory ports and
AHB-Lite are in the interface document. Every port has a register directly
behind it in the top, and every valid/ready port has a two-entry skid
buffer, so the block's ready outputs come straight from flops. These
registers and the pass-through flops hang on one balanced branch of the
clock tree, which the specification ("Clocks, resets and modes") holds
within 30 ps of the mean register arrival at SS. On top-60 they lie within
31.2 ps of it at SS and 16.8 ps at FF (clock report, clean-10), so the
branch misses its bound by 1.2 ps at SS. The sign-off command's port-skew
item, on its own extraction, reads 29.4 ps at SS against its limit of
34 ps (top-signoff-13).

Pass-through
------------

The neighbour's bus crosses the block through exactly two register stages
on ``clk``, so ``pt_out`` is ``pt_in`` delayed by two cycles, always. There
is no ready and no stall. The contract with both neighbours is as follows.

- The latency is fixed at two ``clk`` cycles.
- Neither ``rst_n`` nor ``hresetn`` touches the stages. A reset of ours
  never drops or delays a beat.
- The valid bit of each stage is clocked on every cycle and follows the one
  before it, so ``pt_out_valid`` is defined two cycles after ``clk`` starts.
- The data and sideband bits of a stage load only when its valid is 1.
  While ``pt_out_valid`` is 0, ``pt_out_data`` and ``pt_out_side`` hold the
  last valid beat. Before the first valid beat they are undefined.
- Bit i of ``pt_in`` and bit i of ``pt_out`` stand at the same height on the
  west and east edges, so the neighbours can abut with straight wires.

Stage 1 stands about 37 um in from the west edge and stage 2 a quarter of
the width in from the east edge, which leaves the leg between them a whole
cycle for about 235 um. Note that the neighbour may drive new data on
every cycle, valid or not, and the input legs then switch on every cycle
at every load of ours. The legs from the stage registers carry a repeater
at least every 150 um. The bus draws 9.42 mW at idle and about the same at
every load, 65% of the top's idle figure (power report, "What idle is made
of"). A west neighbour that holds its data still while ``pt_in_valid`` is
0 saves most of what is left on the input legs.

The stage flops are on the scan chains like every other flop, so in the
shift mode ``pt_out`` carries chain data. The east neighbour must ignore
the bus in test.

Clocks
------

================ ============ ============ ================ ================
Clock            Functional   Scan shift   Setup            Hold
                                           uncertainty      uncertainty
================ ============ ============ ================ ================
``clk``          680 ps       10 ns        20 ps            8 ps
``hclk``         1250 ps      10 ns        35 ps            8 ps
================ ============ ============ ================ ================

The two clocks are asynchronous in both modes, and only levels and
qualified data cross between them (specification, "Crossings"). Every
timing run also applies 5% OCV to cells and wires. The block's timing
keeps only these uncertainties for the chip's jitter and for clock skew
against the neighbours, so a worse clock eats into the block's slack. That
slack is +21.4 ps of setup and +4.5 ps of hold over every corner and mode
(top-signoff-13).

The insertion delay from each clock pin to the block's registers comes
from the clock report on the routed top, with its SPEF, late arrivals at
SS and early ones at FF (clean-11):

===================================== ================== ==================
Figure                                SS                 FF
===================================== ================== ==================
``clk`` mean register arrival         416.4 ps           217.6 ps
``clk`` register spread               51.0 ps            24.9 ps
``clk`` earliest macro pin            187.9 ps           101.2 ps
``clk`` at the SRAMs (estimate)       314.4 to 331.0 ps  166.5 to 172.5 ps
``hclk`` mean register arrival        136.7 ps           70.1 ps
``hclk`` register spread              7.3 ps             4.6 ps
===================================== ================== ==================

The earliest macro pins are the partitions' clock pins, which the top's
tree reaches 226 to 229 ps ahead of its own registers at SS and 114 to 116
ps at FF, to allow for the partitions' own trees.

Each SRAM is clocked ahead of the registers that drive it, so that its hold
is met with no delay cell on its inputs. The window of that lead is set for
each SRAM from its own paths (floorplan document, "SRAM clock lead"). At FF the lead
must be at least 40 ps and leave 10 ps of hold slack on every input, with
no hold cell in its fan-in. At SS it must leave 10 ps of setup slack on
every input, and inside the window the flow aims at 90 ps. Every SRAM of
the top is inside its window. The leads are 83.0 to 100.3 ps at SS and 44.0
to 51.3 ps at FF, the worst SRAM input has 62.8 ps of setup slack at SS and
19.2 ps of hold slack at FF, and no SRAM input has a hold cell (clean-11).
These figures rest on the SRAMs' typical-only model, so they are estimates.

At the clock pins the integrator must give the following.

- ``clk`` and ``hclk`` run at the periods above, from a driver at least as
  strong as a ``BUFx2_ASAP7_75t_L``, which the block's timing assumes at
  every input, the clock pins included.
- The chip's tree reaches each pin about one insertion delay ahead of the
  L2's, the fabric's and the neighbours' registers, because the port budgets
  count from the mean arrival at the block's registers, not from the pin.
- Both clocks run while their resets are asserted, because every flop
  resets synchronously.
- In the shift mode, the tester drives both pins at 100 MHz with
  ``scan_en`` at 1.

Resets
------

Each clock domain has its own reset, and every flop uses it synchronously,
because the kit's scan flops have no asynchronous reset.

``rst_n`` may fall and rise at any time. It goes only into a two-flop
synchronizer on ``clk``, and its wire inside the block is held to one
``clk`` period. It must stay low for at least eight ``clk`` cycles, with
``clk`` running.

``rst_n`` also resets the L2 link, as a shared interface reset, so the L2
must see the same ``rst_n`` and keep this rule while it is low.

- The L2 accepts no read request and no write.
- It offers no read response, and drops every read response that it still
  owes the block.
- It forgets a write offer that it has not accepted.

The block holds ``mem_rd_req_valid``, ``mem_rd_rsp_ready``,
``mem_wr0_valid`` and ``mem_wr1_valid`` low from the third ``clk`` edge
after ``rst_n`` falls until the fifth ``clk`` edge after it rises, and the
testbench's memory model follows the rule above.

``hresetn`` comes from the fabric and is deasserted in step with ``hclk``,
as AHB-Lite requires. The block uses it directly as a timed synchronous
input (45% of ``hclk``), with no synchronizer, so the first AHB transfer
after it rises is taken normally. The specification sets no minimum length
for it. The testbench asserts it for two and three ``hclk`` cycles in
mid-traffic.

Either reset may come alone, and no port accepts a transfer while the logic
behind it is in reset.

================= ===========================================================
Reset             Outcome
================= ===========================================================
``rst_n`` alone   The core and the L2 link restart. A running job is
                  abandoned. Sectors already accepted by the L2 stay written
                  and the rest are not written. BUSY clears, ERR_START is set
                  while the job's request is still high (not after an
                  hresetn) and DONE is not. A job whose acknowledge the
                  fabric sees no later than the core's reset ends with DONE,
                  and with ERR_DECODE where it had a faulty block.
                  STATUS.CORE_RESET reads 1 until the core
                  is out of reset, and a START meanwhile is refused with
                  ERR_START, so software polls it before the next START.
``hresetn`` alone The fabric registers return to their reset values. A
                  running job runs to completion with the configuration that
                  it copied, but its DONE interrupt is lost. BUSY stays 1
                  until the job ends, and START and configuration writes
                  meanwhile are refused and flagged. A START that the core
                  has not yet taken runs no job.
both              Both domains start clean and no job runs.
================= ===========================================================

The outcome at every stage of a job is in the specification ("Resets").
The pass-through runs on through all of these.

Port budgets
------------

An input delay is the time that the chip takes outside the block before the
pin, and an output delay the time that it needs after the pin, both counted
from the mean clock arrival at the block's registers. For example,
``mem_rd_rsp_data`` may reach its pins up to 272 ps after that arrival, and
``mem_wr0_data`` is at its pins by 408 ps (680 minus 272) after it, less the
setup uncertainty. The minimum delays are 0 on both sides. An input may
change right at the mean arrival, and an output may change at once after
it.

======================================== ====== ==================== ====================
Ports                                    Mode   Input delay          Output delay
======================================== ====== ==================== ====================
``mem_*``                                func   40%, 272 ps          40%, 272 ps
``pt_*``                                 func   50%, 340 ps          50%, 340 ps
``ahb_*``, ``hresetn``, ``irq``          func   45%, 562.5 ps        45%, 562.5 ps
``scan_in[14:0]``, ``scan_out[14:0]``    func   40% of clk, 272 ps   40% of clk, 272 ps
``scan_in[15]``, ``scan_out[15]``        func   40% of hclk, 500 ps  40% of hclk, 500 ps
every port above                         shift  40%, 4,000 ps        40%, 4,000 ps
======================================== ====== ==================== ====================

The specification gives the functional budgets of the memory, pass-through
and AHB-Lite ports and the scan budget in shift. The scan budget in the
functional mode and the functional ports' budget in shift are the block's
own choice, at the same 40%. ``rst_n`` has no budget, only the one-period
bound to its synchronizer, and ``scan_en`` is untimed in both modes (see
"Scan").

The block's timing drives every input from a ``BUFx2_ASAP7_75t_L`` and
loads every output with 4 fF, at both corners and in both modes. A weaker
driver or a larger load than these is not covered by the block's sign-off,
and the chip must time it with the hand-off views.

Power grid
----------

The block has its own grid down to the cells, and the chip feeds it from
above on M9.

======= ============ ========== ==========================================
Layer   Width (um)   Pitch (um) Use
======= ============ ========== ==========================================
M1, M2  0.018        0.54       rails along the rows
M5      0.12         5.4        straps, over the SRAMs' M4 supply pins too
M6      0.288        5.4        straps
M7      0.544        10.8       top straps
M7      0.544        5.4        partition straps, which are its supply pins
M8      2.0          8.0        top only, horizontal, across the partitions
M9      2.0          8.0        top only, vertical, fed from the bumps
======= ============ ========== ==========================================

The pitch is that of each net, with VDD and VSS 1 um apart on M8 and M9.
The partitions connect through their M7 pins to the top's M8 straps.

The static drop is shared out between the levels, 2.5% of the supply at
the top and 0.5% inside the partition, because the two add up to the
specification's 3% per rail. The analysis assumes bumps at a pitch of
50 um for each rail, the VSS bumps shifted by half a pitch, each a pad of
16 um on M9 that feeds the straps of its net under it at points 4 um apart.
It counts 4 mW for each 64x256 SRAM (eight in the top and two in each
partition) and 1 mW for each 256x32 SRAM (two in the top). A chip bump
plan coarser than this, or SRAMs that draw more, is not covered.

Sign-off's static drop is 1.26% on VDD and 1.63% on VSS at the top
(top-signoff-14) and 0.39% and 0.36% in the partition (enc-signoff-19),
against shares of 2.5% and 0.5%.

Standard-cell power at TT, 0.7 V, 25 C is 106.29 mW at full load, 41.70 mW
at quarter load and 14.96 mW at idle, on the routed netlists with their
SPEF (clean-10 and clean-11). These are estimates, because the SRAMs have
typical-only models, and SRAM power comes on top of them.

Routing layers and keep-outs
----------------------------

============ ================ ============ ============ =====================
Level        Signals allowed  Signals      Clocks       Power only
                              routed       routed
============ ================ ============ ============ =====================
``mipg``     M1 to M7         M2 to M7     M4 to M7     M8, M9
``mipg_enc`` M1 to M6         M2 to M6     M4 to M6     M7 (its supply pins)
============ ================ ============ ============ =====================

M1 carries the rails and the cells' pins, so the router starts signals on
M2. Over each partition the top has a routing blockage on M1 to M7, 0.2 um
inside its outline, and the partition's abstract blocks M1 to M7 over its
whole outline, so no wire of the top crosses an encoder. Rows stop 2.16 um
short of every macro in the top and 1.08 um short of the partition's
SRAMs. The hand-off LEF blocks M1 to M7 over the whole outline and leaves
M8 and M9 open, where the block has nothing but its supply straps, so the
chip may route over the block on those two layers between the straps.

Scan
----

Every flop is on a scan chain, and no chain crosses a clock domain.

============ ========== ========== =======================================
Level        Chains     Clock      Ports
============ ========== ========== =======================================
``mipg``     0 to 14    ``clk``    ``scan_in[14:0]``, ``scan_out[14:0]``
``mipg``     15         ``hclk``   ``scan_in[15]``, ``scan_out[15]``
``mipg_enc`` 0 and 1    ``clk``    inside each partition instance
============ ========== ========== =======================================

Each partition's two chains join two of the top's ``clk`` chains as single
links (chains 0 and 1 through ``u_enc_l23``, 12 and 13 through
``u_enc_l1``), so the chip sees 16 chains. The chains are stitched by
location, each running north through one vertical band of the block and
back south, so both of its ends lie near the south edge. They hold 209 to
4,320 flops, 39,151 in all, and the shift simulation passed on all 18
chains of the routed netlists in 4,384 cycles at the top (clean-11).

In the shift mode ``scan_en`` is 1 and both clock pins run at 100 MHz. A
bit that enters ``scan_in[k]`` comes out of ``scan_out[k]`` exactly one
chain length of cycles later. The kit's scan flop has only an inverted
output, so a chain with an odd count of flops and inverters returns the bit
inverted (chains 3, 4, 6, 7, 9, 10, 13, 14 and 15). Every clock gate has its
test enable on ``scan_en``, so every gate is open during shift.

``scan_en`` is held by case analysis in both sign-off modes, so no setup is
checked on it, and its buffer tree reaches the flops of both clocks and of
both partitions in most of a 680 ps cycle. The tester should change it
only between shift and capture, and give it a whole shift period (10 ns)
to settle before the next clock edge.

Hand-off views
--------------

``make handoff`` writes the views of the routed top into
``build/mipg/handoff/``, each corner and each mode in a session of its own:

======================================= ============================================
File                                    Contents
======================================= ============================================
``mipg.gds``                            the routed top, merged with the kit's cells
                                        and the partition's GDS, the SRAMs as empty
                                        cells
``mipg.lef``                            the abstract, with signal pins on M4 to M7,
                                        VDD and VSS as pins on the M8 and M9 straps
                                        only, and M1 to M7 blocked over the whole
                                        outline
``mipg.v``                              the top's final netlist, with ``mipg_enc``
                                        as a cell
``mipg_ss.lib``, ``mipg_tt.lib``,       timing model at each corner (libraries
``mipg_ff.lib``                         ``mipg_ss``, ``mipg_tt`` and ``mipg_ff``)
``mipg_ss.spef``, ``mipg_tt.spef``,     parasitics, extracted in each corner's
``mipg_ff.spef``                        session
``mipg_func.sdc``, ``mipg_shift.sdc``   the sign-off constraints of each mode, with
                                        every value a number
======================================= ============================================

The constraints are written after the parasitics are read, so each port
budget counts from the register nearest the mean clock arrival, and they
name that register as ``-reference_pin``. They apply to the routed netlist
as they stand. The Liberty models are timed with the same files less the
reference registers, and with the derate that the files set. The driving
cell is written without its library, so that the files read at any
corner. The kit has one set of extraction rules, so the three SPEF files
rest on the same wire model.

Note that plain OpenSTA turns off the kit's clock gates when their test
pin is held high, so with ``scan_en`` at 1 from the shift constraints it
times only the ungated flops. The shift paths of the Liberty models are
written with ``scan_en`` free.

The partition's own netlist and SPEF stay in ``build/mipg_enc/final/``, and
a gate-level simulation or a flat timing run of the whole block needs them
too. None of the views is committed.

``make handoff-check`` reads every view back in a fresh session of an open
tool (project checks, "Hand-off views"). It holds the LEF to the outline,
pins, sides and layers of the floorplan, with the supply pins on M8 and M9
and the obstructions on M1 to M7 alone, and it times 52 boundary paths on
the SS Liberty against the routed netlist within 5 ps plus 1% of each
path's delay. The routed netlist is timed there by the layout tool, whose
delay calculation speeds up a gate whose inputs share a net and switch
together, as the Liberty does. Plain OpenSTA takes the single-input arc
instead, so a netlist timed in it can read a hold slack up to about 10 ps
better than the Liberty at such a gate (11.1 ps on ``mem_rd_rsp_data[0]``
of top-50). The Liberty is the pessimistic side. The check passed on the
views of top-60 built from a clean checkout (clean-10), with 4.9 ps as the
largest gap.

What the release does not cover
-------------------------------

Release 1.2 (top-60) leaves five items open, as the README gives them under
"Status":

==================== ===========================================================
Item                 Figure
==================== ===========================================================
starting utilization 57.7% over all levels on the netlist at the floorplan,
                     against the specification's 62%, on the outline fixed at
                     RTL freeze (listed in ``signoff/pending``)
idle power           14.1% of full load (clean-10), against the aim of at
                     least one point under the specification's limit of 15%
port registers       1.2 ps over the specification's bound on the offset from
                     the mean clock arrival at SS ("Interfaces")
surviving mutants    six, none at the ports (testbench notes, "Surviving
                     mutants")
size                 153,786 synthesized standard cells over all levels
                     (112,476 in the top, 20,655 in each encoder) against the
                     first estimate of about 80,000, corrected unit by unit in
                     the specification ("Size")
==================== ===========================================================

These were not made or not checked:

- The kit's SRAMs have no layout, so they are empty cells in the hand-off
  GDS, and the chip must merge their layout. Their timing views are typical
  only, derated by 10% each way, so the timing through the SRAMs and the
  power figures are estimates.
- The LEF's supply pins were read back on the M8 and M9 straps, but no chip
  flow was run to connect its bumps to them as the drop analysis assumes.
- Antennas are not checked, because the kit's LEF has no antenna rules.
  Sign-off does not judge the DRC markers in the rules that stock ASAP7
  blocks break too (189,711 markers in 13 rules in the 171 of 851
  windows that the deck ran on at the top, top-signoff-14, and 31,356 in
  11 rules in 36 of 120 windows of the partition, enc-signoff-19). The rows are closed with fill cells, and no metal fill
  is drawn.
- No scan chain description and no test patterns go with the hand-off. The
  chain lengths and inversion of a routed netlist are written by
  ``make scan-shift``.
