DESIGN := rsch
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := place

include tools/tools.mk

OPENROAD ?= openroad
SIGNOFF ?= signoff
PYTHON ?= python3

# FOLDERS
BUILD := build/$(DESIGN)
SYNTH_DIR := $(BUILD)/synth
RESULTS_DIR := $(BUILD)/pnr
REPORTS_DIR := $(BUILD)/reports
SYNTH_REPORTS := $(REPORTS_DIR)/synth
LOG_DIR := $(BUILD)/logs
STAMP_DIR := $(BUILD)/stamps

# SOURCES
design_list = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["$(1)"]))')
RTL_FILES := $(call design_list,files)
RTL_INCLUDES := $(call design_list,inc)
MACROS := $(call design_list,macros)
FUNC_SDC := constraints/$(DESIGN)_func.sdc
NETLIST := $(SYNTH_DIR)/$(DESIGN).v

# LIBERTY
# Slow corner in three flavours. LVT leads because the first file sets the units (ps, fF), and the
# macros, whose views are in ns, come last.
LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
             $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
           $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# STAMPS
# A stamp holds the checksums of a stage's inputs and settings, and is rewritten only when they
# change. A stage therefore runs again when the content of its inputs changes, never for a date.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; sha256sum $(2); } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

FORCE:

# SYNTHESIS
$(STAMP_DIR)/synth.sum: FORCE
	$(call stamp,$(SYNTH_VERSION) $(notdir $(LIBERTY)) $(CLOCK_GATE_CELL),design.json $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT))

$(NETLIST): $(STAMP_DIR)/synth.sum
	$(run_synthesis)

synth: $(NETLIST)

# PLACEMENT
# A speed grade names its own settings file, which the flow reads after flow/settings.tcl.
FLOW_SETTINGS ?=
FLOW_COMMON := flow/common.tcl flow/settings.tcl flow/spares.tcl $(FLOW_SETTINGS)
PNR_SETTINGS = $(PNR_VERSION) threads $(THREADS) $(CTS_ARGS)

# Other files that a build's floorplan reads, such as the routed DEF whose pins a grade copies
FLOORPLAN_INPUTS ?=

$(STAMP_DIR)/1_floorplan.sum: $(NETLIST) $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(PNR_SETTINGS),$(NETLIST) $(FUNC_SDC) $(FLOW_COMMON) flow/floorplan.tcl flow/bumps.tcl $(FLOORPLAN_INPUTS))

$(RESULTS_DIR)/1_floorplan.odb $(RESULTS_DIR)/1_floorplan.def &: $(STAMP_DIR)/1_floorplan.sum
	$(call run_stage,floorplan,1_floorplan)

floorplan: $(RESULTS_DIR)/1_floorplan.def

# $(1) is the stage, $(2) its script in flow/ and its target, $(3) the stage it starts from, and
# $(4) the other scripts that it sources
define layout_stage
$(STAMP_DIR)/$(1).sum: $(RESULTS_DIR)/$(3).odb FORCE
	$$(call stamp,$$(PNR_SETTINGS),$(RESULTS_DIR)/$(3).odb $$(FUNC_SDC) $$(FLOW_COMMON) flow/$(2).tcl $(4))

$(RESULTS_DIR)/$(1).odb $(RESULTS_DIR)/$(1).def &: $(STAMP_DIR)/$(1).sum
	$$(call run_stage,$(2),$(1))

$(2): $(RESULTS_DIR)/$(1).def
endef

$(eval $(call layout_stage,2_scan_swap,scan_swap,1_floorplan))
$(eval $(call layout_stage,3_global_place,global_place,2_scan_swap))
$(eval $(call layout_stage,4_scan_stitch,scan_stitch,3_global_place))
$(eval $(call layout_stage,5_detail_place,detail_place,4_scan_stitch))

place: detail_place

# CLOCK TREE AND ROUTING
STAGE_TIMING := flow/stage_timing.tcl
FINAL_VIEWS := flow/final_views.tcl

$(eval $(call layout_stage,6_cts,cts,5_detail_place,flow/clock_arrivals.tcl $(STAGE_TIMING)))
$(eval $(call layout_stage,7_global_route,global_route,6_cts,$(STAGE_TIMING)))
$(eval $(call layout_stage,8_detail_route,detail_route,7_global_route,$(STAGE_TIMING)))
$(eval $(call layout_stage,9_fill,fill,8_detail_route))

route: detail_route

# FINAL VIEWS AND GDS
# The final stage and the ECO write the same views to build/rsch/final, so the GDS follows the
# content of the DEF there, whichever stage wrote it last.
FINAL_DIR := $(BUILD)/final
FINAL_DEF := $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds

$(eval $(call layout_stage,final,final,9_fill,$(STAGE_TIMING) $(FINAL_VIEWS)))
$(eval $(call layout_stage,10_eco,eco,final,$(STAGE_TIMING) $(FINAL_VIEWS)))

$(STAMP_DIR)/gds.sum: FORCE
	$(call stamp,merge,$(FINAL_DEF) flow/merge_gds.py)

$(FINAL_GDS): $(STAMP_DIR)/gds.sum
	@echo "gds: merging $(FINAL_DEF), log $(LOG_DIR)/merge_gds.log"
	@$(PYTHON) flow/merge_gds.py --def $(FINAL_DEF) --gds $@ --platform $(PLATFORM_DIR) \
	    > $(LOG_DIR)/merge_gds.log 2>&1 || { tail -20 $(LOG_DIR)/merge_gds.log; exit 1; }

gds: $(FINAL_GDS)

final: $(RESULTS_DIR)/final.def
	@$(MAKE) --no-print-directory gds

eco: $(RESULTS_DIR)/10_eco.def
	@$(MAKE) --no-print-directory gds

# EQUIVALENCE
# The last netlist of the flow by default; after an ECO, EQ_STAGE=10_eco.
EQ_STAGE ?= final
EQ_DIR = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/equivalence
EQ_NETLIST_DB = $(RESULTS_DIR)/$(EQ_STAGE).odb

equivalence: $(RESULTS_DIR)/$(EQ_STAGE).odb $(NETLIST)
	$(run_equivalence)

EQ_REF_RTL ?= $(RTL_FILES)

synth-equivalence: $(NETLIST)
	$(run_synth_equivalence)

# CHECKS ON A PLACED STAGE
CHECK_STAGE ?= 5_detail_place
DAMAGED_DEF = $(REPORTS_DIR)/macro_turned_r0.def

SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

# The early run has a folder of its own, since a run empties its folder and the whole sign-off's
# reports must not go with it.
EARLY_OUT ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))_early

EARLY_RUN = $(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/$(CHECK_STAGE).def --out $(EARLY_OUT)

early: $(RESULTS_DIR)/$(CHECK_STAGE).def
	$(EARLY_RUN) -j $(THREADS)

# The upper bound of the routed utilization is the floorplan check's own unless a build gives one.
UTILIZATION_MAX ?=

# The check must pass on the placed design and fail on a copy with one mirrored macro turned R0.
check: $(RESULTS_DIR)/$(CHECK_STAGE).def
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	env DEF=$< PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(RESULTS_DIR) REPORTS_DIR=$(REPORTS_DIR) FLOW_SETTINGS=$(FLOW_SETTINGS) \
	    UTILIZATION_MAX=$(UTILIZATION_MAX) $(OPENROAD) -no_init -no_splash -exit tests/check_floorplan.tcl
	env DEF=$< DAMAGED_DEF=$(DAMAGED_DEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(OPENROAD) -no_init -no_splash -exit tests/cases/macro_turned_r0.tcl > $(LOG_DIR)/check_damage.log 2>&1
	! env DEF=$(DAMAGED_DEF) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(RESULTS_DIR) REPORTS_DIR=$(REPORTS_DIR) \
	    FLOW_SETTINGS=$(FLOW_SETTINGS) $(OPENROAD) -no_init -no_splash -exit tests/check_floorplan.tcl > $(REPORTS_DIR)/check_damaged.txt 2>&1
	@grep -q '^FAIL request_rows' $(REPORTS_DIR)/check_damaged.txt
	@echo "check: the copy with a mirrored macro turned R0 fails request_rows, as it must"
	@if grep -q '^ *- spare_[0-9]*_' $<; then \
	    ! env DEF=$< PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(RESULTS_DIR) REPORTS_DIR=$(REPORTS_DIR) FLOW_SETTINGS= \
	        $(OPENROAD) -no_init -no_splash -exit tests/check_floorplan.tcl > $(REPORTS_DIR)/check_no_spare_plan.txt 2>&1 \
	    && grep -q '^FAIL scan_flops' $(REPORTS_DIR)/check_no_spare_plan.txt \
	    && echo "check: without the spare plan the spare flops fail scan_flops, as they must" \
	    || { echo "check: the spare flops pass scan_flops without the spare plan"; exit 1; }; \
	fi

# On a routed stage, a copy with one M7 signal segment moved onto a reserved track must fail m7_reserved.
check-routed-bad: $(RESULTS_DIR)/$(CHECK_STAGE).def
	@mkdir -p $(REPORTS_DIR)
	$(PYTHON) tests/cases/m7_wire_on_reserved.py --def $< -o $(REPORTS_DIR)/m7_wire_on_reserved.def
	! env DEF=$(REPORTS_DIR)/m7_wire_on_reserved.def PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(RESULTS_DIR) \
	    REPORTS_DIR=$(REPORTS_DIR) FLOW_SETTINGS=$(FLOW_SETTINGS) $(OPENROAD) -no_init -no_splash -exit tests/check_floorplan.tcl \
	    > $(REPORTS_DIR)/check_m7_damaged.txt 2>&1
	@grep -q '^FAIL m7_reserved' $(REPORTS_DIR)/check_m7_damaged.txt
	@echo "check-routed-bad: the copy with a signal wire on a reserved M7 track fails m7_reserved, as it must"

picture: $(RESULTS_DIR)/$(CHECK_STAGE).def
	@mkdir -p $(REPORTS_DIR)
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(REPORTS_DIR)/$(CHECK_STAGE).png \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl

# CHECKS ON THE FINAL VIEWS
clock_report:
	env DEF=$(FINAL_DEF) SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) REPORTS_DIR=$(REPORTS_DIR) \
	    $(OPENROAD) -no_init -no_splash -exit tests/clock_report.tcl

cell_mix:
	env DEF=$(FINAL_DEF) PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_init -no_splash -exit tests/cell_mix.tcl

# SIGN-OFF
# The sign-off command judges the final views of each build, release 1.0, release 1.1 in 1.0's
# slot, the 1.0 GHz grade with its spare cells (A0), its metal revision A1 and the
# compact and low-power derivatives, and the own checks then run on the same views: the scan shift and reset simulations on the final
# netlist and the floorplan and scan check on the routed DEF, each beside its damaged copy, then the
# clock report, the cell mix, the SRAM paths with the assumed latency and the hold margin. Every
# step runs even after a failure, and the target fails if any step failed or a verdict is not
# SIGNOFF PASS. After a repair ECO of 1.0, SIGNOFF_STAGE=10_eco.
SIGNOFF_STAGE ?= final
SIGNOFF_ARGS ?=
OWN_CHECKS := scan-shift scan-shift-bad reset-x reset-x-bad reset-x-netlist-bad check check-routed-bad clock_report \
              cell_mix sram-paths-bad hold-margin

# Once every build is made, two sign-offs run side by side, each on SIGNOFF_JOBS cores.
SIGNOFF_JOBS ?= 7

# $(1) is the configuration, $(2) the log, $(3) the stage of the own checks, $(4) the variables of
# the build for the own checks. The own checks take no share of the parallel make's slots.
define signoff_build
	@mkdir -p $(dir $(2))
	@status=0; $(SIGNOFF) run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $(2) || status=$$?; \
	if [ $$status -ne 0 ] || ! tail -1 $(2) | grep -q '^SIGNOFF PASS'; then echo " $(1)" >> $(SIGNOFF_FAILED); fi
	@for target in $(OWN_CHECKS); do \
	    echo "=== $$target on $(3) ($(1))"; \
	    $(MAKE) -j1 --no-print-directory $$target TEST_STAGE=final CHECK_STAGE=$(3) $(4) || echo " $(1):$$target" >> $(SIGNOFF_FAILED); \
	done
endef

SIGNOFF_FAILED := build/signoff_failed.txt

signoff-base:
	$(call signoff_build,signoff/$(DESIGN).toml,$(LOG_DIR)/signoff.log,$(SIGNOFF_STAGE),)

signoff-eco:
	$(call signoff_build,signoff/$(ECO).toml,$(ECO_LOGS)/signoff.log,$(ECO_STAGE),$(ECO_VARS))

signoff-grade:
	$(call signoff_build,signoff/$(GRADE).toml,$(GRADE_BUILD)/logs/signoff.log,final,$(GRADE_VARS))

signoff-a1:
	$(call signoff_build,signoff/$(A1).toml,$(A1_LOGS)/signoff.log,$(A1_STAGE),$(A1_VARS))

signoff-compact:
	$(call signoff_build,signoff/$(COMPACT).toml,$(COMPACT_BUILD)/logs/signoff.log,$(COMPACT_STAGE),$(COMPACT_VARS))

signoff-lp:
	$(call signoff_build,signoff/$(LP).toml,$(LP_BUILD)/logs/signoff.log,$(LP_STAGE),$(LP_VARS))

# The two derivatives are built side by side, each on SIGNOFF_JOBS threads of layout, and signed
# off side by side last.
signoff: $(if $(filter final,$(SIGNOFF_STAGE)),final,eco) pause-final grade-final a1-final
	@$(MAKE) --no-print-directory -j2 --output-sync=target compact-eco lp-eco
	@mkdir -p build && rm -f $(SIGNOFF_FAILED) && touch $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory -j2 --output-sync=target signoff-base signoff-eco
	@$(MAKE) --no-print-directory -j2 --output-sync=target signoff-grade signoff-a1
	@$(MAKE) --no-print-directory -j2 --output-sync=target signoff-compact signoff-lp
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed:$$(tr -d '\n' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "signoff: SIGNOFF PASS for 1.0, 1.1, the 1.0 GHz grade, its revision A1, the compact derivative and the low-power derivative, and every own check passed on each"

.PHONY: signoff-base signoff-eco signoff-grade signoff-a1 signoff-compact signoff-lp

# CI
# The flow runs through detailed placement, which legalizes the global placement in seconds, and
# the checks look at that stage. A step that needs a flow that failed counts as failed. The ECO's
# patches must apply to a clean checkout, its sources pass the same checks as 1.0's, and its
# pause run must fail on each damaged copy, at 1.111 ns and at the grade's 1.000 ns, since the grade
# runs the same patches. Of the 1.0 GHz grade, its revision A1 and the two derivatives, CI checks
# the configuration and the bench, A1's patches must apply and its core reset run fail on each
# damaged copy, and the low-power derivative's patches must apply, its synthesized netlist be
# proved against release 1.1's sources and its grant and weight tests pass, and fail on their damaged
# copies.
# The core reset run must fail on each damaged copy of the read command's payload reset.
# The steps run in four lanes side by side once the ECO's patches are applied: 1.0's sign-off
# checks and the low-power derivative's; the ECO's and the compact derivative's, the builder's
# read window test and the payload reset's damaged copies; the ECO's damaged copies, the grade's
# checks and A1's; and
# the flow with the checks on its placed stage. Each lane writes its own log, printed whole in lane order at the end,
# and each step its result to a list that the summary counts. A sign-off lane uses CI_JOBS cores. The
# early sign-off runs beside the other checks of the placed stage, so it calls the sign-off on the
# placed DEF directly: two makes on one build folder would both refresh its stamps.
CI_TARGET := place
CI_STAGE := 5_detail_place
ci: CHECK_STAGE = $(CI_STAGE)
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants
CI_GRADE_CHECKS := lock,design,bench
CI_JOBS ?= 4
CI_LOGS := build/ci
CI_STEPS := 23

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS); \
	step() { \
	    local name=$$1 start=$$SECONDS; shift; \
	    echo "=== $$name"; \
	    if "$$@"; then echo "PASS $$name, $$((SECONDS - start)) s"; echo "PASS $$name" >> $(CI_LOGS)/steps.txt; \
	    else echo "FAIL $$name, $$((SECONDS - start)) s"; echo "FAIL $$name" >> $(CI_LOGS)/steps.txt; return 1; fi; \
	}; \
	step eco-patches $(MAKE) --no-print-directory eco-src || true; \
	( step signoff $(SIGNOFF) run signoff/$(DESIGN).toml --only $(CI_SIGNOFF_CHECKS) -j $(CI_JOBS) || true; \
	  step lp-patches $(MAKE) --no-print-directory lp-src || true; \
	  step lp-signoff $(SIGNOFF) run signoff/$(LP).toml --only $(CI_GRADE_CHECKS) -j $(CI_JOBS) --out build/signoff/$(LP) || true; \
	  step lp-proof $(MAKE) --no-print-directory lp-synth-equivalence || true; \
	  step lp-grant-test $(MAKE) --no-print-directory lp-grant-test lp-grant-test-bad || true; \
	  step lp-weight-test $(MAKE) --no-print-directory lp-weight-test lp-weight-test-bad || true \
	    ) > $(CI_LOGS)/1_signoff.log 2>&1 & \
	( step eco-signoff $(SIGNOFF) run signoff/$(ECO).toml --only $(CI_SIGNOFF_CHECKS) -j $(CI_JOBS) --out build/signoff/$(ECO) || true; \
	  step compact-signoff $(SIGNOFF) run signoff/$(COMPACT).toml --only $(CI_GRADE_CHECKS) -j $(CI_JOBS) --out build/signoff/$(COMPACT) || true; \
	  step window-test $(MAKE) --no-print-directory window-test window-test-bad || true; \
	  step reset-faults $(MAKE) --no-print-directory reset-faults || true \
	    ) > $(CI_LOGS)/2_eco.log 2>&1 & \
	( step eco-faults $(MAKE) --no-print-directory eco-faults || true; \
	  step eco-faults-1g $(MAKE) --no-print-directory eco-faults TB_PERIOD=1.000 ECO_FAULT_DIR=$(ECO_BUILD)/faults_1g || true; \
	  step grade-signoff $(SIGNOFF) run signoff/$(GRADE).toml --only $(CI_GRADE_CHECKS) -j $(CI_JOBS) --out build/signoff/$(GRADE) || true; \
	  step a1-patches $(MAKE) --no-print-directory a1-src || true; \
	  step a1-signoff $(SIGNOFF) run signoff/$(A1).toml --only $(CI_GRADE_CHECKS) -j $(CI_JOBS) --out build/signoff/$(A1) || true; \
	  step a1-faults $(MAKE) --no-print-directory a1-faults || true \
	    ) > $(CI_LOGS)/3_faults_grade.log 2>&1 & \
	( if step flow $(MAKE) --no-print-directory $(CI_TARGET); then \
	      ( step early $(EARLY_RUN) -j $(CI_JOBS) || true ) > $(CI_LOGS)/5_early.log 2>&1 & \
	      step equivalence $(MAKE) --no-print-directory equivalence EQ_STAGE=$(CI_STAGE) || true; \
	      step check $(MAKE) --no-print-directory check CHECK_STAGE=$(CI_STAGE) || true; \
	      step scan-shift $(MAKE) --no-print-directory scan-shift scan-shift-bad TEST_STAGE=$(CI_STAGE) || true; \
	      step reset-x $(MAKE) --no-print-directory reset-x reset-x-bad reset-x-netlist-bad TEST_STAGE=$(CI_STAGE) || true; \
	      wait; \
	  else \
	      for name in equivalence early check scan-shift reset-x; do echo "FAIL $$name" >> $(CI_LOGS)/steps.txt; done; \
	      echo "FAIL equivalence, early, check, scan-shift, reset-x: there is no placed design to check"; \
	  fi ) > $(CI_LOGS)/4_flow.log 2>&1 & \
	wait; \
	for log in $(CI_LOGS)/*.log; do echo "##### $$log"; cat $$log; done; \
	passed=$$(grep -c '^PASS ' $(CI_LOGS)/steps.txt || true); failed=$$(grep -c '^FAIL ' $(CI_LOGS)/steps.txt || true); \
	grep '^FAIL ' $(CI_LOGS)/steps.txt || true; \
	echo "CI took $$((SECONDS / 60)) min $$((SECONDS % 60)) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$passed -eq $(CI_STEPS) -a $$failed -eq 0

# MODELS, TESTBENCH AND TESTS
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model/model.mk is missing"; exit 1
endif

ifneq ($(wildcard tb/tb.mk),)
include tb/tb.mk
else
sim:
	@echo "tb/tb.mk is missing"; exit 1
endif

ifneq ($(wildcard tests/tests.mk),)
include tests/tests.mk
include tests/window/window.mk
endif

include flow/reports.mk
include flow/handoff.mk
include eco/eco.mk
include grades/rsch_1g.mk
include grades/rsch_1g_a1.mk
include grades/rsch_1g_a1_layout.mk
include grades/rsch_compact.mk
include grades/rsch_lp.mk

clean:
	rm -rf $(BUILD)

.PHONY: synth floorplan scan_swap global_place scan_stitch detail_place place cts global_route detail_route \
        fill route final eco gds equivalence synth-equivalence early check check-routed-bad picture clock_report cell_mix signoff ci \
        model sim clean layout-picture hold-margin sram-paths sram-paths-bad \
        handoff handoff-views handoff-check handoff-check-bad FORCE

# SIGN-OFF FEED POINTS
# The sign-off configuration includes a committed copy of the floorplan's feed points.
SOURCES_COPY := $(shell sed -n 's/^set power_sources_copy \([^ ]*\).*/\1/p' flow/settings.tcl $(FLOW_SETTINGS) | tail -1)

sources: $(RESULTS_DIR)/1_floorplan.def
	cp $(REPORTS_DIR)/power_sources.toml $(SOURCES_COPY)
.PHONY: sources
