Estragon-MIPG interface
=======================

The top level, ``mipg``, meets the L2, the fabric and the neighbouring
units at the ports and registers below. The behaviour behind them is in the
specification. Every number that a testbench needs is given here once.

Ports
-----

================== ===== ====== ===== =====================================================
Port               Dir   Width  Clock Meaning
================== ===== ====== ===== =====================================================
clk                in    1            core clock, 680 ps
rst_n              in    1            core reset, asserted asynchronously, low for at
                                      least 8 clk cycles, and also resets the L2 link
mem_rd_req_valid   out   1      clk   read request offered
mem_rd_req_ready   in    1      clk   read request accepted
mem_rd_req_addr0   out   35     clk   sector address of sector 0
mem_rd_req_addr1   out   35     clk   sector address of sector 1
mem_rd_req_mask    out   2      clk   bit i set: sector i is wanted
mem_rd_rsp_valid   in    1      clk   response beat offered
mem_rd_rsp_ready   out   1      clk   response beat accepted
mem_rd_rsp_data    in    512    clk   sector 0 in bits 255..0, sector 1 in 511..256
mem_wr0_valid      out   1      clk   level N+1 sector write offered
mem_wr0_ready      in    1      clk   write accepted
mem_wr0_addr       out   35     clk   sector address
mem_wr0_data       out   256    clk   sector data, byte 0 in bits 7..0
mem_wr1_valid      out   1      clk   level N+2, N+3 or metadata sector write offered
mem_wr1_ready      in    1      clk   write accepted
mem_wr1_addr       out   35     clk   sector address
mem_wr1_data       out   256    clk   sector data
pt_in_valid        in    1      clk   neighbour's bus, west edge
pt_in_data         in    512    clk
pt_in_side         in    24     clk
pt_out_valid       out   1      clk   the same bus, east edge, two cycles later
pt_out_data        out   512    clk
pt_out_side        out   24     clk
hclk               in    1            fabric clock, 1250 ps
hresetn            in    1      hclk  fabric reset, deasserted in step with hclk
ahb_hsel           in    1      hclk  AHB-Lite slave select
ahb_haddr          in    8      hclk  byte address
ahb_htrans         in    2      hclk
ahb_hwrite         in    1      hclk
ahb_hsize          in    3      hclk
ahb_hwdata         in    32     hclk
ahb_hready         in    1      hclk
ahb_hreadyout      out   1      hclk
ahb_hresp          out   1      hclk
ahb_hrdata         out   32     hclk
irq                out   1      hclk  done interrupt, level, active high
scan_en            in    1      both  scan shift enable
scan_in            in    16     both  scan chain inputs
scan_out           out   16     both  scan chain outputs
================== ===== ====== ===== =====================================================

Memory ports
------------

All three memory ports are valid/ready interfaces on clk. A transfer
happens on a rising edge where valid and ready are both 1. Once valid is 1
it stays 1, with its payload unchanged, until the transfer. Each port has a
register directly behind it and a two-entry skid buffer, so the block's
ready outputs come straight from flops.

A read request carries up to two independent sector addresses. Its response
is one beat of 512 bits, with sector 0 in bits 255..0 and sector 1 in bits
511..256. An unused half (mask bit clear) has undefined data, and its
address is undefined. Responses return in request order. The L2 holds a
response that the block does not accept. The block may have any number of
reads outstanding. Each read sector of a job is requested exactly once.

Both write ports write whole sectors. Write port 0 carries the data sectors
of level N+1, and write port 1 those of levels N+2 and N+3 and the metadata
sectors of all three levels. Each output sector is written once per job.
Writes to different sectors may come in any order on each port.

Reset of the L2 link
~~~~~~~~~~~~~~~~~~~~

rst_n resets the L2 link as a shared interface reset. While rst_n is low the
L2 accepts no request and offers no response, and it discards every
response it still owes and any write offer that it has not accepted. The
block holds mem_rd_req_valid, mem_rd_rsp_ready, mem_wr0_valid and
mem_wr1_valid low from the third clk edge after rst_n falls until the
fifth clk edge after rst_n rises. A testbench may treat any of these outputs
at 1 in that window as a fault.

Pass-through
~~~~~~~~~~~~

pt_out equals pt_in delayed by exactly two clk cycles. pt_out_valid follows
pt_in_valid in every cycle and is defined two cycles after clk starts. The
data and sideband bits of each stage load only when that stage's valid is 1,
so pt_out_data and pt_out_side hold their last valid value while
pt_out_valid is 0. Neither reset touches the pass-through.

AHB-Lite
--------

The slave takes 32-bit transfers (ahb_hsize = 2) to word-aligned addresses.
A transfer is an address phase with ahb_hsel, ahb_htrans = NONSEQ or SEQ and
ahb_hready all 1, followed by its data phase. Registered accesses complete
with no wait state and an OKAY response.

An access with ahb_hsize other than 2, to an address that is not word
aligned, or to an address that maps no register, gets a two-cycle ERROR
response (ahb_hreadyout 0 with ahb_hresp 1, then ahb_hreadyout 1 with
ahb_hresp 1) and changes nothing. A write to a read-only field is ignored
with OKAY. IDLE and BUSY transfers get OKAY with no wait state.

The first transfer after hresetn rises is taken normally.

Registers
---------

Addresses are byte offsets on ahb_haddr. A base is a byte address. Its LO
register holds bits 31..0 (bits 4..0 read as zero and are ignored on write)
and the HI register holds bits 39..32 in its bits 7..0. The block uses the
sector address, byte address bits 39..5.

======= =============== ====== =========================================================
Offset  Name            Access Fields
======= =============== ====== =========================================================
0x00    CTRL            W      bit 0 START: writing 1 starts a job, reads as 0
0x04    STATUS          R/W1C  bit 0 BUSY (R), bit 1 CORE_RESET (R), bit 8 ERR_DECODE,
                               bit 9 ERR_START, bit 10 ERR_CONFIG (write 1 to clear)
0x08    IRQ_STATUS      R/W1C  bit 0 DONE
0x0C    IRQ_ENABLE      R/W    bit 0 DONE_EN
0x10    SIZE            R/W    bits 7..0 W-1, bits 15..8 H-1 (surface size in tiles)
0x14    ID              R      0x4D495047
0x18    PARAM           R      bits 3..0 LANES as built
0x20    DATA_BASE0_LO   R/W    level N data base
0x24    DATA_BASE0_HI   R/W
0x28    MD_BASE0_LO     R/W    level N metadata base
0x2C    MD_BASE0_HI     R/W
0x30    DATA_BASE1_LO   R/W    level N+1
0x34    DATA_BASE1_HI   R/W
0x38    MD_BASE1_LO     R/W
0x3C    MD_BASE1_HI     R/W
0x40    DATA_BASE2_LO   R/W    level N+2
0x44    DATA_BASE2_HI   R/W
0x48    MD_BASE2_LO     R/W
0x4C    MD_BASE2_HI     R/W
0x50    DATA_BASE3_LO   R/W    level N+3
0x54    DATA_BASE3_HI   R/W
0x58    MD_BASE3_LO     R/W
0x5C    MD_BASE3_HI     R/W
======= =============== ====== =========================================================

Unused bits read as zero. All registers reset to zero with hresetn, except
that BUSY follows the job as described below. A read in the cycle after a
write to the same register returns the new value. When the hardware sets a
status bit in the same cycle as software clears it, the bit is set.

irq equals IRQ_STATUS.DONE and IRQ_ENABLE.DONE_EN in every cycle and is
driven by a flop.

Job rules
~~~~~~~~~

================================== ==================================================
Access                             Outcome
================================== ==================================================
START, not BUSY, CORE_RESET 0      BUSY becomes 1 in the write's data phase, the job
                                   runs, and DONE is set when it has finished
START while BUSY or CORE_RESET     refused, ERR_START set, BUSY unchanged
write to SIZE or a base, BUSY      ignored, ERR_CONFIG set, OKAY response
write to SIZE or a base, not BUSY  taken
STATUS and IRQ_STATUS W1C, any     taken, even while BUSY
time
IRQ_ENABLE, any time               taken
================================== ==================================================

BUSY is 1 from the START write until the job has finished and its
acknowledge has gone back through the four-phase handshake. It also reads 1
while a job started before an hresetn is still running.

DONE is set when the core reports the job finished while the request is
still high. ERR_DECODE is set at the same time if any block of the job had
a code or header fault. DONE is set at most 5 clk and 3 hclk cycles after
the job's last write is accepted and its last read response taken, and
BUSY reads 0 at most 4 clk and 4 hclk cycles after DONE. A job that rst_n
abandons while the request is high sets ERR_START and no DONE.

Throughput
----------

At LANES = 4, the value built, with the read port taking one request a
cycle and answering each within 40 cycles, and each write port accepting
one sector a cycle, a source tile with its three output levels completes
every ``1024/LANES + 16`` = 272 cycles when its source and output blocks
average 2:1 (four sectors a block) or better, wherever the detail lies.
The interval is measured as the mean time between the completions of
consecutive source tiles of a job, a tile completing when its last level
N+1 data sector has been accepted. LANES = 8 is legal but not built, and
its intervals are given in the specification ("Fetch order").
