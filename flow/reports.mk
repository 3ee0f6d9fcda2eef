# LAYOUT PICTURE
# Cells by unit, macros and pins of the final layout, and the cell density beside it.
layout-picture: $(FINAL_DEF)
	@mkdir -p $(REPORTS_DIR)
	$(PYTHON) flow/layout_picture.py --def $(FINAL_DEF) --platform $(PLATFORM_DIR) \
	    --png $(REPORTS_DIR)/layout.png --density $(REPORTS_DIR)/congestion.png

# TIMING REPORTS ON THE FINAL VIEWS
# Both read the final DEF and SPEF with one corner in each session. They only time the layout, so
# they take four threads whatever the flow's count.
REPORT_SPEF ?= $(FINAL_DIR)/$(DESIGN).spef
REPORT_INPUTS := $(FINAL_DEF) $(REPORT_SPEF)
TCLSH ?= tclsh

hold-margin sram-paths timing-classes final-classes: THREADS = 4

# A build's functional constraints are its own, and the shift mode's are shared.
mode_sdc = $(if $(filter func,$(1)),$(FUNC_SDC),constraints/$(DESIGN)_$(1).sdc)

# $(1) is the script in flow/reports, $(2) the mode, $(3) the corner, $(4) the name of the log
define run_report
	@mkdir -p $(REPORTS_DIR)
	@env DEF=$(FINAL_DEF) SPEF=$(REPORT_SPEF) SDC=$(call mode_sdc,$(2)) MODE=$(2) CORNER=$(3) \
	    PLATFORM_DIR=$(PLATFORM_DIR) REPORTS_DIR=$(REPORTS_DIR) FLOW_SETTINGS=$(FLOW_SETTINGS) \
	    $(PNR) $(PNR_FLAGS) flow/reports/$(1).tcl > $(REPORTS_DIR)/$(4).log 2>&1 \
	    || { tail -20 $(REPORTS_DIR)/$(4).log; echo "$(4): failed, log $(REPORTS_DIR)/$(4).log"; exit 1; }
	@if grep -E '$(SDC_LOG_FAULTS)' $(REPORTS_DIR)/$(4).log; then \
	    echo "$(4): the constraints name objects that are missing"; exit 1; fi
endef

# The reports read the final views as they stand and never rebuild them, because the reports' own
# thread count, handed down to the flow's stages, would start the flow again at four threads.
define report_inputs
	@for input in $(REPORT_INPUTS); do test -s $$input || { echo "$(1): $$input is missing, run make final"; exit 1; }; done
endef

# Hold at the fast corner, in each mode
hold-margin:
	$(call report_inputs,$@)
	@rm -f $(REPORTS_DIR)/hold_margin_func.txt $(REPORTS_DIR)/hold_margin_shift.txt
	$(call run_report,hold_margin,func,fast,hold_margin_func)
	$(call run_report,hold_margin,shift,fast,hold_margin_shift)
	@grep -h '^hold margin' $(REPORTS_DIR)/hold_margin_func.log $(REPORTS_DIR)/hold_margin_shift.log

# SRAM paths in mode func at each corner, then one table of both
sram-paths:
	$(call report_inputs,$@)
	@rm -f $(REPORTS_DIR)/sram_paths.txt $(foreach corner,slow fast,$(REPORTS_DIR)/sram_paths_$(corner).txt \
	    $(REPORTS_DIR)/sram_paths_$(corner).rows)
	$(call run_report,sram_paths,func,slow,sram_paths_slow)
	$(call run_report,sram_paths,func,fast,sram_paths_fast)
	@env REPORTS_DIR=$(REPORTS_DIR) $(TCLSH) flow/reports/sram_table.tcl
	@sed -n '3,10p' $(REPORTS_DIR)/sram_paths.txt

# The damaged copy of the rows takes 200 ps from the late allowance of the request SRAMs at the fast
# corner, and the table must then fail.
SRAM_BAD_DIR := $(REPORTS_DIR)/sram_paths_bad
sram-paths-bad: sram-paths
	@rm -rf $(SRAM_BAD_DIR) && mkdir -p $(SRAM_BAD_DIR)
	cp $(REPORTS_DIR)/sram_paths_slow.rows $(SRAM_BAD_DIR)/
	awk '$$1 == "request" { $$6 -= 200; $$8 -= 200 } { print }' $(REPORTS_DIR)/sram_paths_fast.rows \
	    > $(SRAM_BAD_DIR)/sram_paths_fast.rows
	! env REPORTS_DIR=$(SRAM_BAD_DIR) $(TCLSH) flow/reports/sram_table.tcl > $(SRAM_BAD_DIR)/table.log 2>&1
	@grep -q 'FAIL.*request at fast' $(SRAM_BAD_DIR)/table.log
	@echo "sram-paths-bad: the copy with 200 ps less late allowance fails, as it must"

# SETUP BY CLASS
# Worst setup slack and endpoint counts of each class of paths, on a layout stage with the flow's
# wire estimate (CLASS_STAGE) or on the final views with REPORT_SPEF, such as the sign-off's.
CLASS_STAGE ?= 5_detail_place

# The stage is read as it stands and never rebuilt here, because this target's thread count would
# start the flow again.
timing-classes:
	@test -s $(RESULTS_DIR)/$(CLASS_STAGE).odb || { echo "timing-classes: no $(CLASS_STAGE) database"; exit 1; }
	@mkdir -p $(REPORTS_DIR)
	@env PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(RESULTS_DIR) REPORTS_DIR=$(REPORTS_DIR) SDC=$(FUNC_SDC) \
	    THREADS=$(THREADS) FLOW_SETTINGS=$(FLOW_SETTINGS) CLASS_STAGE=$(CLASS_STAGE) \
	    $(PNR) $(PNR_FLAGS) flow/reports/stage_classes.tcl > $(REPORTS_DIR)/classes_$(CLASS_STAGE).log 2>&1 \
	    || { tail -20 $(REPORTS_DIR)/classes_$(CLASS_STAGE).log; exit 1; }
	@if grep -E '$(SDC_LOG_FAULTS)' $(REPORTS_DIR)/classes_$(CLASS_STAGE).log; then \
	    echo "timing-classes: the constraints name objects that are missing"; exit 1; fi
	@cat $(REPORTS_DIR)/classes_$(CLASS_STAGE).txt

final-classes:
	$(call report_inputs,$@)
	$(call run_report,final_classes,func,slow,classes_final_slow)
	@cat $(REPORTS_DIR)/classes_final_slow.txt

.PHONY: timing-classes final-classes

# GRANT PATHS OF 1.0 AND THE ECO
# The worst grant paths of the ECO and the same pairs in 1.0, timed at SS on each build's final DEF
# with the SPEF that the sign-off extracted from it, then the ECO again with 1.0's masters, with
# 1.0's parasitics on the nets whose pins are unchanged, and with both. OpenROAD times them, because
# on these endpoints the router's own timer differs from the sign-off by up to 9 ps.
COMPARE_DIR ?= build/path_compare
COMPARE_SIGNOFF ?= build/signoff
COMPARE_PATHS ?= 10
COMPARE_ENDPOINTS ?= ^u_matcher\.g_bank\[[0-9]+\]\.u_grant\.grant_queue.*/D$$
COMPARE_BASE_DEF ?= build/$(DESIGN)/final/$(DESIGN).def
COMPARE_ECO_DEF ?= build/$(ECO)/final/$(DESIGN).def
COMPARE_SESSION = env PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(FUNC_SDC) PATH_COUNT=$(COMPARE_PATHS) \
    ENDPOINT_PATTERN='$(COMPARE_ENDPOINTS)'

path-compare:
	@mkdir -p $(COMPARE_DIR)
	$(PYTHON) flow/path_compare.py prepare --base-def $(COMPARE_BASE_DEF) --eco-def $(COMPARE_ECO_DEF) \
	    --base-spef $(COMPARE_SIGNOFF)/$(DESIGN)/parasitics/SS.spef --platform $(PLATFORM_DIR) --out-dir $(COMPARE_DIR)
	$(COMPARE_SESSION) DEF=$(COMPARE_ECO_DEF) SPEF=$(COMPARE_SIGNOFF)/$(ECO)/parasitics/SS.spef CASE=eco \
	    MASTERS=$(COMPARE_DIR)/masters_of_1.0.txt OVERLAY_SPEF=$(COMPARE_DIR)/overlay_1.0.spef OUT=$(COMPARE_DIR)/eco.dump \
	    $(OPENROAD) -no_init -no_splash -threads 4 -exit flow/path_compare.tcl > $(COMPARE_DIR)/eco.log 2>&1 \
	    || { tail -20 $(COMPARE_DIR)/eco.log; exit 1; }
	@if grep -E '$(SDC_LOG_FAULTS)' $(COMPARE_DIR)/eco.log; then echo "path-compare: missing objects in the ECO's session"; exit 1; fi
	$(COMPARE_SESSION) DEF=$(COMPARE_BASE_DEF) SPEF=$(COMPARE_SIGNOFF)/$(DESIGN)/parasitics/SS.spef CASE=base \
	    PAIRS=$(COMPARE_DIR)/eco.dump OUT=$(COMPARE_DIR)/base.dump \
	    $(OPENROAD) -no_init -no_splash -threads 4 -exit flow/path_compare.tcl > $(COMPARE_DIR)/base.log 2>&1 \
	    || { tail -20 $(COMPARE_DIR)/base.log; exit 1; }
	@if grep -E '$(SDC_LOG_FAULTS)' $(COMPARE_DIR)/base.log; then echo "path-compare: missing objects in 1.0's session"; exit 1; fi
	$(PYTHON) flow/path_compare.py table --layouts $(COMPARE_DIR)/layouts.json --base $(COMPARE_DIR)/base.dump \
	    --eco $(COMPARE_DIR)/eco.dump --signoff-base $(COMPARE_SIGNOFF)/$(DESIGN)/timing/func/SS/sta.tsv \
	    --signoff-eco $(COMPARE_SIGNOFF)/$(ECO)/timing/func/SS/sta.tsv \
	    --command "make path-compare COMPARE_PATHS=$(COMPARE_PATHS)" --out $(COMPARE_DIR)/path_compare.txt

.PHONY: path-compare

# POWER FOR THE CHIP'S BUDGET
# The sign-off's total counts the SRAMs twice, by their models and at the assumed figures. The split
# reads each build's last whole sign-off.
POWER_BUILDS := rsch rsch_pause rsch_1g rsch_1g_a1

power-split:
	$(PYTHON) flow/power_split.py $(foreach build,$(POWER_BUILDS),$(build)=signoff/$(build).toml=build/signoff/$(build))

.PHONY: power-split

# STATIC DROP AGAINST THE BUMP OFFSET
# The drop of both nets at every y offset of the bump arrays on a stage (CHECK_STAGE), at the
# default activity or with a sign-off's power table (POWER_TSV). A stage before placement gets a
# quick placement in memory. The stage is read as it stands and never rebuilt here.
POWER_TSV ?=
IR_STAGE_DB = $(RESULTS_DIR)/$(CHECK_STAGE).odb

ir-offsets ir-offsets-bad: THREADS = 4

# $(1) is the reports folder, $(2) the settings
define run_ir_offsets
env STAGE_DB=$(IR_STAGE_DB) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(RESULTS_DIR) REPORTS_DIR=$(1) \
	    SDC=$(FUNC_SDC) THREADS=$(THREADS) FLOW_SETTINGS=$(2) POWER_TSV=$(POWER_TSV) \
	    $(PNR) $(PNR_FLAGS) flow/reports/ir_offsets.tcl > $(1)/ir_offsets.log 2>&1
endef

ir-offsets:
	@test -s $(IR_STAGE_DB) || { echo "ir-offsets: no $(CHECK_STAGE) database"; exit 1; }
	@mkdir -p $(REPORTS_DIR)
	@$(call run_ir_offsets,$(REPORTS_DIR),$(FLOW_SETTINGS)) \
	    || { tail -20 $(REPORTS_DIR)/ir_offsets.log; echo "ir-offsets: failed, log $(REPORTS_DIR)/ir_offsets.log"; exit 1; }
	@if grep -E '$(SDC_LOG_FAULTS)' $(REPORTS_DIR)/ir_offsets.log; then \
	    echo "ir-offsets: the constraints name objects that are missing"; exit 1; fi
	@cat $(REPORTS_DIR)/ir_offsets.txt

# A bump pitch of 400 um leaves one pad of each net on the block (of VSS only the quarter over the
# south-west corner), and offset 0 must then fail the limit on VDD.
IR_BAD_DIR = $(REPORTS_DIR)/ir_offsets_bad

ir-offsets-bad:
	@test -s $(IR_STAGE_DB) || { echo "ir-offsets-bad: no $(CHECK_STAGE) database"; exit 1; }
	@rm -rf $(IR_BAD_DIR) && mkdir -p $(IR_BAD_DIR)
	@{ $(if $(FLOW_SETTINGS),echo 'source $(FLOW_SETTINGS)';) echo 'set bump_pitch 400.0'; echo 'set bump_offsets_y 0'; } \
	    > $(IR_BAD_DIR)/settings.tcl
	! $(call run_ir_offsets,$(IR_BAD_DIR),$(IR_BAD_DIR)/settings.tcl)
	@grep -q '^FAIL dy 0 um: VDD drops .* over the .* limit' $(IR_BAD_DIR)/ir_offsets.txt \
	    || { tail -20 $(IR_BAD_DIR)/ir_offsets.log; echo "ir-offsets-bad: no drop fault on VDD"; exit 1; }
	@grep '^FAIL' $(IR_BAD_DIR)/ir_offsets.txt
	@echo "ir-offsets-bad: one pad of each net fails the drop limit, as it must"

.PHONY: ir-offsets ir-offsets-bad

# CONGESTION MAP
# Usage of the global routes by layer and by region of the floorplan, with a heat map, on a stage
# from 7_global_route on. The stage is read as it stands and never rebuilt here.
CONGESTION_PREFIX = $(REPORTS_DIR)/congestion_$(CHECK_STAGE)

congestion-map:
	@test -s $(RESULTS_DIR)/$(CHECK_STAGE).odb || { echo "congestion-map: no $(CHECK_STAGE) database"; exit 1; }
	@mkdir -p $(REPORTS_DIR)
	@env STAGE_DB=$(RESULTS_DIR)/$(CHECK_STAGE).odb PLATFORM_DIR=$(PLATFORM_DIR) REPORTS_DIR=$(REPORTS_DIR) \
	    FLOW_SETTINGS=$(FLOW_SETTINGS) THREADS=$(THREADS) \
	    $(PNR) $(PNR_FLAGS) flow/reports/congestion_map.tcl > $(CONGESTION_PREFIX).log 2>&1 \
	    || { tail -5 $(CONGESTION_PREFIX).log; echo "congestion-map: failed, log $(CONGESTION_PREFIX).log"; exit 1; }
	$(PYTHON) flow/congestion_map.py --geometry $(CONGESTION_PREFIX).geometry --segments $(CONGESTION_PREFIX).segments \
	    --report $(CONGESTION_PREFIX).txt --table $(CONGESTION_PREFIX).tsv --png $(CONGESTION_PREFIX).png \
	    --layers-png $(CONGESTION_PREFIX)_layers.png
	@sed -n '/^DERATED USAGE BY REGION/,/^GCELLS AT/{/^GCELLS AT/!p}' $(CONGESTION_PREFIX).txt

.PHONY: congestion-map

# COST OF THE SPARE CELLS
# The worst setup path of each class in the compact derivative with its spare groups and without,
# each build timed at SS on its final DEF with its own SPEF, then the worst path of each class timed
# again in the other build and compared point by point where the worst slacks differ by more than
# SPARE_COST_LIMIT. OpenROAD times them, as for the grant paths above. Both builds share the global
# placement, since the spares are placed after it, so its cells are the ones paired by name.
SPARE_COST_SPARED_DEF ?= $(COMPACT_BUILD)/final/$(DESIGN).def
SPARE_COST_BARE_DEF ?= $(COMPACT_BARE_BUILD)/final/$(DESIGN).def
SPARE_COST_SPARED_SPEF ?= build/signoff/$(COMPACT)/parasitics/SS.spef
SPARE_COST_BARE_SPEF ?= build/signoff/$(COMPACT)_bare/parasitics/SS.spef
SPARE_COST_PLACED_DEF ?= $(COMPACT_BARE_BUILD)/pnr/3_global_place.def

# The sign-off's own setup tables, to check the sessions against. Set both empty with the flow's SPEFs.
SPARE_COST_SPARED_STA ?= build/signoff/$(COMPACT)/timing/func/SS/sta.tsv
SPARE_COST_BARE_STA ?= build/signoff/$(COMPACT)_bare/timing/func/SS/sta.tsv
SPARE_COST_ENDPOINTS ?= .
SPARE_COST_LIMIT ?= 5
SPARE_COST_DIR = $(COMPACT_BUILD)/reports/spare_cost
SPARE_COST_SESSION = env PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(FUNC_SDC) MODE=func CORNER=slow REPORTS_DIR=$(SPARE_COST_DIR) \
    ENDPOINT_PATTERN='$(SPARE_COST_ENDPOINTS)'

# $(1) is the build, $(2) its DEF, $(3) its SPEF, $(4) the other build's dump whose pairs are timed,
# $(5) the name of the dump
define spare_cost_session
	$(SPARE_COST_SESSION) CASE=$(1) DEF=$(2) SPEF=$(3) PAIRS=$(4) OUT=$(SPARE_COST_DIR)/$(5).dump \
	    $(OPENROAD) -no_init -no_splash -threads 4 -exit flow/spare_cost.tcl > $(SPARE_COST_DIR)/$(5).log 2>&1 \
	    || { tail -20 $(SPARE_COST_DIR)/$(5).log; echo "spare-cost: the $(5) session failed, log $(SPARE_COST_DIR)/$(5).log"; exit 1; }
	@if grep -E '$(SDC_LOG_FAULTS)' $(SPARE_COST_DIR)/$(5).log; then echo "spare-cost: missing objects in the $(5) session"; exit 1; fi
endef

spare-cost:
	@for input in $(SPARE_COST_SPARED_DEF) $(SPARE_COST_BARE_DEF) $(SPARE_COST_PLACED_DEF) $(SPARE_COST_SPARED_SPEF) \
	    $(SPARE_COST_BARE_SPEF) $(SPARE_COST_SPARED_STA) $(SPARE_COST_BARE_STA); do \
	    test -s $$input || { echo "spare-cost: $$input is missing or empty"; exit 1; }; done
	@rm -rf $(SPARE_COST_DIR) && mkdir -p $(SPARE_COST_DIR)
	$(call spare_cost_session,spared,$(SPARE_COST_SPARED_DEF),$(SPARE_COST_SPARED_SPEF),,spared)
	$(call spare_cost_session,bare,$(SPARE_COST_BARE_DEF),$(SPARE_COST_BARE_SPEF),$(SPARE_COST_DIR)/spared.dump,bare)
	$(call spare_cost_session,spared,$(SPARE_COST_SPARED_DEF),$(SPARE_COST_SPARED_SPEF),$(SPARE_COST_DIR)/bare.dump,spared_pairs)
	$(PYTHON) flow/spare_cost.py --spared-def $(SPARE_COST_SPARED_DEF) --bare-def $(SPARE_COST_BARE_DEF) \
	    --placed-def $(SPARE_COST_PLACED_DEF) \
	    --spared $(SPARE_COST_DIR)/spared.dump --bare $(SPARE_COST_DIR)/bare.dump \
	    --spared-pairs $(SPARE_COST_DIR)/spared_pairs.dump --limit $(SPARE_COST_LIMIT) \
	    $(if $(SPARE_COST_SPARED_STA),--signoff-spared $(SPARE_COST_SPARED_STA)) \
	    $(if $(SPARE_COST_BARE_STA),--signoff-bare $(SPARE_COST_BARE_STA)) \
	    --command "make spare-cost SPARE_COST_SPARED_SPEF=$(SPARE_COST_SPARED_SPEF) SPARE_COST_BARE_SPEF=$(SPARE_COST_BARE_SPEF)" \
	    --out $(COMPACT_BUILD)/reports/spare_cost.txt

.PHONY: spare-cost

# POWER BY PART AND UNIT
# The sign-off's power of a build's final views split into flops, clock tree, clock gates and the
# rest, by unit and by level of the clock tree, from the sign-off's power and activity tables and
# the final netlist. With POWER_BASE_SIGNOFF an earlier build is set beside it, before and after.
POWER_SIGNOFF ?= build/signoff/$(notdir $(BUILD))
POWER_NETLIST ?= $(FINAL_DIR)/$(DESIGN).v
POWER_BASE_SIGNOFF ?=
POWER_BASE_NETLIST ?= build/$(notdir $(POWER_BASE_SIGNOFF))/final/$(DESIGN).v

# Both read the sign-off's files and the netlist as they stand, and never rebuild them.
power-table:
	@mkdir -p $(REPORTS_DIR)
	$(PYTHON) flow/power_table.py $(POWER_SIGNOFF) $(POWER_NETLIST) \
	    $(if $(POWER_BASE_SIGNOFF),--base $(POWER_BASE_SIGNOFF) $(POWER_BASE_NETLIST)) --out $(REPORTS_DIR)/power_table.txt

# One damaged copy lacks the clock activity of a flop and the other has a flop's row of the power
# table cut short, and the table must fail on each.
POWER_BAD_DIR = $(REPORTS_DIR)/power_table_bad

power-table-bad:
	@rm -rf $(POWER_BAD_DIR) && mkdir -p $(POWER_BAD_DIR)/clock/{power,activity} $(POWER_BAD_DIR)/row/{power,activity}
	ln -s $(abspath $(POWER_SIGNOFF))/power/instances.tsv $(POWER_BAD_DIR)/clock/power/
	awk '!cut && /\\\$$_[A-Za-z0-9_]*\.CLK\)"/ { cut = 1; print FILENAME ": cut " $$2 > "/dev/stderr"; next } { print }' \
	    $(POWER_SIGNOFF)/activity/activity.tcl > $(POWER_BAD_DIR)/clock/activity/activity.tcl
	! $(PYTHON) flow/power_table.py $(POWER_BAD_DIR)/clock $(POWER_NETLIST) > $(POWER_BAD_DIR)/clock.log 2>&1
	@grep -q 'flop .* has no CLK activity' $(POWER_BAD_DIR)/clock.log || { cat $(POWER_BAD_DIR)/clock.log; exit 1; }
	ln -s $(abspath $(POWER_SIGNOFF))/activity/activity.tcl $(POWER_BAD_DIR)/row/activity/
	awk -F '\t' -v OFS='\t' '!cut && /\$$_/ { cut = 1; NF = 5 } { print }' $(POWER_SIGNOFF)/power/instances.tsv \
	    > $(POWER_BAD_DIR)/row/power/instances.tsv
	! $(PYTHON) flow/power_table.py $(POWER_BAD_DIR)/row $(POWER_NETLIST) > $(POWER_BAD_DIR)/row.log 2>&1
	@grep -q 'instances.tsv:[0-9]*: the line does not parse' $(POWER_BAD_DIR)/row.log || { cat $(POWER_BAD_DIR)/row.log; exit 1; }
	@cat $(POWER_BAD_DIR)/clock.log $(POWER_BAD_DIR)/row.log
	@echo "power-table-bad: both damaged copies fail, as they must"

.PHONY: power-table power-table-bad

# CLOCK TREE PICTURE
# The clock network of a build's final views, free-running and gated parts apart, gates marked.
clock-tree-picture:
	@mkdir -p $(REPORTS_DIR)
	$(PYTHON) flow/clock_tree_picture.py --def $(FINAL_DEF) --netlist $(FINAL_DIR)/$(DESIGN).v \
	    --platform $(PLATFORM_DIR) --png $(REPORTS_DIR)/clock_tree.png

.PHONY: clock-tree-picture

# CORE RESET INTO FLOPS WITHOUT RESET
# The synthesized netlist by default; REACH_NETLIST names another.
REACH_NETLIST ?= $(NETLIST)

reset-reach:
	@test -s $(REACH_NETLIST) || { echo "reset-reach: no netlist $(REACH_NETLIST)"; exit 1; }
	@env LIBERTY="$(LIBERTY)" NETLIST=$(REACH_NETLIST) DESIGN=$(DESIGN) \
	    sta -no_init -no_splash -exit flow/reports/reset_reach.tcl 2>&1 | grep '^reset-reach' ; \
	    exit $${PIPESTATUS[0]}

.PHONY: reset-reach
