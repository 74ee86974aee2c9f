{
  "top": "dmp",
  "files": [
    "rtl/dmp.v",
    "rtl/dmp_axi.v",
    "rtl/dmp_clock_gate.v",
    "rtl/dmp_crossbar.v",
    "rtl/dmp_demapper.v",
    "rtl/dmp_derotator.v",
    "rtl/dmp_frame_counter.v",
    "rtl/dmp_lane.v",
    "rtl/dmp_llr_buffer.v",
    "rtl/dmp_loop.v",
    "rtl/dmp_phasor_table.v",
    "rtl/dmp_profile.v",
    "rtl/dmp_profile_pending.v",
    "rtl/dmp_ram_llr.v",
    "rtl/dmp_ram_profile.v",
    "rtl/dmp_ram_stats.v",
    "rtl/dmp_regs.v",
    "rtl/dmp_reset_pipe.v",
    "rtl/dmp_stats.v",
    "rtl/dmp_subcarrier.v",
    "rtl/dmp_symbol_path.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dmp_tb",
    "files": [
      "tb/dmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=phase",
      "+test=loop",
      "+test=switch",
      "+test=switch_window",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=both_resets +seed=3",
      "+test=stats",
      "+test=overflow",
      "+test=regs",
      "+test=frames"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dmp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/dmp_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
