--timescale 1ps/1ps
../../rtl/mipg_sync.v
../../rtl/mipg_ahb.v
../../rtl/mipg_cdc.v
../../rtl/mipg_ctl.v
mipg_ctl_tb.sv
