{
  "top": "htl",
  "files": [
    "rtl/htl_pkg.sv",
    "rtl/htl_sync.sv",
    "rtl/htl_reset_sync.sv",
    "rtl/htl_ram_retry_data.sv",
    "rtl/htl_ram_retry_side.sv",
    "rtl/htl_ram_rx.sv",
    "rtl/htl_link_ctrl.sv",
    "rtl/htl_ring_node.sv",
    "rtl/htl_regs.sv",
    "rtl/htl_rx_lane.sv",
    "rtl/htl_rx_deskew.sv",
    "rtl/htl_rx_gearbox.sv",
    "rtl/htl_rx_crc.sv",
    "rtl/htl_rx_decode.sv",
    "rtl/htl_rx_buffer.sv",
    "rtl/htl_rx_stream.sv",
    "rtl/htl_tx_stream.sv",
    "rtl/htl_tx_framer.sv",
    "rtl/htl_retry.sv",
    "rtl/htl_tx_gearbox.sv",
    "rtl/htl_tx_crc.sv",
    "rtl/htl_tx_lane_ctrl.sv",
    "rtl/htl_tx_lane.sv",
    "rtl/htl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "phy_rx_clk0",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "phy_rx_clk1",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "phy_rx_clk2",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "phy_rx_clk3",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "phy_tx_clk",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "phy_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "htl_tb",
    "files": [
      "tb/htl_tb_pkg.sv",
      "tb/htl_far_end.sv",
      "tb/htl_fabric.sv",
      "tb/htl_ring_master.sv",
      "tb/htl_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload",
      "+test=widths",
      "+test=unganged",
      "+test=nonretry",
      "+test=freq",
      "+test=resets",
      "+test=credits",
      "+test=passpw",
      "+test=small",
      "+test=seqwrap",
      "+test=ring",
      "+test=skew"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/htl_tb_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/htl_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_link_busy_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
