{
  "top": "txrs_top",
  "files": [
    "rtl/txrs_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/lane_window.sv",
    "rtl/lane_tap_select.sv",
    "rtl/lane_coefficients.sv",
    "rtl/lane_mac.sv",
    "rtl/farrow_interp.sv",
    "rtl/lane_round.sv",
    "rtl/txrs_lane.sv",
    "rtl/ahb_regs.sv",
    "rtl/ahb_slave.sv",
    "rtl/clock_mux_glitchfree.sv",
    "rtl/clock_mux_test.sv",
    "rtl/fifo_bank.sv",
    "rtl/fifo_ctrl.sv",
    "rtl/fifo_ram.sv",
    "rtl/host_ingress.sv",
    "rtl/host_regs.sv",
    "rtl/lane_regs.sv",
    "rtl/loop_datapath.sv",
    "rtl/loop_filter.sv",
    "rtl/nco.sv",
    "rtl/phase_bcast.sv",
    "rtl/reg_handshake.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_capture.sv",
    "rtl/rx_regs.sv",
    "rtl/sync_bit.sv",
    "rtl/txrs_clocks.sv",
    "rtl/txrs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dac_a",
      "period_ns": 0.74074,
      "target_ns": 0.74074
    },
    {
      "port": "clk_dac_b",
      "period_ns": 0.92592,
      "target_ns": 0.92592
    },
    {
      "port": "clk_host",
      "period_ns": 0.71428,
      "target_ns": 0.71428
    },
    {
      "port": "clk_rx",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_ahb",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_dac_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txrs_tb",
    "files": [
      "tb/txrs_tb_pkg.sv",
      "tb/txrs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reduced",
      "+test=resets",
      "+test=buildout",
      "+test=underflow",
      "+test=ahb",
      "+test=loop",
      "+test=latency",
      "+test=rateswitch",
      "+test=loopclose",
      "+test=bosnap",
      "+test=rxfreeze"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/__init__.py",
  "macros": [
    "fakeregfile_128x64",
    "txrs_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/txrs_top/config.mk",
    "sdc": [
      "constraints/txrs_top/full.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dac_samples_per_cycle",
    "claimed": 128
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
