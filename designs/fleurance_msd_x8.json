{
  "top": "fleurance_msd",
  "files": [
    "rtl/x8/fleurance_msd.sv",
    "rtl/x8/msd_correlator_x8.sv",
    "rtl/x8/msd_frontend_x8.sv",
    "rtl/x8/msd_interpolator_x8.sv",
    "rtl/x8/msd_queue_x8.sv",
    "rtl/x8/msd_tracking_x8.sv",
    "rtl/msd_async_fifo.sv",
    "rtl/msd_cfg_port.sv",
    "rtl/msd_clock_gate.sv",
    "rtl/msd_clock_mux.sv",
    "rtl/msd_control.sv",
    "rtl/msd_core_reset.sv",
    "rtl/msd_decided_terms.sv",
    "rtl/msd_decision.sv",
    "rtl/msd_gate_control.sv",
    "rtl/msd_lane.sv",
    "rtl/msd_lanes.sv",
    "rtl/msd_output.sv",
    "rtl/msd_register_bank.sv",
    "rtl/msd_reset_cross.sv",
    "rtl/msd_reset_sync.sv",
    "rtl/msd_rotate_const.sv",
    "rtl/msd_slot_sequencer.sv",
    "rtl/msd_sram_1024x8.sv",
    "rtl/msd_sram_256x32.sv",
    "rtl/msd_sync.sv",
    "rtl/x8/msd_west_if_x8.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "clk_fs",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fs_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fleurance_msd_tb",
    "files": [
      "tb/msd_model_pkg.sv",
      "tb/fleurance_msd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/queue_depth_pattern.txt"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=single +seed=1",
      "+test=period_below +seed=1",
      "+test=soft_overflow +seed=1",
      "+test=registers +seed=1",
      "+test=resets +seed=1",
      "+test=sparse +seed=1",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=pipes +seed=1",
      "+test=queues +seed=1",
      "+test=loops +seed=1"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/msd_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/x8/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc",
      "constraints/capture.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
