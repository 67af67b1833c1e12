{
  "top": "mipg",
  "files": [
    "rtl/mipg_sync.v",
    "rtl/mipg_icg.v",
    "rtl/mipg_sram_64x256.v",
    "rtl/mipg_sram_256x32.v",
    "rtl/mipg_skid.v",
    "rtl/mipg_enc_front.v",
    "rtl/mipg_enc_range.v",
    "rtl/mipg_enc_table.v",
    "rtl/mipg_enc_pixel.v",
    "rtl/mipg_enc_pack.v",
    "rtl/mipg_enc_out.v",
    "rtl/mipg_enc.v",
    "rtl/mipg_rq_fifo.v",
    "rtl/mipg_rq.v",
    "rtl/mipg_dec.v",
    "rtl/mipg_tbuf.v",
    "rtl/mipg_lane_lin.v",
    "rtl/mipg_lane_thr_a.v",
    "rtl/mipg_lane_thr_b.v",
    "rtl/mipg_lane_thr_c.v",
    "rtl/mipg_lane_search.v",
    "rtl/mipg_lane.v",
    "rtl/mipg_flt.v",
    "rtl/mipg_csc_tile.v",
    "rtl/mipg_csc.v",
    "rtl/mipg_omd.v",
    "rtl/mipg_arb.v",
    "rtl/mipg_pt.v",
    "rtl/mipg_ahb.v",
    "rtl/mipg_cdc.v",
    "rtl/mipg_ctl.v",
    "rtl/mipg.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "hclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mipg_tb",
    "files": [
      "tb/mipg_tb_mem.sv",
      "tb/mipg_tb_ahb.sv",
      "tb/mipg_tb_pt.sv",
      "tb/mipg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=detail",
      "+test=faults +seed=3",
      "+test=sizes +seed=1",
      "+test=sizes +seed=2",
      "+test=core_reset +seed=4",
      "+test=fabric_reset +seed=5",
      "+test=ahb +seed=6",
      "+test=stalls +seed=7",
      "+test=backlog +seed=8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mipg_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "mipg_enc"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mipg.cfg",
    "sdc": [
      "constraints/mipg_flow.sdc"
    ]
  },
  "goal": {
    "figure": "tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
