../../rtl/mipg_rq.v
../../rtl/mipg_rq_fifo.v
../../rtl/mipg_sram_256x32.v
../../tb/models/fakeram7_256x32.v
mipg_rq_tb.sv
