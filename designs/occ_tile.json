{
  "top": "occ_tile",
  "files": [
    "rtl/occ_pkg.sv",
    "rtl/common/occ_clock_gate.sv",
    "rtl/common/occ_sync.sv",
    "rtl/common/occ_reset_sync.sv",
    "rtl/tile/occ_depth_bank.sv",
    "rtl/tile/occ_splat.sv",
    "rtl/tile/occ_tri_queue.sv",
    "rtl/tile/occ_raster.sv",
    "rtl/tile/occ_ztest.sv",
    "rtl/tile/occ_pack.sv",
    "rtl/tile/occ_tile_ctrl.sv",
    "rtl/tile/occ_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.741, "target_ns": 0.741}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "occ_tile_tb",
    "files": ["tb/occ_ref_model.sv", "tb/occ_tb_pkg.sv", "tb/occ_tile_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=early +seed=4",
      "+test=edges +seed=5",
      "+test=reset +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=triangles +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/occ_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["sdc/occ_tile_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
