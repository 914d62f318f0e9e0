{
  "top": "pohang_frc",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/tap_table_ram.v",
    "rtl/acc_bank_ram.v",
    "rtl/frc_cfg_port.v",
    "rtl/frc_csr.v",
    "rtl/frc_input.v",
    "rtl/frc_taps.v",
    "rtl/frc_position.v",
    "rtl/frc_kernel.v",
    "rtl/frc_merge.v",
    "rtl/frc_bank.v",
    "rtl/frc_output_round.v",
    "rtl/frc_output.v",
    "rtl/frc_passthrough.v",
    "rtl/pohang_frc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.88888,
      "target_ns": 0.88888
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pohang_frc_tb",
    "files": [
      "tb/pohang_frc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tb/pohang_frc_bench.svh"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=half_load",
      "+test=idle",
      "+test=registers",
      "+test=access_enabled",
      "+test=disable",
      "+test=frames",
      "+test=fold",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_resets",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/frc_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/pohang_frc.func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_cycles_over_ideal",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}