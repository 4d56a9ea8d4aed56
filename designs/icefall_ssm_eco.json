{
  "top": "icefall_ssm",
  "files": [
    "build/eco/source/rtl/common/ssm_clock_gate.sv",
    "build/eco/source/rtl/common/ssm_sram_sp_256x64.sv",
    "build/eco/source/rtl/common/ssm_sram_sp_256x32.sv",
    "build/eco/source/rtl/common/ssm_sram_tp_128x64.sv",
    "build/eco/source/rtl/slice/ssm_buffer.sv",
    "build/eco/source/rtl/slice/ssm_calendar.sv",
    "build/eco/source/rtl/slice/ssm_client_feed.sv",
    "build/eco/source/rtl/slice/ssm_return_feed.sv",
    "build/eco/source/rtl/slice/ssm_ingress.sv",
    "build/eco/source/rtl/slice/ssm_engine.sv",
    "build/eco/source/rtl/slice/ssm_slice_cfg.sv",
    "build/eco/source/rtl/slice/ssm_slice.sv",
    "build/eco/source/rtl/top/ssm_reset_sync.sv",
    "build/eco/source/rtl/top/ssm_client_port.sv",
    "build/eco/source/rtl/top/ssm_sequencer.sv",
    "build/eco/source/rtl/top/ssm_assembler.sv",
    "build/eco/source/rtl/top/ssm_cfg_decoder.sv",
    "build/eco/source/rtl/top/icefall_ssm.sv"
  ],
  "inc": [],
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
      "build/eco/source/model/ssm_slice_model.sv",
      "build/eco/source/model/ssm_top_model.sv",
      "build/eco/source/tb/ssm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 80,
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
    "build/eco/source/model/ssm_top_model.sv",
    "build/eco/source/model/ssm_slice_model.sv"
  ],
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "ssm_slice"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
