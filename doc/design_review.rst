Design review
=============

Before design work, concrete cases were worked through the plan with only
the requirements and the plan at hand, and each fault that a case could
show was recorded as an R row. A second reading of the plan against the
requirements added the E rows. Each row gives the failing case, its
severity, the fix that went into the specification and the test or run
that covers it.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A 2:1 tile with code 7 in block rows 0 to 3 and code 1 in rows 4 to
       7 needs 113 read beats for one bank and 16 for the other when banks
       are split by rows. The port idles while the light bank decodes, and
       the tile takes 156 to 179 cycles against 144 at LANES = 8.
     - high
     - Banks split the regions as a checkerboard, so each bank carries about
       half of any tile's detail. See also E1.
     - bench cases half_detail and checker held to the target at
       LANES = 4, and the detail run's raw cases (raw regions on one colour of the
       checkerboard and code 0 on the other, and two half-and-half
       surfaces) at read latencies of 40 and 1
   * - R2
     - One header cycle per block gives 144 cycles per tile at LANES = 8
       with nothing left for bank switches, and 288 against 272 at
       LANES = 4. The packer has the same nine cycles per block.
     - medium
     - Every block costs exactly 8 decoder and 8 packer cycles. The next
       header is parsed ahead, and the packer merges the header with row 0.
     - bench workload and raw_and_flat, interval held to the target
   * - R3
     - At LANES = 4 with "decoder d writes slot d", slots 2 and 3 are never
       written and blocks 2 and 3 of every region are lost.
     - medium
     - Decoder d owns slots d and d+2, and the filter reads slots 0 and 1,
       then 2 and 3.
     - the full bench at LANES = 4 and 8 (run record "Testbench at both
       LANES values")
   * - R4
     - Regions of 7, 7, 1 and 1 sectors fetched block after block starve
       two decoders while the first fills (178 cycles per tile).
     - medium
     - Sectors are sent in order of need (sector s of a c-sector block at
       cycle 8s/c) into input queues of 4 sectors, which the
       specification later set at 8.
     - bench case regions_7711, interval held to the target
   * - R5
     - A block with code 2 whose widths sum to 12 needs 4 sectors. The
       decoder waits for a sector that was never fetched and the job hangs.
       A padded code shifts later blocks.
     - medium
     - The decoder checks the header against the code, decodes a faulty
       block as zero with an error flag, and always consumes exactly the
       fetched sectors.
     - bench case faults (short and padded codes, S = 28 under code 7,
       codes 9 to 15, a width above 8)
   * - R6
     - rst_n in mid-job with about 90 beats outstanding: the L2 returns
       stale beats after the reset and the next job takes one as its
       metadata.
     - high
     - rst_n also resets the L2 link, which drops owed responses and
       unaccepted writes. The ports stay quiet until two cycles after the
       synchronized reset.
     - bench run with rst_n alone in mid-job, then a new job, with the
       memory model flagging any transfer in the reset window
   * - R7
     - With toggle synchronizers, a core reset after an odd number of jobs
       replays the last start, and a fabric reset makes the idle core start
       with cleared bases.
     - high
     - Start and done are a four-phase request and acknowledge of levels.
       Each domain's reset state crosses to the other, and either reset
       clears the pair.
     - bench runs with each reset alone at idle and in mid-job, after odd
       and even job counts, then a new job
   * - R8
     - hresetn in mid-job clears the bases that the running core reads.
     - high
     - The core copies the configuration at the start request. BUSY is set
       by the START write and clears only on the core's idle level.
       Configuration writes while BUSY are ignored and flagged.
     - bench run with hresetn alone in mid-job (job correct, no DONE) and a
       configuration write while BUSY
   * - R9
     - rst_n held for 20 cycles drops about 12 beats of the neighbour's bus.
     - medium
     - Neither reset touches the pass-through stages, and their valid bits
       follow pt_in_valid.
     - every bench run checks pt_out against pt_in, through both resets
   * - R10
     - Unit clock gates closed during reset leave the flops behind them
       unknown, including u_enc_l1's write valid.
     - medium
     - Every gate is enabled while its domain is in reset, and the reset
       lasts two cycles beyond that.
     - the four-state x-check (``make xcheck``), which does not see a gate
       that stays closed during reset (checks document, "Reset X check"),
       and reset in mid-traffic in the core_reset and fabric_reset runs
   * - R11
     - The first AHB write after hresetn has its address phase while a
       synchronizer still holds reset and is lost.
     - medium
     - hresetn is deasserted in step with hclk and used directly as a timed
       synchronous reset (45% budget).
     - bench access in the first cycle after hresetn ends
   * - R12
     - Port and pass-through registers seemed to miss their output budgets
       by up to 147 ps once insertion delay was counted.
     - low
     - Budgets count from the mean clock arrival. All port registers are in
       the top on one balanced branch with the pass-through flops.
     - sign-off timing and clocks at both levels (passed on top-60 and
       enc-21), and the clock report's port-register offset against the
       specification's 30 ps at SS ("Clocks, resets and modes"), which
       top-60 misses by 1.2 ps (integration notes, "Interfaces")
   * - R13
     - mipg_omd cannot reach the arbiter behind mem_wr1, because no top wire
       may cross u_enc_l23.
     - medium
     - A north strip of about 15 um above both partitions holds the
       write-port registers and the arbiter.
     - the floorplan check (``make floorplan-check``), and the top routed
       with no wire over a partition (top-30)
   * - R14
     - A 50 ps clock lead to the SRAMs shrinks to 23 ps at FF while their
       50 ps hold stays, and 3,252 SRAM inputs miss hold by about 14 ps.
     - medium
     - The SRAM clock branch leads by about 90 ps at SS, so that it keeps
       at least 40 ps at FF. Since the branches carry wire, whose delay
       stays at FF, the window was later set for each SRAM from its own
       hold and setup paths (floorplan document, "SRAM clock lead").
     - sign-off hold at FF on every SRAM pin, and the clock reports, which
       fail on a hold cell in an SRAM's fan-in or a lead under 40 ps at FF
       (138 hold cells on top-30, 32 on top-40, none on top-46)
   * - R15
     - LANES = 8 comes to about 105,000 cells against about 80,000, and
       LANES = 4 to about 67,000.
     - medium
     - The first synthesis counts cells by unit at both values and sets
       LANES to the nearer one.
     - the run record "Top: trial synthesis"
   * - R16
     - 25 gate levels of LVT take 600 ps against 510 ps of logic time, so
       the filter tables would go largely SLVT and break the specification's
       32% limit.
     - medium
     - Stages are planned at about 18 LVT levels. SLVT is kept for the
       packer loop and the port paths.
     - sign-off timing at SS (top-30 and enc-14 met), and the Vt mix on the
       routed netlists (``make vt-mix``, 8.2% SLVT on top-30)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - At LANES = 8, repeated tiles with 1-sector blocks in the top half and
       7-sector blocks in the bottom half average 2:1 in both banks, yet in
       Morton order each bank sees four light regions and then four heavy
       ones. The queues let the port run only 8 beats ahead, so each bank
       takes about 80 cycles and the tile about 160 against 144.
     - high
     - At LANES = 4 a raw region needs 16 beats in 16 decode cycles, so the
       port always keeps up and the interval holds for every tile. The
       specification states the LANES = 8 limitation, and LANES is set by
       the trial synthesis.
     - bench cases half_detail, checker and the raw cases of the detail run, intervals
       held to the target at LANES = 4
   * - E2
     - After hresetn alone, BUSY reads 0 while the core still runs job 1.
       Software writes job 2 and START, and either job 1 takes job 2's
       bases or job 2 sees BUSY clear too early.
     - high
     - The core's busy level is synchronized into hclk by flops that
       hresetn does not reset and is part of BUSY. START and configuration
       writes are refused while it is set.
     - bench run with hresetn in mid-job, then START and configuration
       writes while the old job runs
   * - E3
     - hresetn one hclk cycle after START clears the configuration while
       the core is copying it, and the core runs a job with cleared or mixed
       addresses.
     - high
     - After the copy the core waits four clk cycles and starts only if the
       synchronized request stayed high. Otherwise it discards the copy.
     - bench run with hresetn one cycle after START
   * - E4
     - Level N+3 of a 12x12-tile surface has code 0 blocks outside the
       surface. Used as the source of a second pass, it would set the
       decode error although it is correct.
     - medium
     - Code 0 is a legal block without data: nothing is fetched, it decodes
       as zero and sets no error. Codes 9 to 15 stay faults.
     - bench case code0_source (no error expected)
   * - E5
     - rst_n low for two clk edges: our ports clear only at the third edge,
       by when the L2 may accept a read that the core then forgets, and its
       response is taken by the next job.
     - medium
     - The interface states that the L2 accepts nothing and discards owed
       responses for as long as rst_n is low, and that rst_n stays low for
       at least eight clk cycles, so the ports are quiet before it rises.
     - the bench memory model, which flags any port activity in the reset
       window, and rst_n in mid-job then a new job

Faults seen at the ports after release
--------------------------------------

Two faults of the released design were shown by bench cases written
against the interval and reset rules after its sign-off. Both were mended
in the RTL and the top was laid out again.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - At LANES = 4 and a read latency of 40, tiles with raw regions on one
       colour of the checkerboard and code 0 on the other take 279 to 280
       cycles in steady state against 272. The last sector of bank B has no
       partner and waits 31 cycles, because regions are still on the way,
       although none of them carries data, and decoder 1 stalls on it.
     - medium
     - A lone data sector waits only while a partner is sure to come before
       its decoder can need it (specification, "Fetch order").
     - the detail run's raw cases at read latencies of 40 and 1, and the stalls run's lone_sector_gaps jobs with
       the read-request port back-pressured behind lone sectors
   * - P2
     - A job with a faulty block, rst_n falling after its last write and
       before the fabric takes the acknowledge: DONE is set with
       ERR_DECODE 0 in about half of the reset positions, because the
       core's reset cleared the flag while the acknowledge was still in the
       fabric's synchronizer.
     - high
     - The decode error flag is cleared only while the fabric's request is
       low (at the next configuration copy, or in the core's reset), so it
       is stable while an acknowledge may be taken.
     - the faults run, rst_n at every clk cycle of the handshake with code
       and header faults
