{
  "top": "rls_top",
  "files": [
    "rtl/rls_pkg.sv",
    "rtl/rls_clock_gate.sv",
    "rtl/spare/rls_spare_cluster.sv",
    "rtl/spare/rls_spare_cluster_small.sv",
    "rtl/spare/rls_revision.sv",
    "rtl/rls_clock_mux.sv",
    "rtl/rls_reset_sync.sv",
    "rtl/rls_sync_bit.sv",
    "rtl/mem/fakeram_256x64.sv",
    "rtl/mem/fakeregfile_128x64.sv",
    "rtl/mem/rls_checkpoint_ram.sv",
    "rtl/mem/rls_history_ram.sv",
    "rtl/tile/rls_tile_column_offset.sv",
    "rtl/tile/rls_tile_drain.sv",
    "rtl/tile/rls_tile_rotator.sv",
    "rtl/tile/rls_tile_angle_stage.sv",
    "rtl/tile/rls_tile_carry_save.sv",
    "rtl/tile/rls_tile_gain_product.sv",
    "rtl/tile/rls_tile_entry_scale.sv",
    "rtl/tile/rls_tile_fold_stage.sv",
    "rtl/tile/rls_tile_gain_correction.sv",
    "rtl/tile/rls_tile_phase_stage.sv",
    "rtl/tile/rls_tile_engine.sv",
    "rtl/tile/rls_tile_storage.sv",
    "rtl/tile/rls_tile.sv",
    "rtl/top/rls_axi_slave.sv",
    "rtl/top/rls_checkpoint.sv",
    "rtl/top/rls_correlator.sv",
    "rtl/top/rls_correlator_bank.sv",
    "rtl/top/rls_divider.sv",
    "rtl/top/rls_weight_buffer.sv",
    "rtl/top/rls_weight_scaler.sv",
    "rtl/top/rls_weight_unit.sv",
    "rtl/top/rls_east_products.sv",
    "rtl/top/rls_east.sv",
    "rtl/top/rls_history.sv",
    "rtl/top/rls_input_stage.sv",
    "rtl/top/rls_register_file.sv",
    "rtl/top/rls_regressor.sv",
    "rtl/top/rls_return_stage.sv",
    "rtl/top/rls_search.sv",
    "rtl/top/rls_sequencer.sv",
    "rtl/top/rls_west.sv",
    "rtl/top/rls_top.sv"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rls_top_tb",
    "files": [
      "tb/rls_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=duplicates",
      "+test=lambda",
      "+test=gaps",
      "+test=moves",
      "+test=search",
      "+test=reset_axi +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_axi +seed=6 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_traffic +seed=2 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=weights +seed=5 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=axi_edges",
      "+test=small_delays"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rls_model",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "rls_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rls_top/config.mk",
    "sdc": [
      "constraints/rls_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
