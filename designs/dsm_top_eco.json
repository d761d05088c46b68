{
  "top": "dsm_top",
  "files": [
    "build/eco/src/rtl/dsm_broadcast.sv",
    "build/eco/src/rtl/dsm_broadcast_ring.sv",
    "build/eco/src/rtl/dsm_clock_gate.sv",
    "build/eco/src/rtl/dsm_commit.sv",
    "build/eco/src/rtl/dsm_hb1.sv",
    "build/eco/src/rtl/dsm_hb2.sv",
    "build/eco/src/rtl/dsm_hb3.sv",
    "build/eco/src/rtl/dsm_hb4.sv",
    "build/eco/src/rtl/dsm_ingress.sv",
    "build/eco/src/rtl/dsm_modulator.sv",
    "build/eco/src/rtl/dsm_modulator_pair.sv",
    "build/eco/src/rtl/dsm_reset_sync.sv",
    "build/eco/src/rtl/dsm_ring_head.sv",
    "build/eco/src/rtl/dsm_ring_tail.sv",
    "build/eco/src/rtl/dsm_status.sv",
    "build/eco/src/rtl/dsm_sync.sv",
    "build/eco/src/rtl/dsm_tile.sv",
    "build/eco/src/rtl/dsm_tile_ring.sv",
    "build/eco/src/rtl/dsm_tile_round.sv",
    "build/eco/src/rtl/dsm_timebase.sv",
    "build/eco/src/rtl/dsm_top.sv",
    "build/eco/src/rtl/dsm_upconvert.sv",
    "build/eco/src/rtl/dsm_weight.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsm_tb",
    "files": [
      "build/eco/src/tb/dsm_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases/commit.hex",
      "build/eco/src/tests/cases/head.hex",
      "build/eco/src/tests/cases/mute.hex",
      "build/eco/src/tests/cases/overload.hex",
      "build/eco/src/tests/cases/reset_both.hex",
      "build/eco/src/tests/cases/reset_core.hex",
      "build/eco/src/tests/cases/reset_held.hex",
      "build/eco/src/tests/cases/reset_ring.hex",
      "build/eco/src/tests/cases/reset_transfer.hex",
      "build/eco/src/tests/cases/traffic.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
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
    ],
    "defines": [
      "CASES_DIR=\"build/eco/src/tests/cases/\""
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/dsm_model.py",
  "macros": [
    "dsm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dsm_top/config.mk",
    "sdc": [
      "constraints/dsm_top.func.sdc"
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
