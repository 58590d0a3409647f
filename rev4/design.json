{
  "top": "dassie_corr",
  "files": [
    "build/rev4/src/rtl/dassie_pkg.sv",
    "build/rev4/src/rtl/clock_ctrl.sv",
    "build/rev4/src/rtl/clock_gate.sv",
    "build/rev4/src/rtl/clock_mux.sv",
    "build/rev4/src/rtl/cmac.sv",
    "build/rev4/src/rtl/corner_turn.sv",
    "build/rev4/src/rtl/crossbar.sv",
    "build/rev4/src/rtl/dassie_corr.sv",
    "build/rev4/src/rtl/dump_packer.sv",
    "build/rev4/src/rtl/fft32.sv",
    "build/rev4/src/rtl/in_stage.sv",
    "build/rev4/src/rtl/mbist.sv",
    "build/rev4/src/rtl/pfb.sv",
    "build/rev4/src/rtl/reset_sync.sv",
    "build/rev4/src/rtl/ring_node.sv",
    "build/rev4/src/rtl/rotator.sv",
    "build/rev4/src/rtl/sram_256x128.sv",
    "build/rev4/src/rtl/sram_256x64.sv",
    "build/rev4/src/rtl/sram_64x256.sv",
    "build/rev4/src/rtl/sync_cell.sv",
    "build/rev4/src/rtl/tap_ctrl.sv"
  ],
  "inc": [
    "build/rev4/src/rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_dassie_corr",
    "files": [
      "build/rev4/src/tb/models/sram_fault_pkg.sv",
      "build/rev4/src/tb/tb_dassie_pkg.sv",
      "build/rev4/src/tb/tb_sample_source.sv",
      "build/rev4/src/tb/tb_out_check.sv",
      "build/rev4/src/tb/tb_ring_host.sv",
      "build/rev4/src/tb/tb_tap_host.sv",
      "build/rev4/src/tb/tb_dassie_corr.sv"
    ],
    "inc": [],
    "data": [
      "build/rev4/src/tests/cases",
      "tests/cases/leakage"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/rev4/src/tests/cases",
      "+test=idle +cases=build/rev4/src/tests/cases",
      "+test=partial +cases=build/rev4/src/tests/cases",
      "+test=ring,leakage +cases=build/rev4/src/tests/cases",
      "+test=resets +cases=build/rev4/src/tests/cases",
      "+test=align +cases=build/rev4/src/tests/cases",
      "+test=flags +cases=build/rev4/src/tests/cases",
      "+test=tap +cases=build/rev4/src/tests/cases",
      "+test=power_up,idcode,bist_window,bist_resets,refusals,mbist +verilator+rand+reset+2 +cases=build/rev4/src/tests/cases",
      "+test=saturation +cases=build/rev4/src/tests/cases",
      "+test=clipped +cases=build/rev4/src/tests/cases",
      "+test=clip_limit +cases=build/rev4/src/tests/cases"
    ],
    "timescale": "1ps/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/rev4/src/model/chain.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dumps_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
