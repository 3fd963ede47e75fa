{
  "top": "lahr_orb",
  "files": [
    "rtl/orb_sync.sv",
    "rtl/orb_reset_sync.sv",
    "rtl/orb_clock_gate.sv",
    "rtl/orb_sram_2p.sv",
    "rtl/orb_conflict_table.sv",
    "rtl/orb_io_ingress.sv",
    "rtl/orb_cache_ingress.sv",
    "rtl/orb_arbiter.sv",
    "rtl/orb_apb_regs.sv",
    "rtl/orb_mbist.sv",
    "rtl/orb_tdr.sv",
    "rtl/lahr_orb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tdr_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tdr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lahr_orb_tb",
    "files": [
      "tb/orb_bench_pkg.sv",
      "tb/orb_mesh_stop.sv",
      "tb/orb_link_layer.sv",
      "tb/orb_apb_master.sv",
      "tb/orb_tap_model.sv",
      "tb/orb_reference_model.sv",
      "tb/orb_run_sequences.sv",
      "tb/lahr_orb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.833",
      "+test=ordering +period_ns=0.833",
      "+test=conflict +period_ns=0.833",
      "+test=go_order +period_ns=0.833",
      "+test=credits +period_ns=0.833",
      "+test=reset_core +period_ns=0.833",
      "+test=reset_apb +period_ns=0.833",
      "+test=reset_tdr +period_ns=0.833",
      "+test=apb +period_ns=0.833",
      "+test=bist +period_ns=0.833",
      "+test=bist_faults +stuck_macro=5 +stuck_line=17 +stuck_bit=3 +stuck_value=0 +coupling_macro=18 +coupling_line=40 +coupling_bit=9 +fault_from_ns=5000 +period_ns=0.833",
      "+test=scan_idle +period_ns=0.833"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/orb_reference_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "sdc/lahr_orb_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slots_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
