{
  "top": "ovada_tdfe",
  "files": [
    "build/eco/src/rtl/tdfe_pkg.sv",
    "build/eco/src/rtl/adder_tree.sv",
    "build/eco/src/rtl/afe_if.sv",
    "build/eco/src/rtl/async_fifo.sv",
    "build/eco/src/rtl/averager.sv",
    "build/eco/src/rtl/clk_rst.sv",
    "build/eco/src/rtl/clock_buf.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/coef_bank.sv",
    "build/eco/src/rtl/decim.sv",
    "build/eco/src/rtl/dsp_if.sv",
    "build/eco/src/rtl/interp.sv",
    "build/eco/src/rtl/lms_engine.sv",
    "build/eco/src/rtl/mbist_ctrl.sv",
    "build/eco/src/rtl/mult_reg.sv",
    "build/eco/src/rtl/ovada_tdfe.sv",
    "build/eco/src/rtl/reg_file.sv",
    "build/eco/src/rtl/reset_mux.sv",
    "build/eco/src/rtl/rx_align.sv",
    "build/eco/src/rtl/rx_eq.sv",
    "build/eco/src/rtl/sample_fetch.sv",
    "build/eco/src/rtl/scan_out_mux.sv",
    "build/eco/src/rtl/spi_regs.sv",
    "build/eco/src/rtl/spi_slave.sv",
    "build/eco/src/rtl/sram_512x64.sv",
    "build/eco/src/rtl/sram_64x64.sv",
    "build/eco/src/rtl/store_port.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/tap_store_ctrl.sv",
    "build/eco/src/rtl/tdfe_core.sv",
    "build/eco/src/rtl/tie_low.sv",
    "build/eco/src/rtl/train.sv",
    "build/eco/src/rtl/tx_ext.sv",
    "build/eco/src/rtl/tx_ring_reader.sv",
    "build/eco/src/rtl/tx_ring_writer.sv",
    "build/eco/src/rtl/tx_window_rom.sv"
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
      "build/eco/src/tb/tdfe_tb_pkg.sv",
      "build/eco/src/tb/ovada_tdfe_tb.sv"
    ],
    "inc": [
      "build/eco/src",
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
      "+test=reset_line",
      "+test=reset_port",
      "+test=reset_spi",
      "+test=dsp_greedy",
      "+test=overlap_fullscale",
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
