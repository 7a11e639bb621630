{
  "top": "munia_core",
  "files": [
    "build/eco/src/rtl/munia_pkg.sv",
    "build/eco/src/rtl/acs_unit.sv",
    "build/eco/src/rtl/afe_receiver.sv",
    "build/eco/src/rtl/async_fifo.sv",
    "build/eco/src/rtl/bist_sequencer.sv",
    "build/eco/src/rtl/branch_metric.sv",
    "build/eco/src/rtl/clock_buffer.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/coef_access.sv",
    "build/eco/src/rtl/dd_serializer.sv",
    "build/eco/src/rtl/engine_scheduler.sv",
    "build/eco/src/rtl/erasure_detector.sv",
    "build/eco/src/rtl/filter_engine.sv",
    "build/eco/src/rtl/framer_receiver.sv",
    "build/eco/src/rtl/history_control.sv",
    "build/eco/src/rtl/lane.sv",
    "build/eco/src/rtl/lane_adder.sv",
    "build/eco/src/rtl/lane_multiplier.sv",
    "build/eco/src/rtl/output_fifo.sv",
    "build/eco/src/rtl/register_file.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/slicer.sv",
    "build/eco/src/rtl/spi_slave.sv",
    "build/eco/src/rtl/sram_1p_256x16.sv",
    "build/eco/src/rtl/sram_1p_256x64.sv",
    "build/eco/src/rtl/sram_2p_256x32.sv",
    "build/eco/src/rtl/sync_cell.sv",
    "build/eco/src/rtl/traceback.sv",
    "build/eco/src/rtl/trellis_decoder.sv",
    "build/eco/src/rtl/munia_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "afe_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "fr_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "munia_tb",
    "files": [
      "build/eco/src/rtl/munia_chip.sv",
      "build/eco/src/model/munia_model_pkg.sv",
      "build/eco/src/tb/afe_driver.sv",
      "build/eco/src/tb/framer_driver.sv",
      "build/eco/src/tb/spi_master.sv",
      "build/eco/src/tb/dd_receiver.sv",
      "build/eco/src/tb/munia_tb.sv"
    ],
    "inc": [
      "build/eco/src/model",
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=impulse",
      "+test=resets",
      "+test=reset_all +verilator+rand+reset+2",
      "+test=reset_sweep",
      "+test=fifo",
      "+test=spi",
      "+test=bist",
      "+test=bist_slots",
      "+test=random_start +verilator+rand+reset+2",
      "+test=slip",
      "+test=onset"
    ],
    "instance": "dut.u_core"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/munia_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/munia_core.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pair_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
