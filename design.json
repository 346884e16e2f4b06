{
  "top": "scan_integrator",
  "files": [
    "rtl/bit_synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/window_buffers.sv",
    "rtl/cell_ingress.sv",
    "rtl/history_writer.sv",
    "rtl/read_scheduler.sv",
    "rtl/alignment_crossbar.sv",
    "rtl/decay_integrate.sv",
    "rtl/track_select.sv",
    "rtl/core_control.sv",
    "rtl/config_registers.sv",
    "rtl/scan_integrator.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.27, "target_ns": 7.27},
    {"port": "clk_cfg", "period_ns": 14.54, "target_ns": 14.54}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "scan_integrator_tb",
    "files": ["tb/scan_integrator_model.sv", "tb/scan_integrator_tb.sv"],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=gaps +seed=2",
      "+test=gaps +seed=12",
      "+test=history +seed=3",
      "+test=window +seed=9",
      "+test=registers +seed=4",
      "+test=clears +seed=10",
      "+test=cases +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_cfg +seed=7",
      "+test=reset_sweep +seed=8",
      "+test=snapshot +seed=13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/scan_integrator_model.sv",
  "macros": ["RM_IHPSG13_2P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
