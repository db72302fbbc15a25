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

# ----------------------------------------------------------------------------
# Equivalence of the gated RTL with release 1.1
# ----------------------------------------------------------------------------
# Release 1.1's RTL is rebuilt from the RTL by a reverse patch and checked
# against the sums of its files, so that a clone without history serves.
# equiv-gating-baseline writes the patch anew after each change to the RTL.
#
# The checker takes word cells in the golden design alone, and it left the
# gates of release 1.1's own reference unpaired when reading gates as
# enables. Both RTL designs are therefore synthesized, and three proofs are
# chained: each netlist equals its own RTL (registers free, as in equiv), and
# release 1.1's netlist equals the gated netlist register by register, with
# every clock gate read as the enable of its flip-flops.
GATING_RELEASE := 5445795
GATING_RTL_DIR ?= rtl
GATING_PATCH   ?= baseline/release_1_1.patch
GATING_SUMS    ?= baseline/release_1_1.sha256
GATING_REF_DIR := $(BUILD)/release_1_1
GATING_DIR     := $(BUILD)/equiv_gating
GATING_BUDGET  ?= 900

.PHONY: equiv-gating equiv-gating-baseline test-equiv-gating

# Release 1.1's RTL in folder $(1)
define release_1_1_rtl
	rm -rf $(1) && mkdir -p $(1) && cp -r $(GATING_RTL_DIR) $(1)/rtl
	patch -s -p1 -E --fuzz=0 --no-backup-if-mismatch -d $(1) < $(GATING_PATCH) || \
	  { echo "$(GATING_PATCH) does not fit $(GATING_RTL_DIR): run make equiv-gating-baseline"; exit 1; }
	cd $(1) && sha256sum --quiet -c $(abspath $(GATING_SUMS)) || \
	  { echo "$(1) is not release 1.1's RTL: run make equiv-gating-baseline"; exit 1; }
endef

# Needs the history of the repository
equiv-gating-baseline:
	rm -rf $(GATING_REF_DIR)/baseline && mkdir -p $(GATING_REF_DIR)/baseline/a $(GATING_REF_DIR)/baseline/b
	cp -r $(GATING_RTL_DIR) $(GATING_REF_DIR)/baseline/a/rtl
	git archive $(GATING_RELEASE) rtl | tar -x -C $(GATING_REF_DIR)/baseline/b
	cd $(GATING_REF_DIR)/baseline/b && sha256sum rtl/* > $(abspath $(GATING_SUMS))
	{ printf '%s\n' "Reverse patch from the RTL of release 2.0 to that of release 1.1 ($(GATING_RELEASE))," \
	    "written by make equiv-gating-baseline." ""; \
	  cd $(GATING_REF_DIR)/baseline && diff -ruN a/rtl b/rtl | sed -E 's/^((---|\+\+\+) [^\t]*)\t.*/\1/'; } > $(GATING_PATCH)
	$(call release_1_1_rtl,$(GATING_REF_DIR)/baseline/check)
	@grep -c '^+++ ' $(GATING_PATCH) | sed 's/$$/ files patched/'

$(GATING_REF_DIR)/inputs.sha256: FORCE
	$(call stamp,$(sort $(wildcard $(GATING_RTL_DIR)/*)) $(GATING_PATCH) $(GATING_SUMS))

$(GATING_REF_DIR)/files.f: $(GATING_REF_DIR)/inputs.sha256
	$(call release_1_1_rtl,$(@D)/source)
	sed 's|^rtl/|$(@D)/source/rtl/|' $(@D)/source/rtl/files.f > $@

$(GATING_REF_DIR)/synth/ovada_tdfe.v: $(GATING_REF_DIR)/files.f $(CONSTRAINTS) tools/synth.tcl
	mkdir -p $(@D)
	$(SYNTHESIZE) $< $(@D) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

equiv-gating: $(GATING_REF_DIR)/synth/ovada_tdfe.v $(SYNTH_DIR)/ovada_tdfe.v
	rm -rf $(GATING_DIR) && mkdir -p $(GATING_DIR)/in
	cp $(GATING_REF_DIR)/synth/ovada_tdfe.v $(GATING_DIR)/in/net_1_1.v
	cp $(SYNTH_DIR)/ovada_tdfe.v $(GATING_DIR)/in/net_2_0.v
	cp -r $(GATING_REF_DIR)/synth/stages $(GATING_DIR)/in/stages_1_1
	cp -r $(SYNTH_DIR)/stages $(GATING_DIR)/in/stages_2_0
	$(REFERENCE) $(addprefix --lib ,$(KIT_LIBS)) -o $(GATING_DIR)/in/ref_1_1.v $$(cat $(GATING_REF_DIR)/files.f) \
	  > $(GATING_DIR)/ref_1_1.log 2>&1 || { tail -20 $(GATING_DIR)/ref_1_1.log; exit 1; }
	$(REFERENCE) $(addprefix --lib ,$(KIT_LIBS)) -o $(GATING_DIR)/in/ref_2_0.v $(RTL_SOURCES) \
	  > $(GATING_DIR)/ref_2_0.log 2>&1 || { tail -20 $(GATING_DIR)/ref_2_0.log; exit 1; }
	printf '%s\n' \
	  "module sg13g2_IOPadIn (input pad, output p2c);" "  assign p2c = pad;" "endmodule" \
	  "module sg13g2_IOPadOut16mA (input c2p, output pad);" "  assign pad = c2p;" "endmodule" \
	  "module sg13g2_IOPadVdd ();" "endmodule" "module sg13g2_IOPadVss ();" "endmodule" \
	  "module sg13g2_IOPadIOVdd ();" "endmodule" "module sg13g2_IOPadIOVss ();" "endmodule" \
	  > $(GATING_DIR)/in/pads.v
	printf '%s\n' \
	  "verilog_design1_top: 'ovada_tdfe'" \
	  "verilog_design2_top: 'ovada_tdfe'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(CELL_LIBS)))]" \
	  "golden_x: free" \
	  "clock: ['clk_core', 'afe_rx_clk', 'spi_sck']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "budget_wall_s: $(GATING_BUDGET)" \
	  "threads: $(THREADS)" \
	  > $(GATING_DIR)/common.yaml
	for release in 1_1 2_0; do \
	  { printf '%s\n' \
	      "input_paths:" \
	      "  - ['in/ref_$$release.v', 'in/ref_$$release.v.boxes', 'in/pads.v']" \
	      "  - ['in/net_$$release.v', 'in/ref_$$release.v.boxes', 'in/pads.v']" \
	      "mode: replace" \
	      "coarse_cells: true" \
	      "hints: ['in/stages_$$release']" \
	      "report_json: rtl_$$release.json"; \
	    cat $(GATING_DIR)/common.yaml; } > $(GATING_DIR)/rtl_$$release.yaml; \
	done
	{ printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/net_1_1.v', 'in/ref_1_1.v.boxes', 'in/pads.v']" \
	    "  - ['in/net_2_0.v', 'in/ref_2_0.v.boxes', 'in/pads.v']" \
	    "registers: paired" \
	    "clock_gates: as_enables" \
	    "report_json: gating.json"; \
	  cat $(GATING_DIR)/common.yaml; } > $(GATING_DIR)/gating.yaml
	cd "$$(realpath $(GATING_DIR))" && for job in rtl_2_0 rtl_1_1 gating; do \
	  start=$$(date +%s); $(PROVE) $$job.yaml > $$job.log 2>&1; status=$$?; \
	  echo "$$job: exit $$status after $$(( $$(date +%s) - start )) s, $$(grep -h -o 'Verdict: [^:]*' $$job.log)"; \
	  [ $$status -eq 0 ] || { tail -5 $$job.log; exit 1; }; \
	done

# A copy of the gated RTL with one gate's enable inverted must fail
test-equiv-gating:
	tests/equiv_gating_bad.sh $(BUILD)/equiv_gating_bad $(GATING_RTL_DIR) interp.sv \
	  THREADS=$(THREADS) CPUS=$(CPUS) GATING_PATCH=$(abspath $(GATING_PATCH)) GATING_BUDGET=$(GATING_BUDGET)

# ----------------------------------------------------------------------------
# Mapping of a metal-only patch
# ----------------------------------------------------------------------------
# The patch module is mapped with every cell of the library excluded but the
# spare types. scripts/eco_spares.py fills in its file names.
SPARE_MAP = $(PIN) gatesyn --top eco_patch --lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $$(sed "s/^/--dont-use /" EXCLUDED.txt) -o OUT.v PATCH.v
