{
  "top": "munia_chip",
  "files": [
    "rtl/munia_pkg.sv",
    "rtl/acs_unit.sv",
    "rtl/afe_receiver.sv",
    "rtl/async_fifo.sv",
    "rtl/bist_sequencer.sv",
    "rtl/branch_metric.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/coef_access.sv",
    "rtl/dd_serializer.sv",
    "rtl/engine_scheduler.sv",
    "rtl/erasure_detector.sv",
    "rtl/filter_engine.sv",
    "rtl/framer_receiver.sv",
    "rtl/history_control.sv",
    "rtl/lane.sv",
    "rtl/lane_adder.sv",
    "rtl/lane_multiplier.sv",
    "rtl/output_fifo.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/slicer.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_1p_256x16.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sync_cell.sv",
    "rtl/traceback.sv",
    "rtl/trellis_decoder.sv",
    "rtl/munia_core.sv",
    "rtl/munia_chip.sv"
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
      "model/munia_model_pkg.sv",
      "tb/afe_driver.sv",
      "tb/framer_driver.sv",
      "tb/spi_master.sv",
      "tb/dd_receiver.sv",
      "tb/munia_tb.sv"
    ],
    "inc": [
      "model",
      "tb"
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
      "+test=slip"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/munia_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "munia_core"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/chip/ring.tcl",
    "sdc": [
      "constraints/munia_chip.sdc"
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
