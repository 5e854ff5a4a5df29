{
  "top": "bajada_cm",
  "files": [
    "rtl/cm_clock_gate.v",
    "rtl/cm_sync.v",
    "rtl/cm_reset_sync.v",
    "rtl/cm_sram_256x64.v",
    "rtl/cm_sram_64x256.v",
    "rtl/cm_predictor.v",
    "rtl/cm_domain_table.v",
    "rtl/cm_apb_bridge.v",
    "rtl/cm_age_arbiter.v",
    "rtl/cm_tracker_entry.v",
    "rtl/cm_tracker.v",
    "rtl/cm_intake.v",
    "rtl/cm_fabric_port.v",
    "rtl/cm_write_buffer.v",
    "rtl/cm_read_buffer.v",
    "rtl/cm_clock_control.v",
    "rtl/bajada_cm.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "bajada_cm_tb",
    "files": ["tb/bajada_cm_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "defines": {"BAJADA_CM_CASES": "\"tests/cases\""},
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=latency,floor,intake",
      "+test=collisions,hold_credits",
      "+test=race,intake_snoop",
      "+test=credits,slot_beat",
      "+test=resets,clear",
      "+test=apb",
      "+test=scope,tables",
      "+test=errors,ages",
      "+test=entries,regress"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/refmodel.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/bajada_cm.func.sdc"]},
  "goal": {"figure": "bench_requests_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
