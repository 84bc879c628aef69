{
  "top": "akikiki",
  "files": [
    "rtl/demod_pkg.sv",
    "rtl/demod_tables_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_mux.sv",
    "rtl/clock_buffer.sv",
    "rtl/sram_512x32.sv",
    "rtl/async_fifo.sv",
    "rtl/sample_capture.sv",
    "rtl/dc_agc.sv",
    "rtl/align_delay.sv",
    "rtl/interpolator.sv",
    "rtl/derotator.sv",
    "rtl/gain_tracker.sv",
    "rtl/loop_filter.sv",
    "rtl/error_detector.sv",
    "rtl/polarization.sv",
    "rtl/combiner_fifo.sv",
    "rtl/combiner.sv",
    "rtl/trellis_branch.sv",
    "rtl/trellis_acs.sv",
    "rtl/trellis_best.sv",
    "rtl/trellis_survivor.sv",
    "rtl/trellis.sv",
    "rtl/clock_reset.sv",
    "rtl/capture.sv",
    "rtl/spi_slave.sv",
    "rtl/register_file.sv",
    "rtl/bit_output.sv",
    "rtl/lock_irq.sv",
    "rtl/pad_ring.sv",
    "rtl/akikiki_core.sv",
    "rtl/akikiki.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "lhcp_clk",
      "period_ns": 25,
      "target_ns": 25
    },
    {
      "port": "rhcp_clk",
      "period_ns": 25,
      "target_ns": 25
    },
    {
      "port": "spi_sclk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "akikiki_tb",
    "files": [
      "tb/soqpsk_pkg.sv",
      "tb/sample_driver.sv",
      "tb/spi_host.sv",
      "tb/bit_checker.sv",
      "tb/output_checker.sv",
      "tb/akikiki_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=spi",
      "+test=restart",
      "+test=clockloss",
      "+test=residual",
      "+test=tolerance",
      "+test=bitclock",
      "+test=capture",
      "+test=delays",
      "+test=modes",
      "+test=fade",
      "+test=exact"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/demod.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "trellis"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": []
  },
  "goal": {
    "figure": "bench_msym_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
