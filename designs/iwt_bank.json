{
  "top": "iwt_bank",
  "files": [
    "rtl/iwt_pkg.sv",
    "rtl/iwt_clock_gate.sv", "rtl/iwt_check_enable.sv",
    "rtl/iwt_sram_bias.sv",
    "rtl/iwt_sram_line.sv",
    "rtl/iwt_sram_be.sv",
    "rtl/iwt_sram_tag.sv",
    "rtl/iwt_bank_lookup.sv",
    "rtl/iwt_bank_tracker.sv",
    "rtl/iwt_bank_flip.sv",
    "rtl/iwt_bank_buffer.sv",
    "rtl/iwt_bank_snoop.sv",
    "rtl/iwt_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "iwt_tb",
    "files": [
      "rtl/iwt_regfile_link.sv",
      "rtl/iwt_reset_tree.sv",
      "rtl/iwt_clock_divider.sv",
      "rtl/iwt_ingress.sv",
      "rtl/iwt_order.sv",
      "rtl/iwt_commit.sv",
      "rtl/iwt_snoop_arb.sv",
      "rtl/iwt_flip_seq.sv",
      "rtl/iwt_counters.sv",
      "rtl/iwt_config.sv",
      "rtl/iwt_top.sv",
      "tb/iwt_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=host",
      "+test=random",
      "+test=sameline",
      "+test=flip",
      "+test=backpressure",
      "+test=resets",
      "+test=errors",
      "+test=onebank",
      "+test=lists",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/iwt_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_device_writes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
