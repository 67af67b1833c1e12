--timescale 1ps/1ps
../../tb/models/fakeram7_256x32.v
../../rtl/mipg_sram_256x32.v
../../rtl/mipg_omd.v
mipg_omd_tb.sv
