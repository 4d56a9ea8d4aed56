{
  "top": "icefall_ssm_s64",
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
    "rtl/slice/ssm_slice.sv",
    "rtl/top/ssm_reset_sync.sv",
    "rtl/top/ssm_client_port.sv",
    "rtl/top/ssm_sequencer.sv",
    "rtl/top/ssm_assembler.sv",
    "rtl/top/ssm_cfg_decoder.sv",
    "rtl/top/icefall_ssm.sv"
  ],
  "inc": [],
  "defines": {
    "SSM_SERVICES": 64,
    "SSM_SMALL_MEMORIES": 1,
    "SSM_NAMES_S64": 1
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ssm_tb",
    "files": [
      "model/ssm_slice_model.sv",
      "model/ssm_top_model.sv",
      "tb/ssm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 90,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=config +seed=2",
      "+test=resets +seed=3 +verilator+rand+reset+2",
      "+test=reset_cycles +seed=4",
      "+test=lanes +seed=5",
      "+test=random +seed=6",
      "+test=thresholds +seed=7",
      "+test=counters +seed=8",
      "+test=clear +seed=9",
      "+test=revision +seed=10",
      "+test=alarm +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": [
    "model/ssm_top_model.sv",
    "model/ssm_slice_model.sv"
  ],
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "ssm_slice_s64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
