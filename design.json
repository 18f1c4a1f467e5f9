{
  "top": "cbc_chip",
  "files": [
    "rtl/cbc_adc_rx.sv",
    "rtl/cbc_clock_gate.sv",
    "rtl/cbc_clock_mux.sv",
    "rtl/cbc_clocks.sv",
    "rtl/cbc_cordic.sv",
    "rtl/cbc_sync.sv",
    "rtl/cbc_dac_fifo.sv",
    "rtl/cbc_dac_lanes.sv",
    "rtl/cbc_loop_engine.sv",
    "rtl/cbc_mbist.sv",
    "rtl/cbc_mbist_collar.sv",
    "rtl/cbc_multiplier.sv",
    "rtl/cbc_phasemeter.sv",
    "rtl/cbc_pm_cluster.sv",
    "rtl/cbc_regs.sv",
    "rtl/cbc_reset_stage.sv",
    "rtl/cbc_resets.sv",
    "rtl/cbc_spgd.sv",
    "rtl/cbc_spi_slave.sv",
    "rtl/cbc_sram_1p32.sv",
    "rtl/cbc_sram_1p64.sv",
    "rtl/cbc_sram_2p16.sv",
    "rtl/cbc_test_access.sv",
    "rtl/cbc_trace.sv",
    "rtl/cbc_core.sv",
    "rtl/cbc_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_dac",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cbc_chip_tb",
    "files": [
      "tb/bench_clocks.sv",
      "tb/bench_score.sv",
      "tb/spi_host.sv",
      "tb/dac_receiver.sv",
      "tb/adc_converter.sv",
      "tb/beat_generator.sv",
      "tb/cbc_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shift",
      "+test=mbist",
      "+test=spi",
      "+test=dac",
      "+test=adc",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_sweep",
      "+test=piston",
      "+test=spgd"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
