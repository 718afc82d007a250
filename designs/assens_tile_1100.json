{
  "top": "assens_tile",
  "files": [
    "rtl/assens_pkg.sv",
    "rtl/common/assens_clock_gate.sv",
    "rtl/tile/assens_hilbert.sv",
    "rtl/tile/assens_mixer.sv",
    "rtl/tile/assens_notch.sv",
    "rtl/tile/assens_precomp.sv",
    "rtl/tile/assens_relay.sv",
    "rtl/tile/assens_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "assens_tx_tb",
    "files": [
      "rtl/common/assens_sync.sv",
      "rtl/common/assens_sram_256x64.sv",
      "rtl/common/assens_sram_32x46.sv",
      "rtl/top/assens_adopt.sv",
      "rtl/top/assens_apb_regs.sv",
      "rtl/top/assens_capture.sv",
      "rtl/top/assens_coef_store.sv",
      "rtl/top/assens_command.sv",
      "rtl/top/assens_control.sv",
      "rtl/top/assens_error_capture.sv",
      "rtl/top/assens_lms.sv",
      "rtl/top/assens_reset_sync.sv",
      "rtl/top/assens_round.sv",
      "rtl/top/assens_shadow.sv",
      "rtl/top/assens_status.sv",
      "rtl/top/assens_wrap.sv",
      "rtl/assens_tx.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram_32x46.sv",
      "tb/assens_tx_tb_pkg.sv",
      "tb/assens_tx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.gen_tile[0].u_tile",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=2",
      "+test=reset_cmd +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_adopt +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=slow_errors +seed=5",
      "+test=adopt_update +seed=6",
      "+test=retune +seed=7",
      "+test=collisions +seed=8",
      "+test=saturate +seed=9",
      "+test=store +seed=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/assens_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "tools/pnr.mk",
    "sdc": [
      "constraints/assens_tile_1100.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
