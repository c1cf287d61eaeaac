{
  "top": "ercolano",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/sync_reset.v",
    "rtl/reset_delay.v",
    "rtl/sram_512x32.v",
    "rtl/sram_1024x8.v",
    "rtl/cdc_handshake.v",
    "rtl/apb_regs.v",
    "rtl/ingress.v",
    "rtl/slot_buffer.v",
    "rtl/pattern_lib.v",
    "rtl/egress.v",
    "rtl/slot_ctrl.v",
    "rtl/residual_tracker.v",
    "rtl/corr_delay.v",
    "rtl/corr_lane.v",
    "rtl/peak_pair.v",
    "rtl/onset_range.v",
    "rtl/residual_confirm.v",
    "rtl/serial_divider.v",
    "rtl/cordic_angle.v",
    "rtl/ls_solver.v",
    "rtl/search_ctrl.v",
    "rtl/search_engine.v",
    "rtl/phase_table.v",
    "rtl/phase_loop.v",
    "rtl/phase_store.v",
    "rtl/amplitude_divider.v",
    "rtl/cancel_lane.v",
    "rtl/decision_store.v",
    "rtl/pass_ctrl.v",
    "rtl/lane_engine.v",
    "rtl/ercolano.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "ercolano_tb",
    "files": [
      "tb/ercolano_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=nominal",
      "+test=stalls",
      "+test=outcomes",
      "+test=samepreamble",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=library",
      "+test=weak",
      "+test=second"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ercolano_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
