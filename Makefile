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

include tools/tools.mk
include tools/backend.mk

RTL_SOURCES   := $(shell sed -e 's/[\#].*//' -e '/^ *\/\//d' $(RTL_LIST) 2>/dev/null)
CONSTRAINTS   := $(wildcard constraints/*.sdc)
LAYOUT_COMMON := flow/settings.tcl flow/views.tcl

.PHONY: all synth floorplan place check-floorplan test-check-floorplan picture ci ci-function ci-flow ci-early clean FORCE
all: place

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

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_LIST) $(RTL_SOURCES) $(CONSTRAINTS) tools/synth.tcl)

$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_DIR)/ovada_tdfe.v FORCE
	$(call stamp,$< $(CONSTRAINTS) $(LAYOUT_COMMON) flow/floorplan.tcl flow/pads.tcl flow/macros.tcl flow/scan_swap.tcl flow/pdn.tcl)

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/ovada_tdfe.odb FORCE
	$(call stamp,$< $(CONSTRAINTS) $(LAYOUT_COMMON) flow/place.tcl)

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

picture: $(PLACE_DIR)/ovada_tdfe.png

$(PLACE_DIR)/ovada_tdfe.png: $(PLACE_DIR)/ovada_tdfe.odb scripts/layout_picture.tcl
	DEF=$(PLACE_DIR)/ovada_tdfe.def IMAGE=$@ $(PICTURE) scripts/layout_picture.tcl > $(PLACE_DIR)/picture.log 2>&1 || { tail -20 $(PLACE_DIR)/picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
check-floorplan: $(PLACE_DIR)/ovada_tdfe.odb
	$(PYTHON) scripts/check_floorplan.py --def $(PLACE_DIR)/ovada_tdfe.def --settings flow/settings.tcl

test-check-floorplan: $(PLACE_DIR)/ovada_tdfe.odb
	tests/check_floorplan_bad.sh $(PLACE_DIR)/ovada_tdfe.def

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci-flow: place check-floorplan
	$(PYTHON) scripts/check_place_log.py $(PLACE_DIR)/place.log
	$(MAKE) --no-print-directory equiv

SIGNOFF_CONFIG := signoff/ovada_tdfe.toml
SIGNOFF_DIR    := $(BUILD)/signoff

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants --out $(SIGNOFF_DIR)/function

ci-early: place
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACE_DIR)/ovada_tdfe.def --out $(SIGNOFF_DIR)/early

ci: ci-function ci-flow ci-early test-check-floorplan

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(EQUIV_DIR)

FORCE:
