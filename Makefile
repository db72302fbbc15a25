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

# Functional ECO on a routed base layout
ECO_BASE       ?= $(BUILD)
# The base's routed database: the design-rule ECO's since release 2.0
ECO_BASE_ROUTED ?= $(ECO_BASE)/drv_eco
ECO_PATCH_DIR  ?= eco
ECO_DIR        := $(BUILD)/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_PATCHES    := $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))
ECO_SYNTH_DIR  := $(ECO_DIR)/synth
ECO_ROUTE_DIR  := $(ECO_DIR)/route
ECO_FINAL_DIR  := $(ECO_DIR)/final
ECO_GDS_DIR    := $(ECO_DIR)/gds
ECO_CHECK_DIR  := $(ECO_DIR)/checks
ECO_VIEWS_DIR  := $(ECO_DIR)/views
ECO_CONFIG     ?= signoff/ovada_tdfe_eco.toml
ECO_FROZEN     ?= signoff/ovada_tdfe_eco.frozen.toml
ECO_LIBERTY    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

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

.PHONY: all synth floorplan place clock-map ir-maps check-floorplan test-check-floorplan region-density congestion-map test-congestion-map memory-wells test-memory-wells picture picture-route doc-picture \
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

# Gcells over their adjusted capacity after the global route, by region
congestion-map: $(ROUTE_DIR)/ovada_tdfe.odb
	$(PYTHON) scripts/congestion_map.py --def $(ROUTE_DIR)/ovada_tdfe.def --report $(ROUTE_DIR)/congestion.rpt \
	  --settings flow/settings.tcl --png $(ROUTE_DIR)/congestion.png

test-congestion-map: $(ROUTE_DIR)/ovada_tdfe.odb
	tests/congestion_map_bad.sh $(ROUTE_DIR)/ovada_tdfe.def $(ROUTE_DIR)/congestion.rpt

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

# Release 2.0's RTL is frozen, so its coverage and mutants run in make
# signoff, and CI runs them on the revision's patched RTL.
ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_DIR)/function

ci-eco-function: $(ECO_SRC)/files.f
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/eco_function

ci-early: scan-stitch
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(EARLY_DEF) --out $(SIGNOFF_DIR)/early

ci: ci-function ci-eco-function ci-flow ci-early equiv-gating test-check-floorplan test-ir-hotspots test-sram-models \
    test-sram-models-bad test-enable-activity gate-xcheck test-gate-xcheck eco-gate-xcheck test-compare-gds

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
                  memory-wells test-memory-wells memory-loads

# Release 2.0 and its metal-only revision, release 2.1, are signed off
# together, each with its own configuration and own checks.
signoff:
	@test "$(BUILD)" = build || { echo "signoff: $(SIGNOFF_CONFIG) reads build/, run without BUILD"; exit 1; }
	$(MAKE) --no-print-directory views eco-views
	$(MAKE) --no-print-directory -k signoff-run $(SIGNOFF_CHECKS) eco-signoff-run $(ECO_CHECKS) \
	  FLOORPLAN_DEF=$(DRV_DIR)/ovada_tdfe.def

# SIGNOFF_FLAGS may add --record or --release to the whole run.
signoff-run:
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

# ============================================================================
# Functional ECO on a routed base
# ============================================================================
# The base build (ECO_BASE) holds the routed layout, its synthesis, final
# netlist and scan chains. The RTL and testbench are copied and patched
# with ECO_PATCH_DIR/*.patch under build/eco/src, the patched RTL is
# synthesized, and the registers whose logic changed get their cones copied
# into the base's routed layout. ECO_CONFIG signs the result off, with the
# frozen table in ECO_FROZEN.
.PHONY: eco-compare-gds test-compare-gds eco-gate-xcheck ci-eco-function eco-test-sram-models eco-frozen-list eco-frozen-list-write eco-src eco-synth eco-route eco-finish eco-gds eco-views eco-scan-sim eco-reset-xcheck eco-skew \
        eco-region-density eco-check-floorplan eco-memory-wells eco-memory-loads eco-picture eco-signoff-run

# ----------------------------------------------------------------------------
# Patched sources and their synthesis
# ----------------------------------------------------------------------------
eco-src: $(ECO_SRC)/files.f

$(ECO_SRC)/inputs.sha256: FORCE
	$(call stamp,$(RTL_LIST) $(RTL_SOURCES) $(sort $(wildcard tb/*)) $(ECO_PATCHES))

$(ECO_SRC)/files.f: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f > $@

eco-synth: $(ECO_SYNTH_DIR)/ovada_tdfe.v

# Only the patched RTL counts here, not the patched testbench.
$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SRC)/files.f FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SRC)/files.f $$(cat $(ECO_SRC)/files.f) $(CONSTRAINTS) tools/synth.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH_DIR)/ovada_tdfe.v: $(ECO_SYNTH_DIR)/inputs.sha256
	$(SYNTHESIZE) $(ECO_SRC)/files.f $(ECO_SYNTH_DIR) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "registers, area" $(ECO_SYNTH_DIR)/synth.log || true

# ----------------------------------------------------------------------------
# Patch on the routed layout
# ----------------------------------------------------------------------------
eco-route: $(ECO_ROUTE_DIR)/ovada_tdfe.odb

# ECO_KIND metal rewires the base's spare cells and adds nothing; cells
# copies the changed cones as new cells beside their loads (release 1.1).
ECO_KIND ?= metal

ifeq ($(ECO_KIND),metal)
$(ECO_ROUTE_DIR)/inputs.sha256: $(ECO_BASE_ROUTED)/ovada_tdfe.odb $(ECO_SYNTH_DIR)/ovada_tdfe.v $(ECO_BASE)/final/ovada_tdfe_slow.lib FORCE
	$(call stamp,$(ECO_BASE_ROUTED)/ovada_tdfe.odb $(ECO_BASE_ROUTED)/ovada_tdfe.def $(ECO_BASE)/synth/ovada_tdfe.v \
	  $(ECO_SYNTH_DIR)/ovada_tdfe.v $(ECO_BASE)/final/ovada_tdfe.v $(ECO_BASE)/stitch/scan_chains.txt $(CONSTRAINTS) \
	  flow/settings.tcl flow/eco_common.tcl flow/eco_metal.tcl scripts/eco_spares.py scripts/eco_cones.py \
	  tools/eco_route_hook.tcl tools/tools.mk)

$(ECO_ROUTE_DIR)/ovada_tdfe.odb: $(ECO_ROUTE_DIR)/inputs.sha256
	$(PYTHON) scripts/eco_spares.py --old $(ECO_BASE)/synth/ovada_tdfe.v --new $(ECO_SYNTH_DIR)/ovada_tdfe.v \
	  --layout $(ECO_BASE)/final/ovada_tdfe.v --def $(ECO_BASE_ROUTED)/ovada_tdfe.def \
	  --chains $(ECO_BASE)/stitch/scan_chains.txt --liberty $(ECO_LIBERTY) --map '$(SPARE_MAP)' \
	  --work $(@D)/patch --tcl $(@D)/edit.tcl --report $(@D)/spares.rpt --chains-out $(@D)/scan_chains.txt \
	  > $(@D)/edit.log 2>&1 || { tail -20 $(@D)/edit.log; exit 1; }
	@sed -n '1,12p' $(@D)/spares.rpt
	STAGE_DIR=$(@D) DATABASE=$(ECO_BASE_ROUTED)/ovada_tdfe.odb EDIT=$(@D)/edit.tcl \
	  ROUTE_HOOK=tools/eco_route_hook.tcl $(BACKEND_LAYOUT) flow/eco_metal.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	@grep -h "^\(eco_metal\|base\|route\):" $(@D)/eco.log
else
$(ECO_ROUTE_DIR)/inputs.sha256: $(ECO_BASE_ROUTED)/ovada_tdfe.odb $(ECO_SYNTH_DIR)/ovada_tdfe.v $(ECO_BASE)/final/ovada_tdfe_slow.lib FORCE
	$(call stamp,$(ECO_BASE_ROUTED)/ovada_tdfe.odb $(ECO_BASE)/synth/ovada_tdfe.v $(ECO_SYNTH_DIR)/ovada_tdfe.v $(ECO_BASE)/final/ovada_tdfe.v \
	  $(ECO_BASE)/stitch/scan_chains.txt $(CONSTRAINTS) flow/settings.tcl flow/eco.tcl scripts/eco_cones.py tools/eco_route_hook.tcl)

$(ECO_ROUTE_DIR)/ovada_tdfe.odb: $(ECO_ROUTE_DIR)/inputs.sha256
	$(PYTHON) scripts/eco_cones.py --old $(ECO_BASE)/synth/ovada_tdfe.v --new $(ECO_SYNTH_DIR)/ovada_tdfe.v \
	  --layout $(ECO_BASE)/final/ovada_tdfe.v --liberty $(ECO_LIBERTY) --tcl $(@D)/edit.tcl --report $(@D)/edit.rpt \
	  > $(@D)/edit.log 2>&1 || { tail -20 $(@D)/edit.log; exit 1; }
	@sed -n '1,7p' $(@D)/edit.rpt
	STAGE_DIR=$(@D) DATABASE=$(ECO_BASE_ROUTED)/ovada_tdfe.odb EDIT=$(@D)/edit.tcl CHAINS_IN=$(ECO_BASE)/stitch/scan_chains.txt \
	  ROUTE_HOOK=tools/eco_route_hook.tcl $(BACKEND_LAYOUT) flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	@grep -h "^\(eco\|placed\|repaired\|global_route\|route\):" $(@D)/eco.log | grep -v "clock of"

endif

# ----------------------------------------------------------------------------
# Final views and GDS of the ECO
# ----------------------------------------------------------------------------
eco-finish: $(ECO_FINAL_DIR)/ovada_tdfe_typ.lib $(ECO_FINAL_DIR)/ovada_tdfe.lef

$(ECO_FINAL_DIR)/inputs.sha256: $(ECO_ROUTE_DIR)/ovada_tdfe.odb FORCE
	$(call stamp,$< $(CONSTRAINTS) flow/finish.tcl)

$(ECO_FINAL_DIR)/ovada_tdfe_slow.lib: $(ECO_FINAL_DIR)/inputs.sha256
	STAGE_DIR=$(@D) DATABASE=$(ECO_ROUTE_DIR)/ovada_tdfe.odb CORNER=slow \
	  $(BACKEND_LAYOUT) flow/finish.tcl > $(@D)/finish_slow.log 2>&1 || { tail -20 $(@D)/finish_slow.log; exit 1; }
	@grep -h "^finish:" $(@D)/finish_slow.log

$(ECO_FINAL_DIR)/ovada_tdfe_fast.lib: $(ECO_FINAL_DIR)/ovada_tdfe_slow.lib
	STAGE_DIR=$(@D) DATABASE=$(ECO_ROUTE_DIR)/ovada_tdfe.odb CORNER=fast \
	  $(BACKEND_LAYOUT) flow/finish.tcl > $(@D)/finish_fast.log 2>&1 || { tail -20 $(@D)/finish_fast.log; exit 1; }
	@grep -h "^finish:" $(@D)/finish_fast.log

$(ECO_FINAL_DIR)/ovada_tdfe_typ.lib: $(ECO_FINAL_DIR)/ovada_tdfe_fast.lib
	STAGE_DIR=$(@D) DATABASE=$(ECO_ROUTE_DIR)/ovada_tdfe.odb CORNER=typ \
	  $(BACKEND_LAYOUT) flow/finish.tcl > $(@D)/finish_typ.log 2>&1 || { tail -20 $(@D)/finish_typ.log; exit 1; }
	@grep -h "^finish:" $(@D)/finish_typ.log

$(ECO_FINAL_DIR)/ovada_tdfe.lef: $(ECO_FINAL_DIR)/ovada_tdfe_slow.lib flow/abstract.tcl
	DEF=$(ECO_FINAL_DIR)/ovada_tdfe.def LEF=$@ $(ABSTRACT) flow/abstract.tcl > $(ECO_FINAL_DIR)/abstract.log 2>&1 || { tail -20 $(ECO_FINAL_DIR)/abstract.log; exit 1; }

eco-gds: $(ECO_GDS_DIR)/ovada_tdfe.gds

$(ECO_GDS_DIR)/inputs.sha256: $(ECO_FINAL_DIR)/ovada_tdfe_fast.lib FORCE
	$(call stamp,$(ECO_FINAL_DIR)/ovada_tdfe.def scripts/gds_merge.py)

$(ECO_GDS_DIR)/ovada_tdfe.gds: $(ECO_GDS_DIR)/inputs.sha256
	$(BACKEND_PIN) $(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(ECO_FINAL_DIR)/ovada_tdfe.def \
	  --work $(@D) --output $@ > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@tail -3 $(@D)/gds.log

eco-views: $(ECO_GDS_DIR)/ovada_tdfe.gds $(ECO_FINAL_DIR)/ovada_tdfe.lef $(ECO_FINAL_DIR)/ovada_tdfe_typ.lib
	rm -rf $(ECO_VIEWS_DIR) && mkdir -p $(ECO_VIEWS_DIR)
	cp $(ECO_GDS_DIR)/ovada_tdfe.gds $(ECO_FINAL_DIR)/ovada_tdfe.lef $(ECO_FINAL_DIR)/ovada_tdfe.v $(ECO_FINAL_DIR)/ovada_tdfe_pg.v \
	  $(foreach corner,slow typ fast,$(ECO_FINAL_DIR)/ovada_tdfe_$(corner).lib $(ECO_FINAL_DIR)/ovada_tdfe_$(corner).spef) \
	  $(foreach mode,func shift mbist,$(ECO_FINAL_DIR)/ovada_tdfe_$(mode).sdc) $(ECO_VIEWS_DIR)
	cd $(ECO_VIEWS_DIR) && sha256sum * > SHA256SUMS && ls -l

# Map of the patched area for the run record, committed with this rule
ifeq ($(ECO_KIND),metal)
eco-picture: $(ECO_ROUTE_DIR)/ovada_tdfe.odb scripts/spare_map.py
	$(PYTHON) scripts/spare_map.py --def $(ECO_ROUTE_DIR)/ovada_tdfe.def --lef-dir $(FLOW_HOME)/platforms/ihp-sg13g2/lef \
	  --report $(ECO_ROUTE_DIR)/spares.rpt --nets $(ECO_ROUTE_DIR)/touched_nets.txt --png runs/eco_spares.png
else
eco-picture: $(ECO_ROUTE_DIR)/ovada_tdfe.odb scripts/eco_map.py
	$(PYTHON) scripts/eco_map.py --def $(ECO_ROUTE_DIR)/ovada_tdfe.def --lef-dir $(FLOW_HOME)/platforms/ihp-sg13g2/lef \
	  --added $(ECO_ROUTE_DIR)/added_cells.txt --removed $(ECO_ROUTE_DIR)/removed_cells.txt --png runs/eco_patch_area.png
endif

# ----------------------------------------------------------------------------
# Own checks on the ECO
# ----------------------------------------------------------------------------
# The frozen table of the ECO's configuration lists what the patch removed
# and added to the clock tree. The first target checks it against this
# build's lists, the second writes it anew.
eco-frozen-list: $(ECO_ROUTE_DIR)/ovada_tdfe.odb
	$(PYTHON) scripts/eco_except.py --removed $(ECO_ROUTE_DIR)/removed_cells.txt --added $(ECO_ROUTE_DIR)/added_cells.txt \
	  --start $(patsubst $(CURDIR)/%,%,$(abspath $(ECO_BASE_ROUTED)))/ovada_tdfe.def --output $(ECO_FROZEN) --check

eco-frozen-list-write: $(ECO_ROUTE_DIR)/ovada_tdfe.odb
	$(PYTHON) scripts/eco_except.py --removed $(ECO_ROUTE_DIR)/removed_cells.txt --added $(ECO_ROUTE_DIR)/added_cells.txt \
	  --start $(patsubst $(CURDIR)/%,%,$(abspath $(ECO_BASE_ROUTED)))/ovada_tdfe.def --output $(ECO_FROZEN)

eco-scan-sim: $(ECO_FINAL_DIR)/ovada_tdfe_slow.lib
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(ECO_FINAL_DIR)/ovada_tdfe.v \
	  --chains $(ECO_ROUTE_DIR)/scan_chains.txt --models $(KIT_MODELS) \
	  --simulator "$(SIMULATE)" --work $(ECO_CHECK_DIR)/scan_sim

eco-reset-xcheck: $(ECO_FINAL_DIR)/ovada_tdfe_slow.lib
	$(PYTHON) scripts/reset_xcheck.py --files $(KIT_MODELS) $(ECO_FINAL_DIR)/ovada_tdfe.v \
	  --simulator "$(SIMULATE)" --work $(ECO_CHECK_DIR)/reset_xcheck

eco-skew: $(ECO_FINAL_DIR)/ovada_tdfe_slow.lib scripts/skew_report.tcl
	failed=0; \
	for corner in slow fast; do \
	  rm -f $(ECO_FINAL_DIR)/skew_$$corner.rpt; \
	  DATABASE=$(ECO_ROUTE_DIR)/ovada_tdfe.odb SPEF=$(ECO_FINAL_DIR)/ovada_tdfe_$$corner.spef CORNER=$$corner \
	    REPORT=$(ECO_FINAL_DIR)/skew_$$corner.rpt $(BACKEND_LAYOUT) scripts/skew_report.tcl \
	    > $(ECO_FINAL_DIR)/skew_$$corner.log 2>&1 || failed=1; \
	  cat $(ECO_FINAL_DIR)/skew_$$corner.rpt 2>/dev/null || tail -20 $(ECO_FINAL_DIR)/skew_$$corner.log; \
	done; \
	exit $$failed

eco-region-density: $(ECO_ROUTE_DIR)/ovada_tdfe.odb
	$(PYTHON) scripts/region_density.py --def $(ECO_ROUTE_DIR)/ovada_tdfe.def --settings flow/settings.tcl

eco-check-floorplan: $(ECO_ROUTE_DIR)/ovada_tdfe.odb
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_ROUTE_DIR)/ovada_tdfe.def --settings flow/settings.tcl --chains $(SCAN_CHAINS)

eco-memory-wells: $(ECO_GDS_DIR)/ovada_tdfe.gds
	$(KLAYOUT_PYTHON) scripts/check_memory_wells.py --gds $(ECO_GDS_DIR)/ovada_tdfe.gds --work $(ECO_CHECK_DIR)/memory_wells \
	  --threads 3

eco-memory-loads: $(ECO_FINAL_DIR)/ovada_tdfe_slow.lib
	DEF=$(ECO_FINAL_DIR)/ovada_tdfe.def SPEF=$(BUILD)/signoff/eco/parasitics/slow_1p08V_125C.spef COUNT=10 \
	  $(ABSTRACT) scripts/memory_loads.tcl > $(ECO_FINAL_DIR)/memory_loads.log 2>&1 || { tail -20 $(ECO_FINAL_DIR)/memory_loads.log; exit 1; }
	@sed -n '/^Pin /,$$p' $(ECO_FINAL_DIR)/memory_loads.log

# Every layer but the routing metals and vias, fill included, against the
# base's GDS, and the same comparison on small layouts that must fail
eco-compare-gds: $(ECO_GDS_DIR)/ovada_tdfe.gds $(GDS_DIR)/ovada_tdfe.gds
	$(BACKEND_PIN) $(KLAYOUT_PYTHON) scripts/compare_gds_layers.py --base $(GDS_DIR)/ovada_tdfe.gds \
	  --revised $(ECO_GDS_DIR)/ovada_tdfe.gds --threads $(BACKEND_THREADS)

test-compare-gds:
	PYTHON_EXE=$(KLAYOUT_PYTHON) tests/compare_gds_layers_bad.sh $(CHECK_DIR)/compare_gds_layers

# Four-state check of the patched RTL's clock gate enables from reset
eco-gate-xcheck: $(ECO_SRC)/files.f
	$(PYTHON) scripts/gate_xcheck.py --files $(KIT_MODELS) $$(cat $(ECO_SRC)/files.f) \
	  --simulator "$(SIMULATE)" --work $(ECO_CHECK_DIR)/gate_xcheck

# The patched memory model against the kit's
eco-test-sram-models: $(ECO_SRC)/files.f
	$(PYTHON) tests/sram_model_compare.py --simulator "$(SIMULATE)" --work $(ECO_CHECK_DIR)/sram_models \
	  --kit-models $(SRAM_KIT_MODELS) --bench-model $(ECO_SRC)/tb/tdfe_sram_models.sv \
	  --packages $(ECO_SRC)/rtl/tdfe_pkg.sv $(ECO_SRC)/tb/tdfe_tb_pkg.sv

ifeq ($(ECO_KIND),metal)
ECO_CHECKS := eco-scan-sim eco-reset-xcheck eco-gate-xcheck eco-skew eco-region-density eco-check-floorplan eco-memory-wells \
              eco-memory-loads eco-compare-gds test-compare-gds
else
ECO_CHECKS := eco-frozen-list eco-scan-sim eco-reset-xcheck eco-skew eco-region-density eco-check-floorplan eco-memory-wells eco-memory-loads
endif

eco-signoff-run: $(ECO_SRC)/files.f
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/eco
