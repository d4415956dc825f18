{
  "top": "horcajo_em",
  "files": [
    "rtl/horcajo_pkg.sv",
    "rtl/way_matrices_pkg.sv",
    "rtl/bank.sv",
    "rtl/clock_gate.sv",
    "rtl/core_counters.sv",
    "rtl/core_requests.sv",
    "rtl/horcajo_em.sv",
    "rtl/key_stage.sv",
    "rtl/learn_queue.sv",
    "rtl/mgmt_ring.sv",
    "rtl/request_receiver.sv",
    "rtl/request_sender.sv",
    "rtl/reset_sync.sv",
    "rtl/result_merge.sv",
    "rtl/sram_256x128.sv",
    "rtl/sync_bit.sv",
    "rtl/update_engine.sv",
    "rtl/way_hash.sv",
    "rtl/way_transform.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "mgmt_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "horcajo_em_tb",
    "files": [
      "tb/way_inverse_pkg.sv",
      "tb/horcajo_em_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/clusters_ways4.hex",
      "tests/cases/clusters_ways5.hex",
      "tests/cases/clusters_ways6.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=update",
      "+test=chains",
      "+test=flush",
      "+test=core_reset",
      "+test=mgmt_reset",
      "+test=enables",
      "+test=windows",
      "+test=gate +then=queue_full",
      "+test=high_fill",
      "+test=snapshot_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/horcajo_em_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
