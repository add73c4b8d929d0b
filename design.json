{
  "top": "todi_itdb",
  "files": [
    "rtl/gf64_mul.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_64x28.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_reg.sv",
    "rtl/drain_ingress.sv",
    "rtl/leaf_cam.sv",
    "rtl/drain_buffer.sv",
    "rtl/line_egress.sv",
    "rtl/root_counters.sv",
    "rtl/mac_engine.sv",
    "rtl/node_port.sv",
    "rtl/counter_cache.sv",
    "rtl/update_unit.sv",
    "rtl/core_regs.sv",
    "rtl/axi_regs.sv",
    "rtl/todi_itdb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "axi_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "node_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "todi_itdb_tb",
    "files": [
      "tb/todi_itdb_tb_pkg.sv",
      "tb/todi_itdb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/hash_vectors.hex",
      "tests/cases/mac_vectors.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=unshared",
      "+test=misses",
      "+test=walk_order",
      "+test=region",
      "+test=tamper",
      "+test=axi",
      "+test=reset_mid",
      "+test=reset_min",
      "+test=node_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/todi_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/todi_itdb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_shared_line_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Custom Instruction Approach for Hardware and Software Implementations of Finite Field Arithmetic over F2^163 using Gaussian Normal Bases"
    ]
  }
}
