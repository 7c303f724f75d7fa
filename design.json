{
  "top": "octans",
  "files": [
    "rtl/octans.sv",
    "rtl/octans_accept.sv",
    "rtl/octans_adder_tree.sv",
    "rtl/octans_bank_ram.sv",
    "rtl/octans_bist.sv",
    "rtl/octans_clock_control.sv",
    "rtl/octans_clock_gate.sv",
    "rtl/octans_clock_inverter.sv",
    "rtl/octans_clock_mux.sv",
    "rtl/octans_control.sv",
    "rtl/octans_core.sv",
    "rtl/octans_lane.sv",
    "rtl/octans_load_capture.sv",
    "rtl/octans_load_fifo.sv",
    "rtl/octans_loader.sv",
    "rtl/octans_log_table.sv",
    "rtl/octans_membership_ram.sv",
    "rtl/octans_random.sv",
    "rtl/octans_reset_control.sv",
    "rtl/octans_reset_sync.sv",
    "rtl/octans_sequencer.sv",
    "rtl/octans_spi_slave.sv",
    "rtl/octans_status_out.sv",
    "rtl/octans_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "load_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "octans_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=collisions",
      "+test=extremes",
      "+test=two_jobs",
      "+test=halt",
      "+test=resets",
      "+test=load_port",
      "+test=spi",
      "+test=bist +membership_fault=g_membership[1]",
      "+test=soft_reset",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/octans_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/octans_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_candidates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
