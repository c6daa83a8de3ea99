{
  "top": "lfs_top8",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv",
    "rtl/top8/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "lfs_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": {
      "LFS_TB_TOP": "lfs_top8",
      "LFS_TB_LANES": 8
    },
    "plusargs": [
      "+test=cases",
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=mi_order",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb",
      "+test=first_errors",
      "+test=tag_pairing",
      "+test=left_previous",
      "+test=result_stall",
      "+test=reset_edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lfs_model.py",
  "macros": [
    "lfs_lane",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lfs_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sb_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "AV1 Bitstream and Decoding Process Specification, section 7.14"
    ]
  }
}
