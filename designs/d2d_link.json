{
  "top": "d2d_link",
  "files": [
    "rtl/d2d_pkg.sv",
    "rtl/d2d_clock_gate.sv",
    "rtl/d2d_sram_replay.sv",
    "rtl/d2d_sram_wqueue.sv",
    "rtl/d2d_sram_req.sv",
    "rtl/d2d_rx_lane.sv",
    "rtl/d2d_rx_deskew.sv",
    "rtl/d2d_rx_crc.sv",
    "rtl/d2d_rx_link.sv",
    "rtl/d2d_req_queues.sv",
    "rtl/d2d_axi_in_slice.sv",
    "rtl/d2d_axi_out_slice.sv",
    "rtl/d2d_axi_manager.sv",
    "rtl/d2d_tx_pack.sv",
    "rtl/d2d_tx_replay.sv",
    "rtl/d2d_tx_header.sv",
    "rtl/d2d_tx_crc.sv",
    "rtl/d2d_tx_lane.sv",
    "rtl/d2d_link_ctrl.sv",
    "rtl/d2d_link.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "d2d_link_tb",
    "files": [
      "tb/d2d_flit_pkg.sv",
      "tb/d2d_fabric_model.sv",
      "tb/d2d_chiplet_model.sv",
      "tb/d2d_link_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/crc_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=crc_errors",
      "+test=skew_tolerated",
      "+test=skew_too_large",
      "+test=credits",
      "+test=core_reset",
      "+test=far_reset",
      "+test=retrain",
      "+test=link_loss",
      "+test=ts1_data",
      "+test=grant_cut"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/d2d_ref.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/d2d_link/config.mk",
    "sdc": [
      "constraints/d2d_link_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_flits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
