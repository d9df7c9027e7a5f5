{
  "top": "dpd",
  "files": [
    "rtl/dpd_axi_slave.sv",
    "rtl/dpd_canceller.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_carry_save.sv",
    "rtl/dpd_cfr_input.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_clock_mux.sv",
    "rtl/dpd_control.sv",
    "rtl/dpd_cordic.sv",
    "rtl/dpd_cordic_gain.sv",
    "rtl/dpd_cordic_prerotate.sv",
    "rtl/dpd_cordic_round.sv",
    "rtl/dpd_cordic_stage.sv",
    "rtl/dpd_crossbar.sv",
    "rtl/dpd_datapath.sv",
    "rtl/dpd_ddr_launch.sv",
    "rtl/dpd_engine.sv",
    "rtl/dpd_engine_cordic.sv",
    "rtl/dpd_gain_stage.sv",
    "rtl/dpd_lane_fifo.sv",
    "rtl/dpd_lane_reader.sv",
    "rtl/dpd_lanes.sv",
    "rtl/dpd_obs_capture.sv",
    "rtl/dpd_obs_fifo.sv",
    "rtl/dpd_observation.sv",
    "rtl/dpd_output_stage.sv",
    "rtl/dpd_partial_products.sv",
    "rtl/dpd_regs.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_resets.sv",
    "rtl/dpd_sram_256x32.sv",
    "rtl/dpd_sram_256x64.sv",
    "rtl/dpd_sync.sv",
    "rtl/dpd_table_pair.sv",
    "rtl/dpd_table_stage.sv",
    "rtl/dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8928572,
      "target_ns": 0.8928572
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.7857143,
      "target_ns": 1.7857143
    },
    {
      "port": "clk_tx",
      "period_ns": 2.0345053,
      "target_ns": 2.0345053
    },
    {
      "port": "clk_obs",
      "period_ns": 2.0345053,
      "target_ns": 2.0345053
    },
    {
      "port": "scan_clk",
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
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_obs_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dpd_tb",
    "files": [
      "tb/dpd_tb_pkg.sv",
      "tb/dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets_alone +seed=2",
      "+test=resets_together +seed=3",
      "+test=axi +seed=4",
      "+test=learn +seed=5",
      "+test=learn_errors +seed=6",
      "+test=errors +seed=7",
      "+test=full_scale +seed=8",
      "+test=peak +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dpd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_peak_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "CORDIC16 reference design"
    ]
  }
}
