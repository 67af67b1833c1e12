../../tb/models/fakeram7_64x256.v
../../tb/models/ICGx1_ASAP7_75t_R.v
../../rtl/mipg_icg.v
../../rtl/mipg_sram_64x256.v
../../rtl/mipg_enc_pixel.v
../../rtl/mipg_enc_front.v
../../rtl/mipg_enc_range.v
../../rtl/mipg_enc_table.v
../../rtl/mipg_enc_pack.v
../../rtl/mipg_enc_out.v
../../rtl/mipg_enc.v
mipg_enc_tb.sv
