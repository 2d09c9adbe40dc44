{
  "top": "marchena_pna",
  "files": [
    "rtl/pna_pkg.sv",
    "rtl/pna_sync.sv",
    "rtl/pna_reset_sync.sv",
    "rtl/pna_clock_mux.sv",
    "rtl/pna_clock_gate.sv",
    "rtl/pna_scan_out.sv",
    "rtl/pna_sram_2p_256x32.sv",
    "rtl/pna_sram_2p_512x32.sv",
    "rtl/pna_sram_1p_512x16.sv",
    "rtl/pna_sram_1p_512x64.sv",
    "rtl/clock_reset.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_pair.sv",
    "rtl/farrow_queue.sv",
    "rtl/farrow_path.sv",
    "rtl/farrow.sv",
    "rtl/gardner_product.sv",
    "rtl/gardner_filter.sv",
    "rtl/gardner.sv",
    "rtl/eq_multiplier.sv",
    "rtl/eq_tap.sv",
    "rtl/equalizer.sv",
    "rtl/carrier_sine_table.sv",
    "rtl/carrier_loop.sv",
    "rtl/slicer.sv",
    "rtl/rrc_lane.sv",
    "rtl/rrc_regen.sv",
    "rtl/delay_line.sv",
    "rtl/cordic_stage.sv",
    "rtl/phase_cordic.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/fft_datapath.sv",
    "rtl/fft_control.sv",
    "rtl/spectral_avg.sv",
    "rtl/spi_slave.sv",
    "rtl/reg_soft_reset.sv",
    "rtl/reg_event_counter.sv",
    "rtl/reg_bank.sv",
    "rtl/pna_core.sv",
    "rtl/marchena_pna.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "rxclk_a",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "rxclk_b",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "marchena_pna_tb",
    "files": [
      "rtl/pna_pkg.sv",
      "tb/marchena_pna_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=carrier_180 +seed=11",
      "+test=ppm_plus +seed=12",
      "+test=ppm_minus +seed=13",
      "+test=alternating +seed=14",
      "+test=lane_phase +lag_ps=0 +seed=2",
      "+test=lane_phase +lag_ps=19900 +seed=3",
      "+test=resets +seed=4",
      "+test=resets_min +seed=5",
      "+test=slow_read +seed=15",
      "+test=host +seed=6",
      "+test=resets_min +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pna_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}