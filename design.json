{
  "top": "ptc_top",
  "files": [
    "rtl/ptc_pkg.sv",
    "rtl/ptc_sram_256x32.sv",
    "rtl/ptc_sram_256x64.sv",
    "rtl/ptc_lookup.sv",
    "rtl/ptc_miss_file.sv",
    "rtl/ptc_park_buffer.sv",
    "rtl/ptc_walker.sv",
    "rtl/ptc_remap.sv",
    "rtl/ptc_host.sv",
    "rtl/ptc_sram_256x34.sv",
    "rtl/ptc_reset_sync.sv",
    "rtl/ptc_ingress.sv",
    "rtl/ptc_egress.sv",
    "rtl/ptc_walk_arbiter.sv",
    "rtl/ptc_dir_cache.sv",
    "rtl/ptc_invalidate.sv",
    "rtl/ptc_ahb_regs.sv",
    "rtl/ptc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ptc_tb",
    "files": [
      "model/ptc_model.sv",
      "tb/ptc_tb_pkg.sv",
      "tb/ptc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=fill +seed=2",
      "+test=invalidate +seed=3",
      "+test=mixed +seed=4",
      "+test=mixed +seed=5",
      "+test=backpressure +seed=6",
      "+test=backpressure +seed=7",
      "+test=pressure,pressure +seed=8,9",
      "+test=reset,reset +seed=10,11",
      "+test=rebind +seed=12",
      "+test=l1_reads,park_hosts,filter +seed=13,14,15",
      "+test=wait_rebind,inv_egress,wait_head,stale_wait,bus_credit +seed=16,17,18,19,20"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ptc_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_256x34",
    "ptc_host"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ptc_top/config.mk",
    "sdc": [
      "constraints/ptc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
