{
  "top": "lzms_engine",
  "files": [
    "rtl/common/lzms_clock_gate.sv",
    "rtl/common/lzms_hash_ram.sv",
    "rtl/common/lzms_window_ram.sv",
    "rtl/engine/lzms_block_queue.sv",
    "rtl/engine/lzms_byte_rotator.sv",
    "rtl/engine/lzms_engine.sv",
    "rtl/engine/lzms_extender.sv",
    "rtl/engine/lzms_hash_unit.sv",
    "rtl/engine/lzms_input_queue.sv",
    "rtl/engine/lzms_issue.sv",
    "rtl/engine/lzms_line_store.sv",
    "rtl/engine/lzms_line_writer.sv",
    "rtl/engine/lzms_match_length.sv",
    "rtl/engine/lzms_replay_buffer.sv",
    "rtl/engine/lzms_scorer.sv",
    "rtl/engine/lzms_selector.sv",
    "rtl/engine/lzms_sequence_queue.sv",
    "rtl/engine/lzms_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "srst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lzms_tb",
    "files": [
      "rtl/common/lzms_buffer_ram.sv",
      "rtl/common/lzms_sync.sv",
      "rtl/top/lzms_apb_slave.sv",
      "rtl/top/lzms_collector.sv",
      "rtl/top/lzms_gated_register.sv",
      "rtl/top/lzms_registers.sv",
      "rtl/top/lzms_staging.sv",
      "rtl/top/lzms_top.sv",
      "tb/lzms_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=compress +seed=1",
      "+test=longruns +seed=2",
      "+test=blocks +seed=3",
      "+test=offsets +seed=4",
      "+test=bigframe +seed=5",
      "+test=control +seed=6",
      "+test=core_reset +seed=7",
      "+test=apb_reset +seed=8",
      "+test=bursts",
      "+test=stalls +seed=9",
      "+test=blocks +seed=12 +rotate=2"
    ],
    "instance": "dut.u_engine0"
  },
  "spec": "doc/spec.rst",
  "model": "model/lzms_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lzms_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_incompressible_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
