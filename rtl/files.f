rtl/tdfe_pkg.sv
rtl/adder_tree.sv
rtl/afe_if.sv
rtl/async_fifo.sv
rtl/averager.sv
rtl/clk_rst.sv
rtl/clock_buf.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/coef_bank.sv
rtl/decim.sv
rtl/dsp_if.sv
rtl/interp.sv
rtl/lms_engine.sv
rtl/mbist_ctrl.sv
rtl/mult_reg.sv
rtl/ovada_tdfe.sv
rtl/reg_file.sv
rtl/reset_mux.sv
rtl/rx_align.sv
rtl/rx_eq.sv
rtl/sample_fetch.sv
rtl/scan_out_mux.sv
rtl/spi_regs.sv
rtl/spi_slave.sv
rtl/sram_512x64.sv
rtl/sram_64x64.sv
rtl/store_port.sv
rtl/sync_2ff.sv
rtl/tap_store_ctrl.sv
rtl/tdfe_core.sv
rtl/tie_low.sv
rtl/train.sv
rtl/tx_ext.sv
rtl/tx_ring_reader.sv
rtl/tx_ring_writer.sv
rtl/tx_window_rom.sv
