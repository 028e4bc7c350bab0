{
  "top": "txrs_lane",
  "files": [
    "rtl/txrs_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/lane_window.sv",
    "rtl/lane_tap_select.sv",
    "rtl/lane_coefficients.sv",
    "rtl/lane_mac.sv",
    "rtl/farrow_interp.sv",
    "rtl/lane_round.sv",
    "rtl/txrs_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_lane",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    }
  ],
  "reset": {
    "port": "rst_lane_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "txrs_tb",
    "files": [
      "build/eco2/rtl/ahb_regs.sv",
      "build/eco2/rtl/ahb_slave.sv",
      "build/eco2/rtl/clock_mux_glitchfree.sv",
      "build/eco2/rtl/clock_mux_test.sv",
      "build/eco2/rtl/fifo_bank.sv",
      "build/eco2/rtl/fifo_ctrl.sv",
      "build/eco2/rtl/fifo_ram.sv",
      "build/eco2/rtl/host_ingress.sv",
      "build/eco2/rtl/host_regs.sv",
      "build/eco2/rtl/lane_regs.sv",
      "build/eco2/rtl/loop_datapath.sv",
      "build/eco2/rtl/loop_filter.sv",
      "build/eco2/rtl/nco.sv",
      "build/eco2/rtl/phase_bcast.sv",
      "build/eco2/rtl/reg_handshake.sv",
      "build/eco2/rtl/reset_sync.sv",
      "build/eco2/rtl/rx_capture.sv",
      "build/eco2/rtl/rx_regs.sv",
      "build/eco2/rtl/sync_bit.sv",
      "build/eco2/rtl/txrs_clocks.sv",
      "build/eco2/rtl/txrs_top.sv",
      "build/g15/tb/txrs_tb_pkg.sv",
      "build/g15/tb/txrs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/__init__.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/txrs_lane/config.mk",
    "sdc": [
      "constraints/txrs_lane_g15/full.sdc"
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
