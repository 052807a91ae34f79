{
  "top": "match_partition",
  "files": [
    "rtl/match_pkg.sv",
    "rtl/skid_buffer.sv",
    "rtl/hop_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_128x64.sv",
    "rtl/state_bank.sv",
    "rtl/bank_crossbar.sv",
    "rtl/first_byte_map.sv",
    "rtl/context_buffer.sv",
    "rtl/boundary_unit.sv",
    "rtl/walker.sv",
    "rtl/item_merge.sv",
    "rtl/table_port.sv",
    "rtl/match_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "match_engine_tb",
    "files": [
      "rtl/clock_divider.sv",
      "rtl/clock_mux.sv",
      "rtl/reset_control.sv",
      "rtl/segment_dispatcher.sv",
      "rtl/record_merge.sv",
      "rtl/table_bridge.sv",
      "rtl/control_registers.sv",
      "rtl/match_engine.sv",
      "tb/fakeram7_128x64.sv",
      "tb/stream_monitor.sv",
      "tb/match_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_partition_0",
    "plusargs": [
      "+test=workload +period_ns=0.625",
      "+test=directed +period_ns=0.625",
      "+test=backpressure +seed=1 +period_ns=0.625",
      "+test=backpressure +seed=2 +period_ns=0.625",
      "+test=core_reset +seed=1 +period_ns=0.625",
      "+test=core_reset +seed=2 +period_ns=0.625",
      "+test=control_reset +seed=1 +period_ns=0.625",
      "+test=joint_reset +seed=1 +period_ns=0.625",
      "+test=joint_reset +seed=2 +period_ns=0.625",
      "+test=reset_sweep +period_ns=0.625",
      "+test=protocol +period_ns=0.625",
      "+test=quiet +period_ns=0.625"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/match_partition/setup.tcl",
    "sdc": [
      "constraints/match_partition/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
