{
 "top": "mac_tile",
 "files": [
  "rtl/common/clock_gate.sv",
  "rtl/tile/booth_multiplier.sv",
  "rtl/tile/carry_save_tree.sv",
  "rtl/tile/mac_column.sv",
  "rtl/tile/mac_quadrant.sv",
  "rtl/tile/mac_slice.sv",
  "rtl/tile/mac_tile.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.943,
   "target_ns": 0.943
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "mac_tile_tb",
  "files": [
   "model/mac_tile_model_pkg.sv",
   "tb/tile/mac_tile_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=formats +seed=1",
   "+test=extremes +seed=2",
   "+test=swaps +seed=3",
   "+test=short_passes +seed=4",
   "+test=random +seed=5",
   "+test=reset +seed=6",
   "+test=reset_start +seed=7",
   "+test=workload +seed=8",
   "+test=reset_weights +seed=9"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/mac_tile_model_pkg.sv",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/mac_tile/mac_tile.mk",
  "sdc": [
   "constraints/mac_tile.sdc"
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
