{
  "top": "zurna_dbe",
  "files": [
    "build/eco/src/rtl/dbe_sync.sv",
    "build/eco/src/rtl/dbe_reset_sync.sv",
    "build/eco/src/rtl/dbe_clock_mux.sv",
    "build/eco/src/rtl/dbe_clock_gate.sv",
    "build/eco/src/rtl/dbe_test_mux.sv",
    "build/eco/src/rtl/dbe_regfile_64x64.sv",
    "build/eco/src/rtl/dbe_ram_256x64.sv",
    "build/eco/src/rtl/dbe_code_delay.sv",
    "build/eco/src/rtl/dbe_recombination.sv",
    "build/eco/src/rtl/dbe_weighting.sv",
    "build/eco/src/rtl/dbe_carry_save_tree.sv",
    "build/eco/src/rtl/dbe_error_filter.sv",
    "build/eco/src/rtl/dbe_product_delay.sv",
    "build/eco/src/rtl/dbe_lms.sv",
    "build/eco/src/rtl/dbe_estimator.sv",
    "build/eco/src/rtl/dbe_sinc4.sv",
    "build/eco/src/rtl/dbe_halfband.sv",
    "build/eco/src/rtl/dbe_decimator.sv",
    "build/eco/src/rtl/dbe_output_delay.sv",
    "build/eco/src/rtl/dbe_channel.sv",
    "build/eco/src/rtl/dbe_register_file.sv",
    "build/eco/src/rtl/dbe_config_sender.sv",
    "build/eco/src/rtl/dbe_tap_receiver.sv",
    "build/eco/src/rtl/dbe_register_port.sv",
    "build/eco/src/rtl/dbe_channel_ctrl.sv",
    "build/eco/src/rtl/dbe_tx_bus.sv",
    "build/eco/src/rtl/dbe_west_band.sv",
    "build/eco/src/rtl/dbe_east_band.sv",
    "build/eco/src/rtl/zurna_dbe.sv"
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
      "build/eco/src/tb/dbe_tb_pkg.sv",
      "build/eco/src/tb/zurna_dbe_tb.sv"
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
      "+test=registers +verilator+rand+reset+2 +verilator+seed+157",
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
      "build/eco/src/constraints/rate_a.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
