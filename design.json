{
  "top": "psch",
  "files": [
    "rtl/psch_pkg.sv",
    "rtl/psch_secded_encode.sv",
    "rtl/psch_secded_decode.sv",
    "rtl/psch_sram_single_port.sv",
    "rtl/psch_sram_dual_port.sv",
    "rtl/psch_clock_gate.sv",
    "rtl/psch_synchronizer.sv",
    "rtl/psch_reset_synchronizer.sv",
    "rtl/psch_ingress.sv",
    "rtl/psch_pull_queue.sv",
    "rtl/psch_source_table.sv",
    "rtl/psch_arbiter.sv",
    "rtl/psch_pacer.sv",
    "rtl/psch_token_out.sv",
    "rtl/psch_tx_queue.sv",
    "rtl/psch_registers.sv",
    "rtl/psch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "token_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "token_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "psch_tb",
    "files": [
      "tb/psch_reference.sv",
      "tb/psch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=reset,token_reset",
      "+test=errors",
      "+test=rates,sustained",
      "+test=fairness,rounds",
      "+test=lists,fill",
      "+test=transmit",
      "+test=control,limits"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/psch_reference.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/psch/config.mk",
    "sdc": [
      "constraints/psch_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
