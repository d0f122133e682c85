{
  "top": "conv_tile",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/credit_fifo.v",
    "rtl/common/ring_node.v",
    "rtl/common/sram_256x128.v",
    "rtl/common/sram_256x32.v",
    "rtl/common/sram_256x64.v",
    "rtl/common/sync_2ff.v",
    "rtl/tile/addr_gen.v",
    "rtl/tile/bist_ctrl.v",
    "rtl/tile/brick_seq.v",
    "rtl/tile/conv_tile.v",
    "rtl/tile/crossbar.v",
    "rtl/tile/lane.v",
    "rtl/tile/mac_lane.v",
    "rtl/tile/out_stage.v",
    "rtl/tile/psum_store.v",
    "rtl/tile/result_port.v",
    "rtl/tile/ring_bridge.v",
    "rtl/tile/tile_engine.v",
    "rtl/tile/tile_load_port.v",
    "rtl/tile/tile_output.v",
    "rtl/tile/tile_regs.v",
    "rtl/tile/weight_store.v",
    "rtl/tile/zf_encode.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "conv_cluster_tb",
    "files": [
      "rtl/cluster/cluster_regs.v",
      "rtl/cluster/conv_cluster.v",
      "rtl/cluster/ld_ingress.v",
      "rtl/cluster/ld_spine_stage.v",
      "rtl/cluster/res_egress.v",
      "rtl/cluster/res_merge_stage.v",
      "rtl/cluster/reset_sync.v",
      "tb/models/fakeram7_256x32.v",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/conv_model.sv",
      "tb/conv_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=sparsity",
      "+test=kernels",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_core",
      "+test=registers",
      "+test=bist",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/conv_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/conv_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Deep Learning Hardware Acceleration",
      "Programmable Address Generation Unit for Deep Neural Network Accelerators"
    ]
  }
}