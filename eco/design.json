{
  "top": "spm",
  "files": [
    "build/spm/patch/source/rtl/spm_pkg.sv",
    "build/spm/patch/source/rtl/spm_sram_256x64.sv",
    "build/spm/patch/source/rtl/spm_sram_256x128.sv",
    "build/spm/patch/source/rtl/spm_sram_256x32.sv",
    "build/spm/patch/source/rtl/spm_clock_gate.sv",
    "build/spm/patch/source/rtl/spm_sync.sv",
    "build/spm/patch/source/rtl/spm_reset_sync.sv",
    "build/spm/patch/source/rtl/spm_cdc_handshake.sv",
    "build/spm/patch/source/rtl/spm_apb.sv",
    "build/spm/patch/source/rtl/spm_core_access.sv",
    "build/spm/patch/source/rtl/spm_capture.sv",
    "build/spm/patch/source/rtl/spm_cmd_in.sv",
    "build/spm/patch/source/rtl/spm_template_store.sv",
    "build/spm/patch/source/rtl/spm_sequencer.sv",
    "build/spm/patch/source/rtl/spm_line_banks.sv",
    "build/spm/patch/source/rtl/spm_sad_row.sv",
    "build/spm/patch/source/rtl/spm_sad_sum.sv",
    "build/spm/patch/source/rtl/spm_search_control.sv",
    "build/spm/patch/source/rtl/spm_fit.sv",
    "build/spm/patch/source/rtl/spm_result.sv",
    "build/spm/patch/source/rtl/spm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spm_tb",
    "files": [
      "build/spm/patch/source/tb/spm_tb_pkg.sv",
      "build/spm/patch/source/tb/spm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/spm_directed.case",
      "tests/cases/spm_limits.case"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +power_up=apb_first +verilator+rand+reset+2 +verilator+seed+1",
      "+test=traffic +seed=1 +power_up=core_first +verilator+rand+reset+2 +verilator+seed+13",
      "+test=traffic +seed=2 +power_up=same_cycle +verilator+rand+reset+2 +verilator+seed+3",
      "+test=lists +power_up=overlap +verilator+rand+reset+2 +verilator+seed+4",
      "+test=edges +power_up=core_first +verilator+rand+reset+2 +verilator+seed+22",
      "+test=resets_alone +power_up=overlap +verilator+rand+reset+2 +verilator+seed+6",
      "+test=resets_random +seed=1 +power_up=same_cycle +verilator+rand+reset+2 +verilator+seed+7",
      "+test=resets_random +seed=2 +power_up=core_first +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_sweep +power_up=apb_first +verilator+rand+reset+2 +verilator+seed+9",
      "+test=registers +power_up=core_first +verilator+rand+reset+2 +verilator+seed+27",
      "+test=directed +power_up=same_cycle +verilator+rand+reset+2 +verilator+seed+11",
      "+test=ring_wrap +power_up=overlap +verilator+rand+reset+2 +verilator+seed+12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/spm/patch/source/model/spm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/spm_func.sdc"
    ]
  },
  "goal": {
    "figure": "symbol_cycles_over_plan",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
