{
  "top": "rfc_top",
  "files": [
    "rtl/rfc_clock_gate.sv",
    "rtl/rfc_sync.sv",
    "rtl/rfc_reset_sync.sv",
    "rtl/rfc_port_release.sv",
    "rtl/rfc_sram.sv",
    "rtl/rfc_coef_rom.sv",
    "rtl/rfc_rot_dir.sv",
    "rtl/rfc_tap_stream.sv",
    "rtl/rfc_skid_buffer.sv",
    "rtl/rfc_ingest.sv",
    "rtl/rfc_frag_buffer.sv",
    "rtl/rfc_sequencer.sv",
    "rtl/rfc_est_correlator.sv",
    "rtl/rfc_cordic_vec.sv",
    "rtl/rfc_fit_divider.sv",
    "rtl/rfc_drift_est.sv",
    "rtl/rfc_interp.sv",
    "rtl/rfc_round.sv",
    "rtl/rfc_cordic_rot.sv",
    "rtl/rfc_lane.sv",
    "rtl/rfc_accum.sv",
    "rtl/rfc_out_shift.sv",
    "rtl/rfc_fp_detect.sv",
    "rtl/rfc_output.sv",
    "rtl/rfc_cfg_port.sv",
    "rtl/rfc_regs.sv",
    "rtl/rfc_pass_control.sv",
    "rtl/rfc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_cfg",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    }
  ],
  "bench": {
    "top": "rfc_tb",
    "files": [
      "tb/rfc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=two_lane",
      "+test=idle",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=edges +extra_case=unity_gain",
      "+test=sessions",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=reset_both +power_on_ns=64 +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rfc_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rfc_func.sdc"
    ]
  },
  "goal": {
    "figure": "report_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
