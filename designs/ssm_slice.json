{
  "top": "ssm_slice",
  "files": [
    "rtl/common/ssm_clock_gate.sv",
    "rtl/common/ssm_sram_sp_256x64.sv",
    "rtl/common/ssm_sram_sp_256x32.sv",
    "rtl/common/ssm_sram_tp_128x64.sv",
    "rtl/slice/ssm_buffer.sv",
    "rtl/slice/ssm_calendar.sv",
    "rtl/slice/ssm_client_feed.sv",
    "rtl/slice/ssm_return_feed.sv",
    "rtl/slice/ssm_ingress.sv",
    "rtl/slice/ssm_engine.sv",
    "rtl/slice/ssm_slice_cfg.sv",
    "rtl/slice/ssm_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "slice_tb",
    "files": ["model/ssm_slice_model.sv", "tb/slice_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=loop +seed=1",
      "+test=overflow,range,full +seed=2",
      "+test=odd,pairs +seed=3",
      "+test=r1,stream +seed=4",
      "+test=config,clear,alarm +seed=5",
      "+test=reset_traffic +seed=6",
      "+test=reset_min +seed=7",
      "+test=reset_sweep +seed=8",
      "+test=workload +seed=9",
      "+test=services +seed=10",
      "+test=services +seed=11",
      "+test=limits +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ssm_slice_model.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
