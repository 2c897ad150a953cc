{
  "top": "ssb_top",
  "files": [
    "rtl/ssb_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/bist_collar.sv",
    "rtl/sram_256x128.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/stack_fifo.sv",
    "rtl/fft32.sv",
    "rtl/transpose_buf.sv",
    "rtl/stack_engine.sv",
    "rtl/lune_mask.sv",
    "rtl/phase_weight.sv",
    "rtl/spectrum_acc.sv",
    "rtl/ssb_part.sv",
    "rtl/reset_sync.sv",
    "rtl/ingest_rx.sv",
    "rtl/ingest_fifo.sv",
    "rtl/cfg_parse.sv",
    "rtl/corner_turn.sv",
    "rtl/ingest_path.sv",
    "rtl/axi_wr.sv",
    "rtl/axi_rd.sv",
    "rtl/deal.sv",
    "rtl/reduce.sv",
    "rtl/tile_ctrl.sv",
    "rtl/status_tx.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/jtag_tap.sv",
    "rtl/ssb_top.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ingest_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "jtag_tck",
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
      "port": "ingest_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ssb_tb",
    "files": [
      "sim/fakeram_256x64.v",
      "sim/fakeram_256x128.v",
      "sim/fakeram_model.v",
      "tb/ssb_ref_pkg.sv",
      "tb/ssb_axi_memory.sv",
      "tb/ssb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 150,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=tap",
      "+test=mbist",
      "+test=mbist +sram_fault=u_part2. +sram_leak=u_mem",
      "+test=mbist +sram_fault=u_mem",
      "+test=reset_core",
      "+test=reset_ingest",
      "+test=reset_minimum",
      "+test=axi",
      "+test=status",
      "+test=config",
      "+test=virus",
      "+test=sustained"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ssb_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "ssb_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ssb_top.cfg",
    "sdc": [
      "constraints/ssb_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}