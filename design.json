{
  "top": "ttag_top",
  "files": [
    "rtl/ttag_pkg.sv",
    "rtl/tile/mass_tables_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sram_256x128.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/tile/carry_save.sv",
    "rtl/tile/pair_mass.sv",
    "rtl/tile/ratio_divider.sv",
    "rtl/tile/feature.sv",
    "rtl/tile/bdt_ensemble.sv",
    "rtl/tile/trip_key.sv",
    "rtl/tile/best4.sv",
    "rtl/tile/tile_ring.sv",
    "rtl/tile/ttag_tile.sv",
    "rtl/top/reset_ctrl.sv",
    "rtl/top/ring_top.sv",
    "rtl/top/jet_align.sv",
    "rtl/top/jet_buffer.sv",
    "rtl/top/trip_seq.sv",
    "rtl/top/jet_xbar.sv",
    "rtl/top/merge_column.sv",
    "rtl/top/merge_best8.sv",
    "rtl/top/cand_merge.sv",
    "rtl/top/pair_select.sv",
    "rtl/top/trig_out.sv",
    "rtl/top/hold_fifo.sv",
    "rtl/top/l1a_queue.sv",
    "rtl/top/written_flags.sv",
    "rtl/top/readout.sv",
    "rtl/top/ttag_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.891,
      "target_ns": 0.891
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ttag_tb",
    "files": [
      "tb/ttag_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=sparse",
      "+test=ties",
      "+test=readout",
      "+test=orbit",
      "+test=collide",
      "+test=rst_core",
      "+test=rst_ring",
      "+test=ring_busy",
      "+test=wrap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ttag_model.py",
  "macros": [
    "fakeram_256x128",
    "ttag_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/common/config.mk",
    "sdc": [
      "constraints/ttag_top.func.sdc"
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
