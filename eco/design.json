{
  "top": "witherite_psm",
  "files": [
    "build/eco/src/rtl/wpsm_pkg.sv",
    "build/eco/src/rtl/wpsm_code_pkg.sv",
    "build/eco/src/rtl/wpsm_clock_gate.sv",
    "build/eco/src/rtl/wpsm_reset_sync.sv",
    "build/eco/src/rtl/wpsm_bit_sync.sv",
    "build/eco/src/rtl/wpsm_ram_256x64.sv",
    "build/eco/src/rtl/wpsm_regfile_128x64.sv",
    "build/eco/src/rtl/wpsm_ingress.sv",
    "build/eco/src/rtl/wpsm_gearbox.sv",
    "build/eco/src/rtl/wpsm_matcher.sv",
    "build/eco/src/rtl/wpsm_sign_pipe.sv",
    "build/eco/src/rtl/wpsm_sysbuf.sv",
    "build/eco/src/rtl/wpsm_parity.sv",
    "build/eco/src/rtl/wpsm_mapper.sv",
    "build/eco/src/rtl/wpsm_axil_slave.sv",
    "build/eco/src/rtl/wpsm_csr.sv",
    "build/eco/src/rtl/witherite_psm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "ctrl_clk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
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
      "build/eco/src/tb/witherite_psm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=half",
      "+test=idle",
      "+test=rates",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=tables",
      "+test=enable",
      "+test=disable",
      "+test=core_reset +seed=1",
      "+test=ctrl_reset +seed=1",
      "+test=drain"
    ],
    "seconds": 15
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/wpsm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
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
