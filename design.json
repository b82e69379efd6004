{
  "top": "baradero_sce",
  "files": [
    "rtl/sce_pkg.sv",
    "rtl/sce_sram_512x32.sv",
    "rtl/sce_clock_gate.sv",
    "rtl/sce_sync.sv",
    "rtl/sce_reset_sync.sv",
    "rtl/sce_adc_fifo.sv",
    "rtl/sce_farrow.sv",
    "rtl/sce_rotator.sv",
    "rtl/sce_gi_corr.sv",
    "rtl/sce_lock.sv",
    "rtl/sce_cpilot.sv",
    "rtl/sce_time_filter.sv",
    "rtl/sce_freq_interp.sv",
    "rtl/sce_equalizer.sv",
    "rtl/sce_sequencer.sv",
    "rtl/sce_clock_ctrl.sv",
    "rtl/sce_regs.sv",
    "rtl/baradero_sce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_adc",
      "period_ns": 27.34375,
      "target_ns": 27.34375
    },
    {
      "port": "clk_reg",
      "period_ns": 41.666,
      "target_ns": 41.666
    },
    {
      "port": "clk_sleep",
      "period_ns": 30517.578,
      "target_ns": 30517.578
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sleep_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "baradero_sce_tb",
    "files": [
      "tb/sce_tb_adc_source.sv",
      "tb/sce_tb_fft_model.sv",
      "tb/sce_tb_sample_monitor.sv",
      "tb/sce_tb_dmp_monitor.sv",
      "tb/sce_tb_reg_host.sv",
      "tb/baradero_sce_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=11.111",
      "+test=samples_2k",
      "+test=carriers_2k",
      "+test=carriers_4k",
      "+test=acq_2k",
      "+test=acq_4k",
      "+test=window_move",
      "+test=resets",
      "+test=sleep",
      "+test=restart",
      "+test=resume_offset",
      "+test=regs"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/carrier_path.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
