{
  "top": "freight_lsq",
  "files": [
    "rtl/common/lsq_pkg.sv",
    "rtl/top/lsq_top_pkg.sv",
    "rtl/common/lsq_clock_gate.sv",
    "rtl/common/lsq_iso_clamp.sv",
    "rtl/common/lsq_ram_256x64.sv",
    "rtl/common/lsq_regfile_32x46.sv",
    "rtl/common/lsq_reset_sync.sv",
    "rtl/common/lsq_sync.sv",
    "rtl/bank/lsq_bank.sv",
    "rtl/bank/lsq_bank_age_matrix.sv",
    "rtl/bank/lsq_bank_age_pick.sv",
    "rtl/bank/lsq_bank_count.sv",
    "rtl/bank/lsq_bank_load_queue.sv",
    "rtl/bank/lsq_bank_request.sv",
    "rtl/bank/lsq_bank_response.sv",
    "rtl/bank/lsq_bank_ring.sv",
    "rtl/bank/lsq_bank_store_queue.sv",
    "rtl/top/freight_lsq.sv",
    "rtl/top/lsq_dispatch.sv",
    "rtl/top/lsq_dispatch_head.sv",
    "rtl/top/lsq_dispatch_queue.sv",
    "rtl/top/lsq_ingress.sv",
    "rtl/top/lsq_order_control.sv",
    "rtl/top/lsq_power_control.sv",
    "rtl/top/lsq_predictor.sv",
    "rtl/top/lsq_return.sv",
    "rtl/top/lsq_return_buffer.sv",
    "rtl/top/lsq_ring_top.sv",
    "rtl/top/lsq_wait_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_ring",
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
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "freight_lsq_tb",
    "files": [
      "tb/lsq_tb_pkg.sv",
      "tb/lsq_tb_cache.sv",
      "tb/lsq_tb_ring.sv",
      "tb/lsq_tb_fabric.sv",
      "tb/freight_lsq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=loadstream",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=modes",
      "+test=window",
      "+test=pressure",
      "+test=resets +verilator+rand+reset+2",
      "+test=ringupdate",
      "+test=cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/lsq_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46",
    "lsq_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/freight_lsq/config.mk",
    "sdc": [
      "constraints/freight_lsq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_100_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
