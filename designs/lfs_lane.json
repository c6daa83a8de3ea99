{
  "top": "lfs_lane",
  "files": [
    "rtl/common/lfs_clock_gate.sv",
    "rtl/common/lfs_ram_256x128.sv",
    "rtl/common/lfs_ram_256x32.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lfs_tb",
    "files": [
      "rtl/common/lfs_sync.sv",
      "rtl/common/lfs_reset_sync.sv",
      "rtl/common/lfs_ram_128x64.sv",
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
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
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/specification.rst",
  "model": "model/lfs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lfs_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "AV1 Bitstream and Decoding Process Specification, section 7.14"
    ]
  }
}
