{
  "top": "venc",
  "files": [
    "rtl/venc_pkg.sv",
    "rtl/venc_sync.sv",
    "rtl/venc_reset_sync.sv",
    "rtl/venc_clock_gate.sv",
    "rtl/venc_sram_1p.sv",
    "rtl/venc_sram_2p.sv",
    "rtl/venc_intake.sv",
    "rtl/venc_linestore.sv",
    "rtl/venc_predict_code.sv",
    "rtl/venc_predict.sv",
    "rtl/venc_golomb.sv",
    "rtl/venc_dct_lane.sv",
    "rtl/venc_dct.sv",
    "rtl/venc_quant.sv",
    "rtl/venc_huffman_table.sv",
    "rtl/venc_huffman.sv",
    "rtl/venc_packer.sv",
    "rtl/venc_ratebuf.sv",
    "rtl/venc_ratectl.sv",
    "rtl/venc_apb_core.sv",
    "rtl/venc_apb.sv",
    "rtl/venc_sramtest.sv",
    "rtl/venc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.69,
      "target_ns": 7.69
    },
    {
      "port": "apb_pclk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "venc_tb",
    "files": [
      "model/venc_model_pkg.sv",
      "tests/cases/venc_cases_pkg.sv",
      "tb/venc_tb_pkg.sv",
      "tb/venc_tb.sv"
    ],
    "inc": [
      "model",
      "tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=paced",
      "+test=idle",
      "+test=link",
      "+test=stalls +seed=2",
      "+test=masks +seed=3",
      "+test=stripe_ends +seed=4",
      "+test=tail +seed=5",
      "+test=frames +seed=6",
      "+test=sramtest +seed=7",
      "+test=resets +seed=8",
      "+test=registers +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/venc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/venc_grade_130.sdc",
      "constraints/venc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
