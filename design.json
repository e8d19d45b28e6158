{
  "top": "aveiro_tsu",
  "files": [
    "rtl/tsu_reset_sync.sv",
    "rtl/tsu_sync.sv",
    "rtl/tsu_clock_gate.sv",
    "rtl/tsu_clock_mux.sv",
    "rtl/tsu_sram_256x128.sv",
    "rtl/tsu_sram_256x64.sv",
    "rtl/tsu_regfile_32x46.sv",
    "rtl/tsu_occ.sv",
    "rtl/tsu_dram_fifo.sv",
    "rtl/tsu_regs.sv",
    "rtl/tsu_host_if.sv",
    "rtl/tsu_remap.sv",
    "rtl/tsu_directory.sv",
    "rtl/tsu_read_count.sv",
    "rtl/tsu_read_tracker.sv",
    "rtl/tsu_hazard.sv",
    "rtl/tsu_reloc.sv",
    "rtl/tsu_fill.sv",
    "rtl/tsu_flash_out.sv",
    "rtl/tsu_completion.sv",
    "rtl/aveiro_tsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "mem_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mem_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aveiro_tsu_tb",
    "files": [
      "tb/tsu_tb_pkg.sv",
      "tb/aveiro_tsu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=relocation +seed=2",
      "+test=hazard +seed=3",
      "+test=fill_race +seed=4",
      "+test=core_reset +seed=5",
      "+test=mem_reset +seed=6",
      "+test=reg_reset +seed=7",
      "+test=all_resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=completions +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=scan +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tsu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/aveiro_tsu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accepted_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}