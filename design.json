{
  "top": "zurna_dbe",
  "files": [
    "rtl/dbe_sync.sv",
    "rtl/dbe_reset_sync.sv",
    "rtl/dbe_clock_mux.sv",
    "rtl/dbe_clock_gate.sv",
    "rtl/dbe_test_mux.sv",
    "rtl/dbe_regfile_64x64.sv",
    "rtl/dbe_ram_256x64.sv",
    "rtl/dbe_code_delay.sv",
    "rtl/dbe_recombination.sv",
    "rtl/dbe_weighting.sv",
    "rtl/dbe_carry_save_tree.sv",
    "rtl/dbe_error_filter.sv",
    "rtl/dbe_product_delay.sv",
    "rtl/dbe_lms.sv",
    "rtl/dbe_estimator.sv",
    "rtl/dbe_sinc4.sv",
    "rtl/dbe_halfband.sv",
    "rtl/dbe_decimator.sv",
    "rtl/dbe_output_delay.sv",
    "rtl/dbe_channel.sv",
    "rtl/dbe_register_file.sv",
    "rtl/dbe_config_sender.sv",
    "rtl/dbe_tap_receiver.sv",
    "rtl/dbe_register_port.sv",
    "rtl/dbe_channel_ctrl.sv",
    "rtl/dbe_tx_bus.sv",
    "rtl/dbe_west_band.sv",
    "rtl/dbe_east_band.sv",
    "rtl/zurna_dbe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "clk_b",
      "period_ns": 1.333333,
      "target_ns": 1.333333
    },
    {
      "port": "clk_tx",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zurna_dbe_tb",
    "files": [
      "tb/dbe_tb_pkg.sv",
      "tb/zurna_dbe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload_a",
      "+test=workload_b",
      "+test=delays",
      "+test=registers",
      "+test=lms",
      "+test=rate_switch",
      "+test=resets",
      "+test=reset_phases +verilator+rand+reset+2 +verilator+seed+7",
      "+test=gating",
      "+test=tx_bus",
      "+test=reset_release",
      "+test=odelay_events"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zurna_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rate_a.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
