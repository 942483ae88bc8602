{
  "top": "npu_cluster",
  "files": [
    "build/npu_cluster_eco/src/rtl/common/activation_sram.sv",
    "build/npu_cluster_eco/src/rtl/common/clock_gate.sv",
    "build/npu_cluster_eco/src/rtl/common/psum_regfile.sv",
    "build/npu_cluster_eco/src/rtl/common/reset_synchronizer.sv",
    "build/npu_cluster_eco/src/rtl/common/synchronizer.sv",
    "build/npu_cluster_eco/src/rtl/common/weight_sram.sv",
    "build/npu_cluster_eco/src/rtl/tile/booth_multiplier.sv",
    "build/npu_cluster_eco/src/rtl/tile/carry_save_tree.sv",
    "build/npu_cluster_eco/src/rtl/tile/mac_column.sv",
    "build/npu_cluster_eco/src/rtl/tile/mac_quadrant.sv",
    "build/npu_cluster_eco/src/rtl/tile/mac_slice.sv",
    "build/npu_cluster_eco/src/rtl/tile/mac_tile.sv",
    "build/npu_cluster_eco/src/rtl/vector/pwl_tables_pkg.sv",
    "build/npu_cluster_eco/src/rtl/vector/vector_pkg.sv",
    "build/npu_cluster_eco/src/rtl/vector/vector_engine.sv",
    "build/npu_cluster_eco/src/rtl/vector/vector_lane.sv",
    "build/npu_cluster_eco/src/rtl/vector/vector_reader.sv",
    "build/npu_cluster_eco/src/rtl/vector/vector_round.sv",
    "build/npu_cluster_eco/src/rtl/vector/vector_saturate.sv",
    "build/npu_cluster_eco/src/rtl/vector/vector_scalar.sv",
    "build/npu_cluster_eco/src/rtl/vector/vector_store.sv",
    "build/npu_cluster_eco/src/rtl/vector/vector_unpack.sv",
    "build/npu_cluster_eco/src/rtl/top/activation_feeder.sv",
    "build/npu_cluster_eco/src/rtl/top/apb_registers.sv",
    "build/npu_cluster_eco/src/rtl/top/conv_sequencer.sv",
    "build/npu_cluster_eco/src/rtl/top/input_skid_buffer.sv",
    "build/npu_cluster_eco/src/rtl/top/layer_control.sv",
    "build/npu_cluster_eco/src/rtl/top/load_engine.sv",
    "build/npu_cluster_eco/src/rtl/top/npu_cluster.sv",
    "build/npu_cluster_eco/src/rtl/top/output_skid_buffer.sv",
    "build/npu_cluster_eco/src/rtl/top/psum_rmw.sv",
    "build/npu_cluster_eco/src/rtl/top/psum_schedule.sv",
    "build/npu_cluster_eco/src/rtl/top/weight_feeder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "npu_cluster_tb",
    "files": [
      "build/npu_cluster_eco/src/model/mac_tile_model_pkg.sv",
      "build/npu_cluster_eco/src/model/npu_cluster_model_pkg.sv",
      "build/npu_cluster_eco/src/tb/top/npu_cluster_tb_pkg.sv",
      "build/npu_cluster_eco/src/tb/top/npu_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=vector +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_apb +seed=3",
      "+test=reset_both +seed=4",
      "+test=backpressure +seed=5",
      "+test=errors +seed=6",
      "+test=short_blocks +seed=7",
      "+test=formats +seed=8",
      "+test=random +seed=9",
      "+test=random +seed=10",
      "+test=errors +seed=11 +mid_pass_error"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/npu_cluster_eco/src/model/npu_cluster_model_pkg.sv",
  "macros": [
    {
      "name": "mac_tile"
    },
    {
      "name": "fakeram_256x128",
      "model": [
        "build/npu_cluster_eco/src/rtl/macro_models/fakeram_256x128.sv"
      ]
    },
    {
      "name": "fakeram_256x64",
      "model": [
        "build/npu_cluster_eco/src/rtl/macro_models/fakeram_256x64.sv"
      ]
    },
    {
      "name": "fakeregfile_128x64",
      "model": [
        "build/npu_cluster_eco/src/rtl/macro_models/fakeregfile_128x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/npu_cluster_eco/npu_cluster_eco.mk",
    "sdc": [
      "constraints/npu_cluster.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
