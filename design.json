{
  "top": "itd",
  "files": [
    "rtl/itd.v",
    "rtl/itd_acs.v",
    "rtl/itd_apb_byte.v",
    "rtl/itd_apb_regs.v",
    "rtl/itd_bmu.v",
    "rtl/itd_cgate.v",
    "rtl/itd_cmd_cdc.v",
    "rtl/itd_ctrl.v",
    "rtl/itd_detector.v",
    "rtl/itd_equalizer.v",
    "rtl/itd_ext_out.v",
    "rtl/itd_frontend.v",
    "rtl/itd_gamma_buf.v",
    "rtl/itd_interp.v",
    "rtl/itd_llr.v",
    "rtl/itd_prior_buf.v",
    "rtl/itd_reset_sync.v",
    "rtl/itd_rf_metric.v",
    "rtl/itd_sample_fetch.v",
    "rtl/itd_sample_load.v",
    "rtl/itd_sram_prior.v",
    "rtl/itd_sram_sample.v",
    "rtl/itd_sync.v",
    "rtl/itd_ted_search.v",
    "rtl/itd_timing_loop.v",
    "rtl/itd_wdb_pipe.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "itd_tb",
    "files": [
      "tb/itd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +case=short143",
      "+test=resets +seed=3",
      "+test=resets +seed=4",
      "+test=apb",
      "+test=cmd_phases",
      "+test=short",
      "+test=fullscale"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/itd_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/itd_func.sdc"
    ]
  },
  "goal": {
    "figure": "four_instance_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
