{
  "top": "witherite_psm",
  "files": [
    "rtl/wpsm_pkg.sv",
    "rtl/wpsm_code_pkg.sv",
    "rtl/wpsm_clock_gate.sv",
    "rtl/wpsm_reset_sync.sv",
    "rtl/wpsm_bit_sync.sv",
    "rtl/wpsm_ram_256x64.sv",
    "rtl/wpsm_ram_128x64.sv",
    "rtl/wpsm_ram_32x46.sv",
    "rtl/wpsm_ingress.sv",
    "rtl/wpsm_gearbox.sv",
    "rtl/wpsm_matcher.sv",
    "rtl/wpsm_sign_pipe.sv",
    "rtl/wpsm_sysbanks.sv",
    "rtl/wpsm_sysbuf.sv",
    "rtl/wpsm_parity.sv",
    "rtl/wpsm_mapper.sv",
    "rtl/wpsm_axil_slave.sv",
    "rtl/wpsm_csr.sv",
    "rtl/witherite_psm.sv"
  ],
  "inc": [],
  "defines": [
    "WPSM_MEMORY_1P"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "ctrl_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "witherite_psm_tb",
    "files": [
      "tb/witherite_psm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=0.8",
      "+test=half +period_ns=0.8",
      "+test=idle +period_ns=0.8",
      "+test=rates +period_ns=0.8",
      "+test=stalls +seed=1 +period_ns=0.8",
      "+test=stalls +seed=2 +period_ns=0.8",
      "+test=tables +period_ns=0.8",
      "+test=enable +period_ns=0.8",
      "+test=disable +period_ns=0.8",
      "+test=core_reset +seed=1 +period_ns=0.8",
      "+test=ctrl_reset +seed=1 +period_ns=0.8",
      "+test=drain +period_ns=0.8"
    ],
    "seconds": 15
  },
  "spec": "doc/specification.rst",
  "model": "model/wpsm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gdps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
