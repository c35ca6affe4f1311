{
  "top": "arlberg_icu",
  "files": [
    "rtl/icu_pkg.sv",
    "rtl/icu_clock_gate.sv",
    "rtl/icu_hiz_loader.sv",
    "rtl/icu_ram_pyramid.sv",
    "rtl/icu_hiz.sv",
    "rtl/icu_cull.sv",
    "rtl/icu_draw_table.sv",
    "rtl/icu_input.sv",
    "rtl/icu_issue.sv",
    "rtl/icu_fma_add.sv",
    "rtl/icu_fma_align.sv",
    "rtl/icu_fma_multiply.sv",
    "rtl/icu_fma_normalize.sv",
    "rtl/icu_fma_round.sv",
    "rtl/icu_fma.sv",
    "rtl/icu_program.sv",
    "rtl/icu_seed.sv",
    "rtl/icu_lane.sv",
    "rtl/icu_ram_record.sv",
    "rtl/icu_record_buffer.sv",
    "rtl/icu_sync2.sv",
    "rtl/icu_counters.sv",
    "rtl/icu_reset_sync.sv",
    "rtl/icu_settings_sync.sv",
    "rtl/icu_regs.sv",
    "rtl/icu_compactor.sv",
    "rtl/icu_credit.sv",
    "rtl/icu_eod_queue.sv",
    "rtl/icu_replay.sv",
    "rtl/icu_retire.sv",
    "rtl/icu_ram_survivor.sv",
    "rtl/icu_survivor_buffer.sv",
    "rtl/icu_survivor.sv",
    "rtl/arlberg_icu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "arlberg_icu_tb",
    "files": [
      "rtl/icu_pkg.sv",
      "tb/arlberg_icu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=half",
      "+test=idle",
      "+test=backpressure +verilator+rand+reset+2 +verilator+seed+3",
      "+test=bypass",
      "+test=corner +verilator+rand+reset+2 +verilator+seed+5",
      "+test=hiz +verilator+rand+reset+2 +verilator+seed+7",
      "+test=settings",
      "+test=ahb +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+13 +fab_phase_ns=0.37 +start=core_first",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+17 +fab_phase_ns=1.29 +start=fabric_first"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/icu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
