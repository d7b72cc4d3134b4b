{
  "top": "rls_tile",
  "files": [
    "rtl/rls_pkg.sv",
    "rtl/rls_clock_gate.sv",
    "rtl/spare/rls_spare_cluster.sv",
    "rtl/tile/rls_tile_carry_save.sv",
    "rtl/tile/rls_tile_column_offset.sv",
    "rtl/tile/rls_tile_rotator.sv",
    "rtl/tile/rls_tile_fold_stage.sv",
    "rtl/tile/rls_tile_phase_stage.sv",
    "rtl/tile/rls_tile_angle_stage.sv",
    "rtl/tile/rls_tile_gain_product.sv",
    "rtl/tile/rls_tile_entry_scale.sv",
    "rtl/tile/rls_tile_gain_correction.sv",
    "rtl/tile/rls_tile_engine.sv",
    "rtl/tile/rls_tile_storage.sv",
    "rtl/tile/rls_tile_drain.sv",
    "rtl/tile/rls_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rls_tile_tb",
    "files": [
      "tb/rls_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=kchange",
      "+test=fullscale",
      "+test=quadrant",
      "+test=flush",
      "+test=roundtrip",
      "+test=duplicate",
      "+test=chain3",
      "+test=chain7",
      "+test=reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rls_model",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rls_tile/config.mk",
    "sdc": [
      "constraints/rls_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
