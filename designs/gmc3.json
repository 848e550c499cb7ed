{
  "top": "gmc3",
  "files": [
    "rtl/gmc_pkg.sv",
    "rtl/gmc_tables_pkg.sv",
    "rtl/gmc3.sv",
    "rtl/gmc_accum.sv",
    "rtl/gmc_clock_gate.sv",
    "rtl/gmc_cmd_cross.sv",
    "rtl/gmc_compare.sv",
    "rtl/gmc_dequant.sv",
    "rtl/gmc_divider.sv",
    "rtl/gmc_enable_tree.sv",
    "rtl/gmc_encode.sv",
    "rtl/gmc_exp2.sv",
    "rtl/gmc_front.sv",
    "rtl/gmc_gain.sv",
    "rtl/gmc_input.sv",
    "rtl/gmc_lane.sv",
    "rtl/gmc_log2.sv",
    "rtl/gmc_luma.sv",
    "rtl/gmc_map_fifo.sv",
    "rtl/gmc_map_in.sv",
    "rtl/gmc_map_pack.sv",
    "rtl/gmc_minmax.sv",
    "rtl/gmc_pass_ctrl.sv",
    "rtl/gmc_pipe_reg.sv",
    "rtl/gmc_quant.sv",
    "rtl/gmc_regfile.sv",
    "rtl/gmc_reset_bypass.sv",
    "rtl/gmc_reset_sync.sv",
    "rtl/gmc_skid.sv",
    "rtl/gmc_sram_256x128.sv",
    "rtl/gmc_sram_256x64.sv",
    "rtl/gmc_status_cross.sv",
    "rtl/gmc_sync.sv",
    "rtl/gmc_upsample.sv",
    "rtl/gmc_verify.sv"
  ],
  "inc": [
    "rtl"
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
  "defines": {
    "GMC_LANES": "3",
    "GMC_TOP": "gmc3"
  },
  "bench": {
    "top": "gmc_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/models/AO22x1_ASAP7_75t_L.sv",
      "tb/gmc_tb.sv"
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
      "+test=narrow",
      "+test=frame_end",
      "+test=limits",
      "+test=framing",
      "+test=reset_traffic +seed=1",
      "+test=reset_start",
      "+test=reset_crossing +seed=1",
      "+test=map_late",
      "+test=status_phase"
    ],
    "defines": {
      "GMC_LANES": "3",
      "GMC_TOP": "gmc3"
    }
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
