# ============================================================================
# backend.mk  Scan, clock tree, routing, GDS and scan and reset checks
# ============================================================================

BACKEND_THREADS ?= 8
BACKEND_CPUS    ?= 0-$(shell expr $(BACKEND_THREADS) - 1)
BACKEND_PIN     := taskset -c $(BACKEND_CPUS)
BACKEND_LAYOUT   = $(BACKEND_PIN) laypnr -threads $(BACKEND_THREADS) -exit
SIMULATE         = $(BACKEND_PIN) poppy sim -nospecify --threads $(BACKEND_THREADS)
KLAYOUT_PYTHON  ?= $(PYTHON_EXE)

STITCH_DIR := $(BUILD)/stitch
CTS_DIR    := $(BUILD)/cts
ROUTE_DIR  := $(BUILD)/route
CLOCK_ECO_DIR := $(BUILD)/clock_eco
DRV_DIR    := $(BUILD)/drv_eco
FINAL_DIR  := $(BUILD)/final
GDS_DIR    := $(BUILD)/gds
CHECK_DIR  := $(BUILD)/checks

KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: scan-stitch cts route clock-eco drv-eco finish gds skew memory-loads scan-sim reset-xcheck reset-xcheck-rtl test-scan-sim \
        test-reset-xcheck

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# Each stage hashes the database it starts from and its own scripts, as the
# front stages do, and reruns only when that sum changes.
$(STITCH_DIR)/inputs.sha256: $(PLACE_DIR)/ovada_tdfe.odb FORCE
	$(call stamp,$< $(CONSTRAINTS) $(LAYOUT_COMMON) flow/scan_stitch.tcl flow/spares.tcl flow/integration.tcl)

$(CTS_DIR)/inputs.sha256: $(STITCH_DIR)/ovada_tdfe.odb FORCE
	$(call stamp,$< $(CONSTRAINTS) flow/settings.tcl flow/cts.tcl flow/clock_distribution.tcl flow/clock_common.tcl tools/cts_hook.tcl)

$(ROUTE_DIR)/inputs.sha256: $(CTS_DIR)/ovada_tdfe.odb FORCE
	$(call stamp,$< $(CONSTRAINTS) flow/settings.tcl flow/route.tcl tools/route_hook.tcl)

$(CLOCK_ECO_DIR)/inputs.sha256: $(ROUTE_DIR)/ovada_tdfe.odb FORCE
	$(call stamp,$< $(CONSTRAINTS) flow/settings.tcl flow/eco_common.tcl flow/clock_common.tcl flow/clock_eco.tcl tools/route_hook.tcl)

$(DRV_DIR)/inputs.sha256: $(CLOCK_ECO_DIR)/ovada_tdfe.odb FORCE
	$(call stamp,$< $(CONSTRAINTS) flow/settings.tcl flow/eco_common.tcl flow/drv_eco.tcl tools/eco_route_hook.tcl)

$(FINAL_DIR)/inputs.sha256: $(DRV_DIR)/ovada_tdfe.odb FORCE
	$(call stamp,$< $(CONSTRAINTS) flow/finish.tcl)

$(GDS_DIR)/inputs.sha256: $(FINAL_DIR)/ovada_tdfe_fast.lib FORCE
	$(call stamp,$(FINAL_DIR)/ovada_tdfe.def scripts/gds_merge.py)

# ----------------------------------------------------------------------------
# Scan stitching after the first global placement
# ----------------------------------------------------------------------------
scan-stitch: $(STITCH_DIR)/ovada_tdfe.odb

$(STITCH_DIR)/ovada_tdfe.odb: $(STITCH_DIR)/inputs.sha256
	STAGE_DIR=$(@D) DATABASE=$(PLACE_DIR)/ovada_tdfe.odb \
	  $(BACKEND_LAYOUT) flow/scan_stitch.tcl > $(@D)/stitch.log 2>&1 || { tail -20 $(@D)/stitch.log; exit 1; }
	@grep -h "^\(scan: [0-9]\|stitch:\)" $(@D)/stitch.log

# ----------------------------------------------------------------------------
# Clock trees and timing repair
# ----------------------------------------------------------------------------
cts: $(CTS_DIR)/ovada_tdfe.odb

$(CTS_DIR)/ovada_tdfe.odb: $(CTS_DIR)/inputs.sha256
	STAGE_DIR=$(@D) DATABASE=$(STITCH_DIR)/ovada_tdfe.odb CTS_HOOK=tools/cts_hook.tcl \
	  $(BACKEND_LAYOUT) flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }
	@grep -h "^cts:" $(@D)/cts.log

# ----------------------------------------------------------------------------
# Routing and final views
# ----------------------------------------------------------------------------
# GLOBAL_ROUTE_ONLY=1 stops after the global route for a trial.
route: $(ROUTE_DIR)/ovada_tdfe.odb

$(ROUTE_DIR)/ovada_tdfe.odb: $(ROUTE_DIR)/inputs.sha256
	STAGE_DIR=$(@D) DATABASE=$(CTS_DIR)/ovada_tdfe.odb ROUTE_HOOK=tools/route_hook.tcl \
	  $(BACKEND_LAYOUT) flow/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	@grep -h "^\(global_route\|repaired\|route\):" $(@D)/route.log

# The clock ECO on the routed database sizes the branch and regional clock
# drivers again from extracted arrivals, and passes the routed database on
# unchanged when every driver keeps its size. The route stage's hook mends
# hold and setup after it.
clock-eco: $(CLOCK_ECO_DIR)/ovada_tdfe.odb

$(CLOCK_ECO_DIR)/ovada_tdfe.odb: $(CLOCK_ECO_DIR)/inputs.sha256
	STAGE_DIR=$(@D) DATABASE=$(ROUTE_DIR)/ovada_tdfe.odb OUTPUT=first ROUTE_HOOK=tools/route_hook.tcl \
	  $(BACKEND_LAYOUT) flow/clock_eco.tcl > $(@D)/clock_eco_first.log 2>&1 || { tail -20 $(@D)/clock_eco_first.log; exit 1; }
	STAGE_DIR=$(@D) DATABASE=$(@D)/first.odb ROUTE_HOOK=tools/route_hook.tcl \
	  $(BACKEND_LAYOUT) flow/clock_eco.tcl > $(@D)/clock_eco.log 2>&1 || { tail -20 $(@D)/clock_eco.log; exit 1; }
	@grep -h "^\(routed\|clock_eco\):" $(@D)/clock_eco_first.log $(@D)/clock_eco.log | grep -v "^clock_eco: \(trial\|before\|planned\|after\)  *clock_core"

# The design-rule ECO on the routed database buffers the memory inputs and
# the nets that the route stage's extraction leaves near or over a limit,
# and passes the routed database on unchanged when there are none.
drv-eco: $(DRV_DIR)/ovada_tdfe.odb

$(DRV_DIR)/ovada_tdfe.odb: $(DRV_DIR)/inputs.sha256
	STAGE_DIR=$(@D) DATABASE=$(CLOCK_ECO_DIR)/ovada_tdfe.odb ROUTE_HOOK=tools/eco_route_hook.tcl \
	  $(BACKEND_LAYOUT) flow/drv_eco.tcl > $(@D)/drv_eco.log 2>&1 || { tail -20 $(@D)/drv_eco.log; exit 1; }
	@grep -h "^\(routed\|drv_eco\):" $(@D)/drv_eco.log

finish: $(FINAL_DIR)/ovada_tdfe_fast.lib $(FINAL_DIR)/ovada_tdfe.lef

# laypnr 0.25.0 stopped with LPN-0009 in its abstract writer once the supply
# pads' via arrays were in, so OpenROAD writes the abstract from the DEF.
ABSTRACT = QT_QPA_PLATFORM=offscreen $(BACKEND_PIN) openroad -no_splash -exit

$(FINAL_DIR)/ovada_tdfe.lef: $(FINAL_DIR)/ovada_tdfe_slow.lib flow/abstract.tcl
	DEF=$(FINAL_DIR)/ovada_tdfe.def LEF=$@ $(ABSTRACT) flow/abstract.tcl > $(FINAL_DIR)/abstract.log 2>&1 || { tail -20 $(FINAL_DIR)/abstract.log; exit 1; }

$(FINAL_DIR)/ovada_tdfe_slow.lib: $(FINAL_DIR)/inputs.sha256
	STAGE_DIR=$(@D) DATABASE=$(DRV_DIR)/ovada_tdfe.odb CORNER=slow \
	  $(BACKEND_LAYOUT) flow/finish.tcl > $(@D)/finish_slow.log 2>&1 || { tail -20 $(@D)/finish_slow.log; exit 1; }
	@grep -h "^finish:" $(@D)/finish_slow.log

$(FINAL_DIR)/ovada_tdfe_fast.lib: $(FINAL_DIR)/ovada_tdfe_slow.lib
	STAGE_DIR=$(@D) DATABASE=$(DRV_DIR)/ovada_tdfe.odb CORNER=fast \
	  $(BACKEND_LAYOUT) flow/finish.tcl > $(@D)/finish_fast.log 2>&1 || { tail -20 $(@D)/finish_fast.log; exit 1; }
	@grep -h "^finish:" $(@D)/finish_fast.log

$(FINAL_DIR)/ovada_tdfe_typ.lib: $(FINAL_DIR)/ovada_tdfe_fast.lib
	STAGE_DIR=$(@D) DATABASE=$(DRV_DIR)/ovada_tdfe.odb CORNER=typ \
	  $(BACKEND_LAYOUT) flow/finish.tcl > $(@D)/finish_typ.log 2>&1 || { tail -20 $(@D)/finish_typ.log; exit 1; }
	@grep -h "^finish:" $(@D)/finish_typ.log

# Read-data loads of the memories, from the sign-off run's own extraction
memory-loads: $(FINAL_DIR)/ovada_tdfe_slow.lib
	DEF=$(FINAL_DIR)/ovada_tdfe.def SPEF=$(BUILD)/signoff/full/parasitics/slow_1p08V_125C.spef COUNT=10 \
	  $(ABSTRACT) scripts/memory_loads.tcl > $(FINAL_DIR)/memory_loads.log 2>&1 || { tail -20 $(FINAL_DIR)/memory_loads.log; exit 1; }
	@sed -n '/^Pin /,$$p' $(FINAL_DIR)/memory_loads.log

# Core clock skew and insertion against the release goals (SKEW_GOAL and
# INSERTION_GOAL in the environment, 0.45 and 2.2 ns by default), at the slow
# corner. The routed layout is read with its SPEF at both corners, the clock
# tree stage with wires estimated from a global route, on which that stage
# sizes its drivers. Neither estimate holds the bond pad's capacitance on
# the clock port (1.2 pF extracted), so the clock tree stage reads the pad
# about 0.35 ns early, and the global route read the AFE region's subtree
# 0.4 ns slower than routed in the first build with the routed clock ECO.
# The clock ECO sizes the clock again on the routed database, so the goals
# are judged there (make skew), and the clock tree stage gives its figures
# against them without a verdict (GOALS=report). A report is shown whether
# it passes or not, and a missing one shows the log.
.PHONY: skew-cts test-skew-report

skew: $(FINAL_DIR)/ovada_tdfe_fast.lib scripts/skew_report.tcl
	failed=0; \
	for corner in slow fast; do \
	  rm -f $(FINAL_DIR)/skew_$$corner.rpt; \
	  DATABASE=$(DRV_DIR)/ovada_tdfe.odb SPEF=$(FINAL_DIR)/ovada_tdfe_$$corner.spef CORNER=$$corner \
	    REPORT=$(FINAL_DIR)/skew_$$corner.rpt $(BACKEND_LAYOUT) scripts/skew_report.tcl \
	    > $(FINAL_DIR)/skew_$$corner.log 2>&1 || failed=1; \
	  cat $(FINAL_DIR)/skew_$$corner.rpt 2>/dev/null || tail -20 $(FINAL_DIR)/skew_$$corner.log; \
	done; \
	exit $$failed

skew-cts: $(CTS_DIR)/ovada_tdfe.odb scripts/skew_report.tcl
	rm -f $(CTS_DIR)/skew_slow.rpt
	DATABASE=$(CTS_DIR)/ovada_tdfe.odb CORNER=slow ESTIMATE=global_route GOALS=report REPORT=$(CTS_DIR)/skew_slow.rpt \
	  $(BACKEND_LAYOUT) scripts/skew_report.tcl > $(CTS_DIR)/skew_slow.log 2>&1; \
	status=$$?; \
	cat $(CTS_DIR)/skew_slow.rpt 2>/dev/null || tail -20 $(CTS_DIR)/skew_slow.log; \
	exit $$status

# The report on copies of the clock tree database with a late leaf and an
# open clock pin, which must fail
test-skew-report: $(CTS_DIR)/ovada_tdfe.odb scripts/skew_report.tcl
	LAYOUT="$(BACKEND_LAYOUT)" tests/skew_report_bad.sh $(CTS_DIR)/ovada_tdfe.odb $(CHECK_DIR)/skew_report_bad

# ----------------------------------------------------------------------------
# Chip GDS with seal ring and fill
# ----------------------------------------------------------------------------
gds: $(GDS_DIR)/ovada_tdfe.gds

$(GDS_DIR)/ovada_tdfe.gds: $(GDS_DIR)/inputs.sha256
	$(BACKEND_PIN) $(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(FINAL_DIR)/ovada_tdfe.def \
	  --work $(@D) --output $@ > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@tail -3 $(@D)/gds.log

# ----------------------------------------------------------------------------
# Scan shift and reset simulations on the final netlist
# ----------------------------------------------------------------------------
scan-sim: $(FINAL_DIR)/ovada_tdfe_slow.lib
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(FINAL_DIR)/ovada_tdfe.v \
	  --chains $(STITCH_DIR)/scan_chains.txt --models $(KIT_MODELS) \
	  --simulator "$(SIMULATE)" --work $(CHECK_DIR)/scan_sim

reset-xcheck: $(FINAL_DIR)/ovada_tdfe_slow.lib
	$(PYTHON) scripts/reset_xcheck.py --files $(KIT_MODELS) $(FINAL_DIR)/ovada_tdfe.v \
	  --simulator "$(SIMULATE)" --work $(CHECK_DIR)/reset_xcheck

reset-xcheck-rtl:
	$(PYTHON) scripts/reset_xcheck.py --files $(KIT_MODELS) $(RTL_SOURCES) \
	  --simulator "$(SIMULATE)" --work $(CHECK_DIR)/reset_xcheck_rtl

test-scan-sim: $(FINAL_DIR)/ovada_tdfe_slow.lib
	$(PYTHON) tests/scan_shift_sim_test.py --netlist $(FINAL_DIR)/ovada_tdfe.v \
	  --chains $(STITCH_DIR)/scan_chains.txt --models $(KIT_MODELS) \
	  --simulator "$(SIMULATE)" --work $(CHECK_DIR)/scan_sim_test

test-reset-xcheck:
	$(PYTHON) tests/reset_xcheck_test.py --simulator "$(SIMULATE)" --work $(CHECK_DIR)/reset_xcheck_test
