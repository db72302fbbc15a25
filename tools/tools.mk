# ============================================================================
# tools.mk  Tool commands behind the flow's make targets
# ============================================================================

THREADS ?= 12
CPUS    ?= 0-$(shell expr $(THREADS) - 1)
PIN     := taskset -c $(CPUS)

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
# SYNTHESIZE file_list out_dir, LAYOUT script (STAGE_DIR and inputs in the
# environment), PROVE job_file, PICTURE script.
SYNTHESIZE  = $(PIN) gatesyn tools/synth.tcl
LAYOUT      = $(PIN) laypnr -threads $(THREADS) -exit
REFERENCE   = $(PIN) gatesyn ref --top ovada_tdfe --threads $(THREADS)
PROVE       = $(PIN) eqcheck --config
PICTURE     = QT_QPA_PLATFORM=offscreen $(PIN) openroad -no_splash -exit

# ----------------------------------------------------------------------------
# Equivalence of the stitched netlist with the RTL
# ----------------------------------------------------------------------------
# The checker refuses inputs in its own folder and paths through links, so
# it runs in the real equivalence folder with its inputs one level below.
# scan_en and test_mode are held low. The scan flops then take D, and the
# eight scan output muxes pass the functional data, so the chain ends that
# replaced their tie cells and the lockup latches are not observed. The
# scan ports share functional pads and stay in both designs.
#
# The checker boxes the pad cells, which leaves the core side of the
# scan_en and test_mode pads free in both designs. Both designs therefore
# read the pads as the buffers that their Liberty functions describe. The
# synthesis stages name the pads without these models, so they are no
# longer given as hints.

CELL_LIBS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
KIT_LIBS    = $(CELL_LIBS) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
comma       := ,
empty       :=
space       := $(empty) $(empty)

.PHONY: equiv
equiv: $(STITCH_DIR)/ovada_tdfe.odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp $(STITCH_DIR)/ovada_tdfe.v $(EQUIV_DIR)/in/net.v
	$(REFERENCE) $(addprefix --lib ,$(KIT_LIBS)) -o $(EQUIV_DIR)/in/ref.v $(RTL_SOURCES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	printf '%s\n' \
	  "module sg13g2_IOPadIn (input pad, output p2c);" "  assign p2c = pad;" "endmodule" \
	  "module sg13g2_IOPadOut16mA (input c2p, output pad);" "  assign pad = c2p;" "endmodule" \
	  "module sg13g2_IOPadVdd ();" "endmodule" "module sg13g2_IOPadVss ();" "endmodule" \
	  "module sg13g2_IOPadIOVdd ();" "endmodule" "module sg13g2_IOPadIOVss ();" "endmodule" \
	  > $(EQUIV_DIR)/in/pads.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes', 'in/pads.v']" \
	  "  - ['in/net.v', 'in/ref.v.boxes', 'in/pads.v']" \
	  "verilog_design1_top: 'ovada_tdfe'" \
	  "verilog_design2_top: 'ovada_tdfe'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(CELL_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_core', 'afe_rx_clk', 'spi_sck']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "budget_wall_s: 900" \
	  "threads: $(THREADS)" \
	  "report_json: report.json" \
	  > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(PROVE) job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status
