{
  "top": "spm",
  "files": [
    "rtl/spm_pkg.sv",
    "rtl/spm_sram_256x64.sv",
    "rtl/spm_sram_256x128.sv",
    "rtl/spm_sram_256x32.sv",
    "rtl/spm_clock_gate.sv",
    "rtl/spm_sync.sv",
    "rtl/spm_reset_sync.sv",
    "rtl/spm_cdc_handshake.sv",
    "rtl/spm_apb.sv",
    "rtl/spm_core_access.sv",
    "rtl/spm_capture.sv",
    "rtl/spm_cmd_in.sv",
    "rtl/spm_template_store.sv",
    "rtl/spm_sequencer.sv",
    "rtl/spm_line_banks.sv",
    "rtl/spm_sad_row.sv",
    "rtl/spm_sad_sum.sv",
    "rtl/spm_search_control.sv",
    "rtl/spm_fit.sv",
    "rtl/spm_result.sv",
    "rtl/spm.sv"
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
      "tb/spm_tb_pkg.sv",
      "tb/spm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/spm_directed.case"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +power_up=apb_first +verilator+rand+reset+2 +verilator+seed+1",
      "+test=traffic,searching +seed=1 +power_up=core_first +verilator+rand+reset+2 +verilator+seed+13",
      "+test=traffic,frame_size +seed=2 +power_up=same_cycle +verilator+rand+reset+2 +verilator+seed+3",
      "+test=lists +power_up=overlap +verilator+rand+reset+2 +verilator+seed+4",
      "+test=edges,window_end +power_up=core_first +verilator+rand+reset+2 +verilator+seed+22",
      "+test=resets_alone +power_up=overlap +verilator+rand+reset+2 +verilator+seed+6",
      "+test=resets_random +seed=1 +power_up=same_cycle +verilator+rand+reset+2 +verilator+seed+7",
      "+test=resets_random +seed=2 +power_up=core_first +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_sweep +power_up=apb_first +verilator+rand+reset+2 +verilator+seed+9",
      "+test=registers +power_up=core_first +verilator+rand+reset+2 +verilator+seed+27",
      "+test=directed,frame_order +power_up=same_cycle +verilator+rand+reset+2 +verilator+seed+11",
      "+test=ring_wrap +power_up=overlap +verilator+rand+reset+2 +verilator+seed+12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/spm_model.py",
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