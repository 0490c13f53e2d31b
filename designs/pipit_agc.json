{
  "top": "pipit_agc",
  "files": [
    "rtl/pipit_pkg.sv",
    "rtl/pipit_agc.sv",
    "rtl/pipit_classify.sv",
    "rtl/pipit_clock_gate.sv",
    "rtl/pipit_comp.sv",
    "rtl/pipit_comp_multiplier.sv",
    "rtl/pipit_detect.sv",
    "rtl/pipit_detect_antenna.sv",
    "rtl/pipit_exponent.sv",
    "rtl/pipit_feed.sv",
    "rtl/pipit_feed_round.sv",
    "rtl/pipit_fft.sv",
    "rtl/pipit_fft_compressor.sv",
    "rtl/pipit_fft_delay_2p.sv",
    "rtl/pipit_fft_delay_reg.sv",
    "rtl/pipit_fft_delay_sp.sv",
    "rtl/pipit_fft_stage.sv",
    "rtl/pipit_fft_twiddle.sv",
    "rtl/pipit_fft_twiddle_rom.sv",
    "rtl/pipit_power.sv",
    "rtl/pipit_power_add.sv",
    "rtl/pipit_power_convert.sv",
    "rtl/pipit_power_magnitude.sv",
    "rtl/pipit_reset_sync.sv",
    "rtl/pipit_ring.sv",
    "rtl/pipit_sram_256x128.sv",
    "rtl/pipit_sram_256x64.sv",
    "rtl/pipit_sram_2p_128x64.sv",
    "rtl/pipit_sram_2p_32x46.sv",
    "rtl/pipit_sram_2p_64x64.sv",
    "rtl/pipit_sram_64x256.sv",
    "rtl/pipit_station.sv",
    "rtl/pipit_station_valid.sv",
    "rtl/pipit_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pipit_tb",
    "files": [
      "tb/pipit_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=stalls +then=zero_cp",
      "+test=r2_tones +then=history",
      "+test=r3_attack +then=short_cp_landing",
      "+test=r4_fullscale",
      "+test=r5_overrun",
      "+test=reset_core",
      "+test=reset_ring +then=late_blockers",
      "+test=strobe_errors",
      "+test=scale_change +then=strobe_burst_17",
      "+test=ring_registers",
      "+test=reset_sweep +then=held_blockers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pipit_model.py",
  "macros": [
    {
      "name": "pipit_fft"
    },
    {
      "name": "fakeram_256x128",
      "model": "tb/macros/fakeram_256x128.sv"
    },
    {
      "name": "fakeram_256x64",
      "model": "tb/macros/fakeram_256x64.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "tb/macros/fakeregfile_128x64.sv"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "tb/macros/fakeregfile_64x64.sv"
    },
    {
      "name": "fakeregfile_32x46",
      "model": "tb/macros/fakeregfile_32x46.sv"
    },
    {
      "name": "fakeram7_64x256",
      "model": "tb/macros/fakeram7_64x256.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pipit_agc/config.mk",
    "sdc": [
      "constraints/pipit_agc.func.sdc",
      "constraints/pipit_agc.shift.sdc"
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
