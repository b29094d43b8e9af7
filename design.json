{
  "top": "hornet_lpm",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/lpm_sync.sv",
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_ecc_encode.sv",
    "rtl/lpm_ecc_decode.sv",
    "rtl/lpm_sram_2048x39.sv",
    "rtl/lpm_sram_64x21.sv",
    "rtl/lpm_bank_port.sv",
    "rtl/lpm_lookup.sv",
    "rtl/lpm_writer_lane.sv",
    "rtl/lpm_block_allocator.sv",
    "rtl/lpm_update_sequencer.sv",
    "rtl/lpm_ring_gated_register.sv",
    "rtl/lpm_ring_event_counter.sv",
    "rtl/lpm_ring_core_registers.sv",
    "rtl/lpm_ring_node.sv",
    "rtl/hornet_lpm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.83333,
      "target_ns": 0.83333
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hornet_lpm_tb",
    "files": [
      "tb/lpm_bench_pkg.sv",
      "tb/lpm_core_agent.sv",
      "tb/lpm_ring_agent.sv",
      "tb/hornet_lpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single_flow",
      "+test=first_level",
      "+test=blocks",
      "+test=errors",
      "+test=ecc",
      "+test=epoch",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=copies",
      "+test=counters"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lpm_table.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_64x21",
    "hornet_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/stages.mk",
    "sdc": [
      "constraints/hornet_lpm.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
