# ============================================================================
# Makefile  Synthesis and layout of ovada_tdfe
# ============================================================================

BUILD    ?= build
RTL_LIST ?= rtl/files.f
PYTHON   ?= python3

SYNTH_DIR     := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR     := $(BUILD)/place
EQUIV_DIR     := $(BUILD)/equiv

RTL_SOURCES   := $(shell sed -e 's/[\#].*//' -e '/^ *\/\//d' $(RTL_LIST) 2>/dev/null)
CONSTRAINTS   := $(wildcard constraints/*.sdc)
LAYOUT_COMMON := flow/settings.tcl flow/views.tcl

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the sha256 of its inputs changes, not when a date does.
# Each stamp is rewritten only if its sums differ from the last run.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

include tools/backend.mk
include tools/tools.mk

# A stage that fails leaves no database behind, so that it runs again.
.DELETE_ON_ERROR:

.PHONY: all synth floorplan place clock-map ir-maps check-floorplan test-check-floorplan region-density congestion-map test-congestion-map memory-wells test-memory-wells picture picture-route doc-picture feed-picture \
        ci ci-function ci-flow ci-early signoff signoff-run views test-ir-hotspots clean FORCE
all: place

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_LIST) $(RTL_SOURCES) $(CONSTRAINTS) tools/synth.tcl)

$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_DIR)/ovada_tdfe.v FORCE
	$(call stamp,$< $(CONSTRAINTS) $(LAYOUT_COMMON) flow/floorplan.tcl flow/pads.tcl flow/macros.tcl flow/scan_swap.tcl flow/pdn.tcl)

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/ovada_tdfe.odb FORCE
	$(call stamp,$< $(CONSTRAINTS) $(LAYOUT_COMMON) flow/place.tcl flow/integration.tcl)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(SYNTH_DIR)/ovada_tdfe.v

$(SYNTH_DIR)/ovada_tdfe.v: $(SYNTH_DIR)/inputs.sha256
	$(SYNTHESIZE) $(RTL_LIST) $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "registers, area" $(SYNTH_DIR)/synth.log || true

# ----------------------------------------------------------------------------
# Floorplan, pads, macros, scan flops and grid
# ----------------------------------------------------------------------------
floorplan: $(FLOORPLAN_DIR)/ovada_tdfe.odb

$(FLOORPLAN_DIR)/ovada_tdfe.odb: $(FLOORPLAN_DIR)/inputs.sha256
	STAGE_DIR=$(FLOORPLAN_DIR) NETLIST=$(SYNTH_DIR)/ovada_tdfe.v \
	  $(LAYOUT) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
place: $(PLACE_DIR)/ovada_tdfe.odb

$(PLACE_DIR)/ovada_tdfe.odb: $(PLACE_DIR)/inputs.sha256
	STAGE_DIR=$(PLACE_DIR) DATABASE=$(FLOORPLAN_DIR)/ovada_tdfe.odb \
	  $(LAYOUT) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@grep -h "^place:" $(PLACE_DIR)/place.log || true

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
picture: $(PLACE_DIR)/ovada_tdfe.png
picture-route: $(DRV_DIR)/ovada_tdfe.png

# The README's picture of the routed layout, committed with this rule.
doc-picture: $(DRV_DIR)/ovada_tdfe.odb scripts/layout_picture.tcl
	DEF=$(DRV_DIR)/ovada_tdfe.def IMAGE=doc/layout.png RESOLUTION=4.5 $(PICTURE) scripts/layout_picture.tcl > $(DRV_DIR)/doc_picture.log 2>&1 || { tail -20 $(DRV_DIR)/doc_picture.log; exit 1; }

# One supply pad's feed to the core ring (u_pad_vdd_s0), for the records
feed-picture: $(DRV_DIR)/ovada_tdfe.odb scripts/layout_picture.tcl
	DEF=$(DRV_DIR)/ovada_tdfe.def IMAGE=runs/pad_feed.png AREA="1690 250 1830 420" RESOLUTION=0.25 $(PICTURE) \
	  scripts/layout_picture.tcl > $(DRV_DIR)/feed_picture.log 2>&1 || { tail -20 $(DRV_DIR)/feed_picture.log; exit 1; }

$(PLACE_DIR)/ovada_tdfe.png $(DRV_DIR)/ovada_tdfe.png: %.png: %.odb scripts/layout_picture.tcl
	DEF=$*.def IMAGE=$@ $(PICTURE) scripts/layout_picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Floorplan, scan and region checks
# ----------------------------------------------------------------------------
# Both checks read the stitched DEF, the first with every chain in place.
FLOORPLAN_DEF ?= $(STITCH_DIR)/ovada_tdfe.def
SCAN_CHAINS   := 8

check-floorplan: $(STITCH_DIR)/ovada_tdfe.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --settings flow/settings.tcl --chains $(SCAN_CHAINS)

test-check-floorplan: $(STITCH_DIR)/ovada_tdfe.odb
	tests/check_floorplan_bad.sh $(STITCH_DIR)/ovada_tdfe.def $(SCAN_CHAINS)

region-density: $(STITCH_DIR)/ovada_tdfe.odb
	$(PYTHON) scripts/region_density.py --def $(FLOORPLAN_DEF) --settings flow/settings.tcl

# Map of the planned clock stages and the level histogram, committed from
# the routed layout with this rule
clock-map: $(DRV_DIR)/ovada_tdfe.odb scripts/clock_map.py
	$(PYTHON) scripts/clock_map.py --def $(DRV_DIR)/ovada_tdfe.def --lef-dir $(FLOW_HOME)/platforms/ihp-sg13g2/lef \
	  --png runs/clock_distribution.png

# Static IR maps of both rails from a sign-off run's voltage files, at one
# scale for comparison between runs
IR_RUN   ?= $(SIGNOFF_DIR)/full
IR_NAME  ?= release_2_0
IR_SCALE ?= 4.0

ir-maps:
	$(PYTHON) scripts/ir_map.py $(IR_RUN)/ir/VDD.voltage.csv --scale-mv $(IR_SCALE) --png runs/ir_vdd_$(IR_NAME).png
	$(PYTHON) scripts/ir_map.py $(IR_RUN)/ir/VSS.voltage.csv --ground --scale-mv $(IR_SCALE) --png runs/ir_vss_$(IR_NAME).png

# The kit's well rules on clips around every memory of the chip GDS
memory-wells: $(GDS_DIR)/ovada_tdfe.gds
	$(KLAYOUT_PYTHON) scripts/check_memory_wells.py --gds $(GDS_DIR)/ovada_tdfe.gds --work $(CHECK_DIR)/memory_wells \
	  --threads 3

test-memory-wells:
	PYTHON_EXE=$(KLAYOUT_PYTHON) tests/check_memory_wells_bad.sh

# Shapes of any layer, fill included, in the southwest corner of the chip
# GDS, and the same check on small layouts that must fail
.PHONY: check-corner-gds test-check-corner-gds
check-corner-gds: $(GDS_DIR)/ovada_tdfe.gds
	$(KLAYOUT_PYTHON) scripts/check_corner_gds.py --gds $(GDS_DIR)/ovada_tdfe.gds --def $(FINAL_DIR)/ovada_tdfe.def \
	  --settings flow/settings.tcl

test-check-corner-gds:
	PYTHON_EXE=$(KLAYOUT_PYTHON) tests/check_corner_gds_bad.sh $(CHECK_DIR)/corner_gds

# The kit's extra rules, which a release leaves out, on the chip GDS's layers
# from Metal4 up, with markers in the kit's cells listed apart; the same
# check on small layouts that must fail, and the own TopMetal2 spacing deck
# that sign-off runs (rules/wide_metal_spacing.drc) on such layouts too
.PHONY: top-metal-drc test-top-metal-drc test-wide-metal-spacing
KIT_GDS := $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/gds/*.gds)
top-metal-drc: $(GDS_DIR)/ovada_tdfe.gds
	$(KLAYOUT_PYTHON) scripts/top_metal_drc.py --gds $(GDS_DIR)/ovada_tdfe.gds --top ovada_tdfe \
	  --work $(CHECK_DIR)/top_metal_drc --threads 4 $(foreach gds,$(KIT_GDS),--kit-gds $(gds))

test-top-metal-drc:
	PYTHON_EXE=$(KLAYOUT_PYTHON) tests/top_metal_drc_bad.sh $(CHECK_DIR)/top_metal_drc_test

test-wide-metal-spacing:
	PYTHON_EXE=$(KLAYOUT_PYTHON) tests/wide_metal_spacing_bad.sh $(CHECK_DIR)/wide_metal_spacing_test

# Gcells over their adjusted capacity after the global route, by region
congestion-map: $(ROUTE_DIR)/ovada_tdfe.odb
	$(PYTHON) scripts/congestion_map.py --def $(ROUTE_DIR)/ovada_tdfe.def --report $(ROUTE_DIR)/congestion.rpt \
	  --settings flow/settings.tcl --png $(ROUTE_DIR)/congestion.png

test-congestion-map: $(ROUTE_DIR)/ovada_tdfe.odb
	tests/congestion_map_bad.sh $(ROUTE_DIR)/ovada_tdfe.def $(ROUTE_DIR)/congestion.rpt

# Registers with an asynchronous clear in the enable, write enable and
# address cones of the memories, on the final and the stitched netlists.
# The MBIST controller's registers change under rst_n only while MBIST
# runs, when the functional requests are held at 0 and the march overwrites
# every memory.
MBIST_REASON := changes under rst_n only while MBIST runs, when the functional requests are held at 0 and the march \
                overwrites every memory (Ovada-TDFE interface specification, section 7.6)
MEMORY_RESET_FLAGS := --memories 11 \
  $(foreach register,hold_reg en_reg men_reg wen_reg ren_reg bus_addr_reg[, \
    --allow 'u_core.u_mbist.$(register)*' --reason "$(MBIST_REASON)")

.PHONY: memory-reset-check memory-reset-check-stitched test-memory-reset-check

memory-reset-check: $(FINAL_DIR)/ovada_tdfe_slow.lib
	$(PYTHON) scripts/memory_reset_check.py --netlist $(FINAL_DIR)/ovada_tdfe.v $(MEMORY_RESET_FLAGS) \
	  --report $(CHECK_DIR)/memory_reset/final.rpt

memory-reset-check-stitched: $(STITCH_DIR)/ovada_tdfe.odb
	$(PYTHON) scripts/memory_reset_check.py --netlist $(STITCH_DIR)/ovada_tdfe.v $(MEMORY_RESET_FLAGS) \
	  --report $(CHECK_DIR)/memory_reset/stitched.rpt

test-memory-reset-check:
	PYTHON=$(PYTHON) tests/memory_reset_check_bad.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The flow runs through global placement and scan stitching. The stitched
# stage's log must show every endpoint constrained, every constraint matched,
# legal macros and connected supplies, and the stitched netlist must equal
# the RTL.
ci-flow: scan-stitch check-floorplan
	$(PYTHON) scripts/check_place_log.py $(STITCH_DIR)/stitch.log
	$(MAKE) --no-print-directory equiv

SIGNOFF_CONFIG := signoff/ovada_tdfe.toml
SIGNOFF_DIR    := $(BUILD)/signoff
EARLY_DEF      := $(STITCH_DIR)/ovada_tdfe.def

ci-function: bench-src
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/function

ci-early: scan-stitch
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(EARLY_DEF) --out $(SIGNOFF_DIR)/early

ci: ci-function ci-flow ci-early memory-reset-check-stitched test-memory-reset-check test-check-corner-gds \
    test-top-metal-drc test-wide-metal-spacing \
    test-check-floorplan test-ir-hotspots test-sram-models test-sram-models-bad test-enable-activity gate-xcheck test-gate-xcheck

# ----------------------------------------------------------------------------
# Patched testbench
# ----------------------------------------------------------------------------
# tb/ holds the locked testbench of release 2.0. The patches bring it to the
# current release under build/bench, where the design file reads it.
BENCH_DIR     := $(BUILD)/bench
BENCH_PATCHES := eco/release_2_1_tb.patch eco/release_3_0_tb.patch

.PHONY: bench-src
bench-src: $(BENCH_DIR)/tb/ovada_tdfe_tb.sv

$(BENCH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(sort $(wildcard tb/*)) $(BENCH_PATCHES))

$(BENCH_DIR)/tb/ovada_tdfe_tb.sv: $(BENCH_DIR)/inputs.sha256
	rm -rf $(BENCH_DIR)/tb && cp -r tb $(BENCH_DIR)/
	for patch in $(BENCH_PATCHES); do patch -s -p1 -d $(BENCH_DIR) < $$patch || exit 1; done
	touch $@

test-ir-hotspots:
	$(PYTHON) tests/ir_hotspots_test.py

# The bench's SRAM models against the kit's behavioural models, and the same
# comparison on altered copies of the bench's models, which must fail
SRAM_KIT_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                     RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

.PHONY: test-sram-models test-sram-models-bad

test-sram-models:
	$(PYTHON) tests/sram_model_compare.py --simulator "$(SIMULATE)" --work $(CHECK_DIR)/sram_models \
	  --kit-models $(SRAM_KIT_MODELS)

test-sram-models-bad:
	PYTHON=$(PYTHON) tests/sram_model_compare_bad.sh $(CHECK_DIR)/sram_models/bad --simulator "$(SIMULATE)" \
	  --kit-models $(SRAM_KIT_MODELS)

# ----------------------------------------------------------------------------
# Clock gating analysis and checks
# ----------------------------------------------------------------------------
# Load enable duty of every register group in the workload's power window,
# with the testbench's own memory models, which the workload's memory counts
# need
.PHONY: enable-activity test-enable-activity gate-xcheck test-gate-xcheck

enable-activity:
	$(PYTHON) scripts/enable_activity.py --simulator "$(SIMULATE)" \
	  --models $(filter %sg13g2_udp.v %sg13g2_stdcell.v %sg13g2_io.v,$(KIT_MODELS)) tb/tdfe_sram_models.sv \
	  --work $(CHECK_DIR)/enable_activity --output runs/enable_activity.txt

test-enable-activity:
	$(PYTHON) tests/activity/enable_activity_test.py

# Four-state check of every clock gate's enable from the release of rst_n
gate-xcheck:
	$(PYTHON) scripts/gate_xcheck.py --files $(KIT_MODELS) $(RTL_SOURCES) \
	  --simulator "$(SIMULATE)" --work $(CHECK_DIR)/gate_xcheck

test-gate-xcheck:
	$(PYTHON) tests/activity/gate_xcheck_test.py --simulator "$(SIMULATE)" \
	  --models $(filter %sg13g2_udp.v %sg13g2_stdcell.v,$(KIT_MODELS)) --work $(CHECK_DIR)/gate_xcheck_test

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The configuration names its files under build/, so sign-off runs only with
# the default BUILD. Every check runs, even after one has failed, and the
# target fails if any did.
SIGNOFF_CHECKS := scan-sim reset-xcheck gate-xcheck skew-cts skew test-skew-report region-density check-floorplan congestion-map test-congestion-map \
                  memory-wells test-memory-wells memory-loads memory-reset-check test-memory-reset-check check-corner-gds \
                  test-check-corner-gds top-metal-drc test-top-metal-drc test-wide-metal-spacing

signoff:
	@test "$(BUILD)" = build || { echo "signoff: $(SIGNOFF_CONFIG) reads build/, run without BUILD"; exit 1; }
	$(MAKE) --no-print-directory views bench-src
	$(MAKE) --no-print-directory -k signoff-run $(SIGNOFF_CHECKS) FLOORPLAN_DEF=$(DRV_DIR)/ovada_tdfe.def

# SIGNOFF_FLAGS may add --record or --release to the whole run.
signoff-run: bench-src
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/full

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
VIEWS_DIR := $(BUILD)/views

views: $(GDS_DIR)/ovada_tdfe.gds $(FINAL_DIR)/ovada_tdfe.lef $(FINAL_DIR)/ovada_tdfe_typ.lib
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	cp $(GDS_DIR)/ovada_tdfe.gds $(FINAL_DIR)/ovada_tdfe.lef $(FINAL_DIR)/ovada_tdfe.v $(FINAL_DIR)/ovada_tdfe_pg.v \
	  $(foreach corner,slow typ fast,$(FINAL_DIR)/ovada_tdfe_$(corner).lib $(FINAL_DIR)/ovada_tdfe_$(corner).spef) \
	  $(foreach mode,func shift mbist,$(FINAL_DIR)/ovada_tdfe_$(mode).sdc) $(VIEWS_DIR)
	cd $(VIEWS_DIR) && sha256sum * > SHA256SUMS && ls -l

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(EQUIV_DIR) $(STITCH_DIR) $(CTS_DIR) $(ROUTE_DIR) $(CLOCK_ECO_DIR) $(DRV_DIR) \
	  $(FINAL_DIR) $(GDS_DIR) $(CHECK_DIR) $(VIEWS_DIR)

FORCE:
