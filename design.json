{
  "top": "ceibo_iqc",
  "files": [
    "rtl/iqc_sync.sv",
    "rtl/iqc_reset_sync.sv",
    "rtl/iqc_clock_mux.sv",
    "rtl/iqc_clock_gate.sv",
    "rtl/iqc_sram_2p_128x64.sv",
    "rtl/iqc_sram_2p_64x64.sv",
    "rtl/iqc_sram_1p_256x128.sv",
    "rtl/iqc_nco_rom.sv",
    "rtl/iqc_passthru.sv",
    "rtl/iqc_ingress.sv",
    "rtl/iqc_ring_node.sv",
    "rtl/iqc_regen.sv",
    "rtl/iqc_correlator.sv",
    "rtl/iqc_despread.sv",
    "rtl/iqc_solve_lane.sv",
    "rtl/iqc_solve_control.sv",
    "rtl/iqc_tap_table.sv",
    "rtl/iqc_sequencer.sv",
    "rtl/iqc_regs.sv",
    "rtl/ceibo_iqc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "lb_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "lb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ceibo_iqc_tb",
    "files": [
      "tb/iqc_tb_passthru.sv",
      "tb/iqc_tb_tap_port.sv",
      "tb/ceibo_iqc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=settings",
      "+test=single",
      "+test=tapport",
      "+test=lbreset",
      "+test=restore",
      "+test=ring",
      "+test=passthru",
      "+test=ingress",
      "+test=resets",
      "+test=saturate",
      "+test=boundary"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ceibo_iqc.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
