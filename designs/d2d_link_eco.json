{
  "top": "d2d_link",
  "files": [
    "build/eco/src/rtl/d2d_pkg.sv",
    "build/eco/src/rtl/d2d_secded_pkg.sv",
    "build/eco/src/rtl/d2d_clock_gate.sv",
    "build/eco/src/rtl/d2d_sram_replay.sv",
    "build/eco/src/rtl/d2d_sram_wqueue.sv",
    "build/eco/src/rtl/d2d_sram_req.sv",
    "build/eco/src/rtl/d2d_rx_lane.sv",
    "build/eco/src/rtl/d2d_rx_deskew.sv",
    "build/eco/src/rtl/d2d_rx_crc.sv",
    "build/eco/src/rtl/d2d_rx_link.sv",
    "build/eco/src/rtl/d2d_req_queues.sv",
    "build/eco/src/rtl/d2d_axi_in_slice.sv",
    "build/eco/src/rtl/d2d_axi_out_slice.sv",
    "build/eco/src/rtl/d2d_axi_manager.sv",
    "build/eco/src/rtl/d2d_tx_pack.sv",
    "build/eco/src/rtl/d2d_tx_replay.sv",
    "build/eco/src/rtl/d2d_tx_header.sv",
    "build/eco/src/rtl/d2d_tx_crc.sv",
    "build/eco/src/rtl/d2d_tx_lane.sv",
    "build/eco/src/rtl/d2d_link_ctrl.sv",
    "build/eco/src/rtl/d2d_link.sv"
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
      "build/eco/src/tb/d2d_flit_pkg.sv",
      "build/eco/src/tb/d2d_fabric_model.sv",
      "build/eco/src/tb/d2d_chiplet_model.sv",
      "build/eco/src/tb/d2d_link_tb.sv"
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
      "+test=ts1_data,grant_cut",
      "+test=secded_single +wq_flip=16:walk,180:144,184:154.191,194:40,197:3.150,209:77",
      "+test=secded_double +wq_flip=1:0.127,3:128.143,5:144.60,7:145.153,9:10.150,11:135.147,13:144.145,16:20.21,17:40.41,18:129.130,19:63.64,20:100,32:144.152,40:127.128,48:0.153,65:144,81:3.4,97:30.31,113:7,115:50.51,117:140,123:9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/d2d_ref.py",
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
