{
  "top": "trellis",
  "files": [
    "rtl/demod_pkg.sv",
    "rtl/demod_tables_pkg.sv",
    "rtl/trellis_branch.sv",
    "rtl/trellis_acs.sv",
    "rtl/trellis_best.sv",
    "rtl/trellis_survivor.sv",
    "rtl/trellis.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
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
      "rtl/sync_cell.sv",
      "rtl/reset_sync.sv",
      "rtl/clock_mux.sv",
      "rtl/reset_mux.sv",
      "rtl/clock_gate.sv",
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
      "rtl/clock_reset.sv",
      "rtl/capture.sv",
      "rtl/spi_slave.sv",
      "rtl/register_file.sv",
      "rtl/bit_output.sv",
      "rtl/lock_irq.sv",
      "rtl/pad_ring.sv",
      "rtl/akikiki_core.sv",
      "rtl/akikiki.sv",
      "tb/soqpsk_pkg.sv",
      "tb/sample_driver.sv",
      "tb/spi_host.sv",
      "tb/bit_checker.sv",
      "tb/output_checker.sv",
      "tb/akikiki_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_core.u_trellis",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/demod.py",
  "macros": [],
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
