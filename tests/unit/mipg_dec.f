../../rtl/mipg_dec.v
mipg_dec_tb.sv
