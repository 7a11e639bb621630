{
  "top": "munia_core",
  "files": [
    "build/eco3/src/rtl/munia_pkg.sv",
    "build/eco3/src/rtl/acs_unit.sv",
    "build/eco3/src/rtl/afe_receiver.sv",
    "build/eco3/src/rtl/async_fifo.sv",
    "build/eco3/src/rtl/bist_sequencer.sv",
    "build/eco3/src/rtl/branch_metric.sv",
    "build/eco3/src/rtl/clock_buffer.sv",
    "build/eco3/src/rtl/clock_gate.sv",
    "build/eco3/src/rtl/clock_mux.sv",
    "build/eco3/src/rtl/coef_access.sv",
    "build/eco3/src/rtl/dd_serializer.sv",
    "build/eco3/src/rtl/engine_scheduler.sv",
    "build/eco3/src/rtl/erasure_detector.sv",
    "build/eco3/src/rtl/filter_engine.sv",
    "build/eco3/src/rtl/framer_receiver.sv",
    "build/eco3/src/rtl/history_control.sv",
    "build/eco3/src/rtl/lane.sv",
    "build/eco3/src/rtl/lane_adder.sv",
    "build/eco3/src/rtl/lane_multiplier.sv",
    "build/eco3/src/rtl/output_fifo.sv",
    "build/eco3/src/rtl/register_file.sv",
    "build/eco3/src/rtl/reset_sync.sv",
    "build/eco3/src/rtl/slicer.sv",
    "build/eco3/src/rtl/spi_slave.sv",
    "build/eco3/src/rtl/sram_1p_256x16.sv",
    "build/eco3/src/rtl/sram_1p_256x64.sv",
    "build/eco3/src/rtl/sram_2p_256x32.sv",
    "build/eco3/src/rtl/sync_cell.sv",
    "build/eco3/src/rtl/traceback.sv",
    "build/eco3/src/rtl/trellis_decoder.sv",
    "build/eco3/src/rtl/munia_core.sv"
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
      "build/eco3/src/rtl/munia_chip.sv",
      "build/eco3/src/model/munia_model_pkg.sv",
      "build/eco3/src/tb/afe_driver.sv",
      "build/eco3/src/tb/framer_driver.sv",
      "build/eco3/src/tb/spi_master.sv",
      "build/eco3/src/tb/dd_receiver.sv",
      "build/eco3/src/tb/munia_tb.sv"
    ],
    "inc": [
      "build/eco3/src/model",
      "build/eco3/src/tb"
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
  "model": "build/eco3/src/model/munia_model_pkg.sv",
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
