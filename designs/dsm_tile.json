{
  "top": "dsm_tile",
  "files": [
    "rtl/dsm_clock_gate.sv",
    "rtl/dsm_hb2.sv",
    "rtl/dsm_hb3.sv",
    "rtl/dsm_hb4.sv",
    "rtl/dsm_modulator.sv",
    "rtl/dsm_modulator_pair.sv",
    "rtl/dsm_tile.sv",
    "rtl/dsm_tile_ring.sv",
    "rtl/dsm_tile_round.sv",
    "rtl/dsm_upconvert.sv",
    "rtl/dsm_weight.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "tile_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "tile_ring_rst",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "dsm_tb",
    "files": [
      "rtl/dsm_broadcast.sv",
      "rtl/dsm_broadcast_ring.sv",
      "rtl/dsm_commit.sv",
      "rtl/dsm_hb1.sv",
      "rtl/dsm_ingress.sv",
      "rtl/dsm_reset_sync.sv",
      "rtl/dsm_ring_head.sv",
      "rtl/dsm_ring_tail.sv",
      "rtl/dsm_status.sv",
      "rtl/dsm_sync.sv",
      "rtl/dsm_timebase.sv",
      "rtl/dsm_top.sv",
      "tb/dsm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/commit.hex",
      "tests/cases/head.hex",
      "tests/cases/mute.hex",
      "tests/cases/overload.hex",
      "tests/cases/reset_both.hex",
      "tests/cases/reset_core.hex",
      "tests/cases/reset_held.hex",
      "tests/cases/reset_ring.hex",
      "tests/cases/reset_transfer.hex",
      "tests/cases/traffic.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=accept +seed=2",
      "+test=accept +seed=3",
      "+test=commit +seed=4",
      "+test=overload +seed=5",
      "+test=ring +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_ring,reset_accept,reset_held +seed=8",
      "+test=reset_both +seed=9",
      "+test=reset_arm +seed=10",
      "+test=reset_length +seed=11",
      "+test=mute +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dsm_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dsm_tile/config.mk",
    "sdc": [
      "constraints/dsm_tile.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Efficient Hamming Weight Comparators for Binary Vectors Based on Accumulative and Up/Down Parallel Counters",
      "Fast VLSI Binary Addition"
    ]
  }
}
