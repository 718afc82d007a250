{
  "top": "assens_tx",
  "files": [
    "build/release-1.3/src/rtl/assens_pkg.sv",
    "build/release-1.3/src/rtl/common/assens_clock_gate.sv",
    "build/release-1.3/src/rtl/common/assens_sync.sv",
    "build/release-1.3/src/rtl/common/assens_sram_256x64.sv",
    "build/release-1.3/src/rtl/common/assens_sram_32x46.sv",
    "build/release-1.3/src/rtl/tile/assens_hilbert.sv",
    "build/release-1.3/src/rtl/tile/assens_mixer.sv",
    "build/release-1.3/src/rtl/tile/assens_notch.sv",
    "build/release-1.3/src/rtl/tile/assens_precomp.sv",
    "build/release-1.3/src/rtl/tile/assens_relay.sv",
    "build/release-1.3/src/rtl/tile/assens_tile.sv",
    "build/release-1.3/src/rtl/top/assens_adopt.sv",
    "build/release-1.3/src/rtl/top/assens_apb_regs.sv",
    "build/release-1.3/src/rtl/top/assens_capture.sv",
    "build/release-1.3/src/rtl/top/assens_coef_store.sv",
    "build/release-1.3/src/rtl/top/assens_command.sv",
    "build/release-1.3/src/rtl/top/assens_control.sv",
    "build/release-1.3/src/rtl/top/assens_error_capture.sv",
    "build/release-1.3/src/rtl/top/assens_lms.sv",
    "build/release-1.3/src/rtl/top/assens_reset_sync.sv",
    "build/release-1.3/src/rtl/top/assens_round.sv",
    "build/release-1.3/src/rtl/top/assens_shadow.sv",
    "build/release-1.3/src/rtl/top/assens_status.sv",
    "build/release-1.3/src/rtl/top/assens_wrap.sv",
    "build/release-1.3/src/rtl/assens_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "assens_tx_tb",
    "files": [
      "build/release-1.3/src/tb/models/fakeram_256x64.sv",
      "build/release-1.3/src/tb/models/fakeram_32x46.sv",
      "build/release-1.3/src/tb/assens_tx_tb_pkg.sv",
      "build/release-1.3/src/tb/assens_tx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
      "+test=store +seed=10",
      "+test=auto_adopt +seed=11",
      "+test=auto_resets +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/assens_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_32x46",
    "assens_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/pnr.mk",
    "sdc": [
      "constraints/assens_tx_metal.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dac_samples_per_cycle",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
