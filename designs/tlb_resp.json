{
  "top": "tlb_resp",
  "files": [
    "rtl/tlb_pkg.sv",
    "rtl/tlb_clock_gate.sv",
    "rtl/tlb_resp_lane.sv",
    "rtl/tlb_resp_age.sv",
    "rtl/tlb_resp_queue.sv",
    "rtl/tlb_resp_fill.sv",
    "rtl/tlb_resp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_n_async",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tlb_tb",
    "files": [
      "rtl/tlb_sram.sv",
      "rtl/tlb_sync.sv",
      "rtl/tlb_reset_sync.sv",
      "rtl/tlb_bank.sv",
      "rtl/tlb_slot_stage.sv",
      "rtl/tlb_frontend.sv",
      "rtl/tlb_config.sv",
      "rtl/tlb_station.sv",
      "rtl/tlb_top.sv",
      "tb/tlb_tb_pkg.sv",
      "tb/tlb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=vectors",
      "+test=workload",
      "+test=passes",
      "+test=reset_main",
      "+test=reset_apb",
      "+test=fills",
      "+test=races +seed=3",
      "+test=sizes",
      "+test=queue +seed=2",
      "+test=parity",
      "+test=apb",
      "+test=entries"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_resp"
  },
  "spec": "doc/spec.rst",
  "model": "model/tlb_model.py",
  "macros": [
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tlb_resp.mk",
    "sdc": [
      "constraints/tlb_resp.sdc"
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
