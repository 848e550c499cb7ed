{
  "top": "gmc",
  "files": [
    "build/eco/src/rtl/gmc_pkg.sv",
    "build/eco/src/rtl/gmc_tables_pkg.sv",
    "build/eco/src/rtl/gmc.sv",
    "build/eco/src/rtl/gmc_accum.sv",
    "build/eco/src/rtl/gmc_clock_gate.sv",
    "build/eco/src/rtl/gmc_cmd_cross.sv",
    "build/eco/src/rtl/gmc_compare.sv",
    "build/eco/src/rtl/gmc_dequant.sv",
    "build/eco/src/rtl/gmc_divider.sv",
    "build/eco/src/rtl/gmc_enable_tree.sv",
    "build/eco/src/rtl/gmc_encode.sv",
    "build/eco/src/rtl/gmc_exp2.sv",
    "build/eco/src/rtl/gmc_front.sv",
    "build/eco/src/rtl/gmc_gain.sv",
    "build/eco/src/rtl/gmc_input.sv",
    "build/eco/src/rtl/gmc_lane.sv",
    "build/eco/src/rtl/gmc_log2.sv",
    "build/eco/src/rtl/gmc_luma.sv",
    "build/eco/src/rtl/gmc_map_fifo.sv",
    "build/eco/src/rtl/gmc_map_in.sv",
    "build/eco/src/rtl/gmc_map_pack.sv",
    "build/eco/src/rtl/gmc_minmax.sv",
    "build/eco/src/rtl/gmc_pass_ctrl.sv",
    "build/eco/src/rtl/gmc_pipe_reg.sv",
    "build/eco/src/rtl/gmc_quant.sv",
    "build/eco/src/rtl/gmc_regfile.sv",
    "build/eco/src/rtl/gmc_reset_bypass.sv",
    "build/eco/src/rtl/gmc_reset_sync.sv",
    "build/eco/src/rtl/gmc_skid.sv",
    "build/eco/src/rtl/gmc_sram_256x128.sv",
    "build/eco/src/rtl/gmc_sram_256x64.sv",
    "build/eco/src/rtl/gmc_status_cross.sv",
    "build/eco/src/rtl/gmc_sync.sv",
    "build/eco/src/rtl/gmc_upsample.sv",
    "build/eco/src/rtl/gmc_verify.sv"
  ],
  "inc": [
    "build/eco/src/rtl"
  ],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 3.759,
      "target_ns": 3.759
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gmc_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/models/AO22x1_ASAP7_75t_L.sv",
      "build/eco/src/tb/gmc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=quant",
      "+test=frame_end",
      "+test=limits",
      "+test=framing",
      "+test=reset_traffic +seed=1",
      "+test=reset_traffic +seed=2",
      "+test=reset_start",
      "+test=reset_crossing +seed=1",
      "+test=map_late",
      "+test=status_phase"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gmc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gmc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
