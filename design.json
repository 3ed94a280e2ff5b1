{
  "top": "crowberry_acc",
  "files": [
    "rtl/acc_sram.sv",
    "rtl/acc_clock_gate.sv",
    "rtl/acc_reset_sync.sv",
    "rtl/acc_strobed_register.sv",
    "rtl/acc_regfile.sv",
    "rtl/acc_axi_slave.sv",
    "rtl/acc_core_ctrl.sv",
    "rtl/acc_config.sv",
    "rtl/acc_threshold_unit.sv",
    "rtl/acc_stats_engine.sv",
    "rtl/acc_class_sums.sv",
    "rtl/acc_region_stats.sv",
    "rtl/acc_control.sv",
    "rtl/acc_input_stage.sv",
    "rtl/acc_delay_ring.sv",
    "rtl/acc_phase_loop.sv",
    "rtl/acc_interpolator.sv",
    "rtl/acc_arbiter.sv",
    "rtl/acc_lane.sv",
    "rtl/acc_output_stage.sv",
    "rtl/acc_sequencer.sv",
    "rtl/crowberry_acc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "aclk", "period_ns": 26.666, "target_ns": 26.666}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "crowberry_acc_tb",
    "files": ["tb/crowberry_acc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pitch",
      "+test=phase",
      "+test=regions",
      "+test=apply_race",
      "+test=malformed",
      "+test=close_start",
      "+test=registers",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=start",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/acc_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/crowberry_acc_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
