{
  "top": "guadiana_esu",
  "files": [
    "rtl/esu_pkg.sv",
    "rtl/esu_atomic_alu.sv",
    "rtl/esu_bank.sv",
    "rtl/esu_clock_divider.sv",
    "rtl/esu_clock_gate.sv",
    "rtl/esu_coalescer.sv",
    "rtl/esu_csr.sv",
    "rtl/esu_gpu_port.sv",
    "rtl/esu_line_queue.sv",
    "rtl/esu_mem_port.sv",
    "rtl/esu_request_queue.sv",
    "rtl/esu_reset_pipeline.sv",
    "rtl/esu_round_robin.sv",
    "rtl/esu_sram_data.sv",
    "rtl/esu_sram_tag.sv",
    "rtl/esu_sram_waiter.sv",
    "rtl/esu_stash_port.sv",
    "rtl/esu_victim_select.sv",
    "rtl/esu_wait_port.sv",
    "rtl/esu_waiter_check.sv",
    "rtl/esu_wake_queue.sv",
    "rtl/guadiana_esu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb_guadiana_esu",
    "files": [
      "tb/models/fakeram7_256x256.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/esu_ref_model.sv",
      "tb/esu_tb_memory.sv",
      "tb/tb_guadiana_esu.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=race",
      "+test=forward",
      "+test=evict",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_csr",
      "+test=reset_both",
      "+test=errors",
      "+test=random +seed=1 +seeds=4",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/esu_ref_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/guadiana_esu.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
