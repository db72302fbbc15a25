{
  "top": "ovada_tdfe",
  "files": [
    "rtl/tdfe_pkg.sv",
    "rtl/adder_tree.sv",
    "rtl/afe_if.sv",
    "rtl/async_fifo.sv",
    "rtl/averager.sv",
    "rtl/clk_rst.sv",
    "rtl/clock_buf.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/coef_bank.sv",
    "rtl/decim.sv",
    "rtl/dsp_if.sv",
    "rtl/interp.sv",
    "rtl/lms_engine.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/mult_reg.sv",
    "rtl/ovada_tdfe.sv",
    "rtl/reg_file.sv",
    "rtl/reset_mux.sv",
    "rtl/rx_align.sv",
    "rtl/rx_eq.sv",
    "rtl/sample_fetch.sv",
    "rtl/scan_out_mux.sv",
    "rtl/spi_regs.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/store_port.sv",
    "rtl/sync_2ff.sv",
    "rtl/tap_store_ctrl.sv",
    "rtl/tdfe_core.sv",
    "rtl/tie_low.sv",
    "rtl/train.sv",
    "rtl/tx_ext.sv",
    "rtl/tx_ring_reader.sv",
    "rtl/tx_ring_writer.sv",
    "rtl/tx_window_rom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "afe_rx_clk",
      "period_ns": 22.64,
      "target_ns": 22.64
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ovada_tdfe_tb",
    "files": [
      "build/bench/tb/tdfe_tb_pkg.sv",
      "build/bench/tb/ovada_tdfe_tb.sv"
    ],
    "inc": [
      "build/bench",
      "."
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=regs",
      "+test=tx_path",
      "+test=rx_path",
      "+test=train",
      "+test=mbist +then=mbist_diag",
      "+test=reset_line +then=tap_hold",
      "+test=reset_port",
      "+test=reset_spi +then=done_edges",
      "+test=dsp_greedy",
      "+test=overlap_fullscale +then=lms_steps",
      "+test=workload",
      "+test=dft"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tdfe_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
