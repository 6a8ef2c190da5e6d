{
  "top": "plane",
  "files": ["rtl/lfsr.v", "rtl/clock_gate.v", "rtl/plane_buffer.v", "rtl/plane_output.v",
            "rtl/plane_sw2.v", "rtl/plane_sw4.v", "rtl/plane.v"],
  "inc": ["rtl"],
  "clocks": [{"port": "clk", "period_ns": 0.6779, "target_ns": 0.6779}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "plane_tb",
    "files": ["tb/cells/ICGx1_ASAP7_75t_R.v", "tb/plane_tb.sv"],
    "inc": ["rtl"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=routing +seed=11 +plane_id=0",
      "+test=routing +seed=12 +plane_id=7",
      "+test=latency +seed=13 +plane_id=3",
      "+test=credits +seed=21 +plane_id=1",
      "+test=credits +seed=22 +plane_id=6",
      "+test=reset +seed=31 +plane_id=4",
      "+test=saturation +sender=ideal +seed=41 +plane_id=2",
      "+test=saturation +sender=grant +seed=42 +plane_id=5"
    ]
  },
  "spec": "doc/units.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/plane/func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
