{
  "top": "tpf_bank",
  "files": [
    "rtl/tpf_pkg.sv",
    "rtl/tpf_bank.sv",
    "rtl/tpf_bank_queue.sv",
    "rtl/tpf_bank_sram.sv",
    "rtl/tpf_clock_gate.sv"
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
    "top": "tpf_tb",
    "files": [
      "rtl/tpf.sv",
      "rtl/tpf_bist.sv",
      "rtl/tpf_counter.sv",
      "rtl/tpf_counter_pipe.sv",
      "rtl/tpf_counter_sram.sv",
      "rtl/tpf_evt_in.sv",
      "rtl/tpf_fetch.sv",
      "rtl/tpf_fill.sv",
      "rtl/tpf_l2_link.sv",
      "rtl/tpf_matcher.sv",
      "rtl/tpf_mode.sv",
      "rtl/tpf_regfile.sv",
      "rtl/tpf_regport.sv",
      "rtl/tpf_regport_reg.sv",
      "rtl/tpf_req_in.sv",
      "rtl/tpf_reqpath.sv",
      "rtl/tpf_reset_sync.sv",
      "rtl/tpf_residency.sv",
      "rtl/tpf_sync2.sv",
      "rtl/tpf_xbar.sv",
      "tb/models/tpf_sram_fault.sv",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram7_256x32.v",
      "tb/tpf_tb_pkg.sv",
      "tb/tpf_ref.sv",
      "tb/tpf_l2_model.sv",
      "tb/tpf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=victim",
      "+test=crossings",
      "+test=errors",
      "+test=bursts_reset",
      "+test=resets",
      "+test=hot",
      "+test=mbist",
      "+test=bist",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/tpf_ref.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tpf_bank/config.mk",
    "sdc": [
      "sdc/tpf_bank.sdc"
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
