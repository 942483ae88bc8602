{
  "top": "npu_cluster",
  "files": [
    "rtl/common/activation_sram.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/psum_regfile.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/common/synchronizer.sv",
    "rtl/common/weight_sram.sv",
    "rtl/tile/booth_multiplier.sv",
    "rtl/tile/carry_save_tree.sv",
    "rtl/tile/mac_column.sv",
    "rtl/tile/mac_quadrant.sv",
    "rtl/tile/mac_slice.sv",
    "rtl/tile/mac_tile.sv",
    "rtl/vector/pwl_tables_pkg.sv",
    "rtl/vector/vector_pkg.sv",
    "rtl/vector/vector_engine.sv",
    "rtl/vector/vector_lane.sv",
    "rtl/vector/vector_reader.sv",
    "rtl/vector/vector_round.sv",
    "rtl/vector/vector_saturate.sv",
    "rtl/vector/vector_scalar.sv",
    "rtl/vector/vector_store.sv",
    "rtl/vector/vector_unpack.sv",
    "rtl/top/activation_feeder.sv",
    "rtl/top/apb_registers.sv",
    "rtl/top/conv_sequencer.sv",
    "rtl/top/input_skid_buffer.sv",
    "rtl/top/layer_control.sv",
    "rtl/top/load_engine.sv",
    "rtl/top/npu_cluster.sv",
    "rtl/top/output_skid_buffer.sv",
    "rtl/top/psum_rmw.sv",
    "rtl/top/psum_schedule.sv",
    "rtl/top/weight_feeder.sv"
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
      "model/mac_tile_model_pkg.sv",
      "model/npu_cluster_model_pkg.sv",
      "tb/top/npu_cluster_tb_pkg.sv",
      "tb/top/npu_cluster_tb.sv"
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
  "model": "model/npu_cluster_model_pkg.sv",
  "macros": [
    {
      "name": "mac_tile"
    },
    {
      "name": "fakeram_256x128",
      "model": [
        "rtl/macro_models/fakeram_256x128.sv"
      ]
    },
    {
      "name": "fakeram_256x64",
      "model": [
        "rtl/macro_models/fakeram_256x64.sv"
      ]
    },
    {
      "name": "fakeregfile_128x64",
      "model": [
        "rtl/macro_models/fakeregfile_128x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/npu_cluster/npu_cluster.mk",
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
