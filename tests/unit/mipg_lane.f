../../rtl/mipg_lane_lin.v
../../rtl/mipg_lane_thr_a.v
../../rtl/mipg_lane_thr_b.v
../../rtl/mipg_lane_thr_c.v
../../rtl/mipg_lane_search.v
../../rtl/mipg_lane.v
mipg_lane_tb.sv
