../../tb/models/fakeram7_64x256.v
../../rtl/mipg_sram_64x256.v
../../rtl/mipg_lane_lin.v
../../rtl/mipg_lane_thr_a.v
../../rtl/mipg_lane_thr_b.v
../../rtl/mipg_lane_thr_c.v
../../rtl/mipg_lane_search.v
../../rtl/mipg_lane.v
../../rtl/mipg_tbuf.v
../../rtl/mipg_flt.v
../../rtl/mipg_csc_tile.v
../../rtl/mipg_csc.v
mipg_back_tb.sv
