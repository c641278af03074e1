{
  "top": "occ",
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
    "rtl/tile/occ_tile.sv",
    "rtl/top/occ_skid.sv",
    "rtl/top/occ_spine_pipe.sv",
    "rtl/top/occ_lane_mux.sv",
    "rtl/top/occ_dispatch.sv",
    "rtl/top/occ_bin_order.sv",
    "rtl/top/occ_tri_path.sv",
    "rtl/top/occ_mask_bus.sv",
    "rtl/top/occ_merge.sv",
    "rtl/top/occ_mask_out.sv",
    "rtl/top/occ_xfer_send.sv",
    "rtl/top/occ_xfer_recv.sv",
    "rtl/top/occ_ring.sv",
    "rtl/top/occ_core_regs.sv",
    "rtl/top/occ.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.741,
      "target_ns": 0.741
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "occ_tb",
    "files": [
      "tb/occ_ref_model.sv",
      "tb/occ_tb_pkg.sv",
      "tb/occ_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=six +seed=2",
      "+test=early +seed=3",
      "+test=edges +seed=4",
      "+test=random +seed=5",
      "+test=core_reset +seed=6",
      "+test=ring_reset +seed=7",
      "+test=both_reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=crossing +seed=9",
      "+test=ring +seed=10",
      "+test=reload +seed=11",
      "+test=triangles +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/occ_ref_model.sv",
  "macros": [
    "occ_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/occ_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
