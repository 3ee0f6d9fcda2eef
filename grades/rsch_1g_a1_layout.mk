# 1.0 GHZ GRADE, REVISION A1, LAYOUT
# The change is made in metal on the grade's routed database (A0). The patched sources are
# synthesized with the grade's settings, the registers whose reset value changed are found against
# the grade's netlist, their D inputs are rebuilt from A0's spare cells, and only the nets whose pins
# changed are routed again, with every other wire held.
A1_RTL_FILES ?= $(addprefix $(A1_SRC)/,$(call design_list,files))
A1_NETLIST := $(A1_BUILD)/synth/$(DESIGN).v
A1_REPORTS := $(A1_BUILD)/reports
A1_RESULTS := $(A1_BUILD)/pnr
A1_FINAL_DEF := $(A1_BUILD)/final/$(DESIGN).def
A1_GDS := $(A1_BUILD)/final/$(DESIGN).gds
A1_FLOW_COMMON := flow/common.tcl flow/settings.tcl flow/spares.tcl $(GRADE_SETTINGS)
GRADE_NETLIST := $(GRADE_BUILD)/synth/$(DESIGN).v
GRADE_FINAL_DB := $(GRADE_BUILD)/pnr/final.odb
GRADE_SPARES := $(GRADE_BUILD)/pnr/spares.tsv

# Register whose output is the synchronous reset of the changed bits
A1_RESET_REGISTER := u_core_reset.rst

# SYNTHESIS
$(A1_STAMPS)/synth.sum: $(A1_SRC)/patched FORCE
	$(call stamp,$(SYNTH_VERSION) $(notdir $(LIBERTY)),$(A1_JSON) $(A1_RTL_FILES) $(GRADE_SDC) $(SYNTH_SCRIPT))

$(A1_NETLIST): private SYNTH_DIR := $(A1_BUILD)/synth
$(A1_NETLIST): private SYNTH_REPORTS := $(A1_REPORTS)/synth
$(A1_NETLIST): private LOG_DIR := $(A1_LOGS)
$(A1_NETLIST): private RTL_FILES := $(A1_RTL_FILES)
$(A1_NETLIST): private FUNC_SDC := $(GRADE_SDC)
$(A1_NETLIST): $(A1_STAMPS)/synth.sum
	$(run_synthesis)

a1-synth: $(A1_NETLIST)

# CHANGED BITS
A1_CHANGE := $(A1_RESULTS)/metal_eco_change.tcl

$(A1_STAMPS)/change.sum: $(A1_NETLIST) FORCE
	$(call stamp,$(A1_RESET_REGISTER),$(A1_NETLIST) $(GRADE_NETLIST) flow/metal_eco_change.py flow/eco_cones.py)

$(A1_CHANGE): $(A1_STAMPS)/change.sum
	@mkdir -p $(A1_RESULTS) $(A1_REPORTS)
	$(PYTHON) flow/metal_eco_change.py --old $(GRADE_NETLIST) --new $(A1_NETLIST) --reset $(A1_RESET_REGISTER) \
	    --platform $(PLATFORM_DIR) -o $@ --report $(A1_REPORTS)/metal_eco_change.txt

a1-change: $(A1_CHANGE)

# LAYOUT STAGES
# Each stage runs on A1's folders with the grade's settings and constraints.
define a1_private
$(1): private RESULTS_DIR := $(A1_RESULTS)
$(1): private REPORTS_DIR := $(A1_REPORTS)
$(1): private LOG_DIR := $(A1_LOGS)
$(1): private NETLIST := $(A1_NETLIST)
$(1): private FUNC_SDC := $(GRADE_SDC)
$(1): private FLOW_SETTINGS := $(GRADE_SETTINGS)
endef

$(A1_STAMPS)/11_metal_netlist.sum: $(A1_CHANGE) FORCE
	$(call stamp,$(PNR_SETTINGS),$(GRADE_FINAL_DB) $(GRADE_SPARES) $(A1_CHANGE) $(GRADE_SDC) $(A1_FLOW_COMMON) flow/metal_eco_netlist.tcl)

$(eval $(call a1_private,$(A1_RESULTS)/11_metal_netlist.odb $(A1_RESULTS)/11_metal_netlist.def))
$(A1_RESULTS)/11_metal_netlist.odb $(A1_RESULTS)/11_metal_netlist.def &: $(A1_STAMPS)/11_metal_netlist.sum
	$(call run_stage,metal_eco_netlist,11_metal_netlist)

# The changed nets are routed in a session of their own, their wiring is spliced into the netlist
# stage's DEF, and that becomes the stage's database.
$(A1_STAMPS)/12_metal_route.sum: $(A1_RESULTS)/11_metal_netlist.def FORCE
	$(call stamp,$(PNR_SETTINGS),$(A1_RESULTS)/11_metal_netlist.def $(A1_RESULTS)/metal_eco_nets.txt $(GRADE_SDC) \
	    $(A1_FLOW_COMMON) flow/metal_eco_route.tcl flow/metal_eco_splice.py flow/metal_eco_load.tcl)

$(eval $(call a1_private,$(A1_RESULTS)/12_metal_route.odb $(A1_RESULTS)/12_metal_route.def))
$(A1_RESULTS)/12_metal_route.odb $(A1_RESULTS)/12_metal_route.def &: $(A1_STAMPS)/12_metal_route.sum
	@echo "12_metal_route: $(PNR_VERSION), $(THREADS) threads, log $(A1_LOGS)/12_metal_route.log"
	@env PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(A1_RESULTS) REPORTS_DIR=$(A1_REPORTS) THREADS=$(THREADS) \
	    FLOW_SETTINGS=$(GRADE_SETTINGS) $(PNR) $(PNR_FLAGS) flow/metal_eco_route.tcl > $(A1_LOGS)/12_metal_route.log 2>&1 \
	    || { tail -40 $(A1_LOGS)/12_metal_route.log; exit 1; }
	@$(PYTHON) flow/metal_eco_splice.py --netlist-def $(A1_RESULTS)/11_metal_netlist.def \
	    --routed-def $(A1_RESULTS)/12_metal_route_scratch.def --nets $(A1_RESULTS)/metal_eco_nets.txt \
	    -o $(A1_RESULTS)/12_metal_route_spliced.def
	@env DESIGN=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(A1_RESULTS) REPORTS_DIR=$(A1_REPORTS) \
	    NETLIST=$(A1_NETLIST) SDC=$(GRADE_SDC) THREADS=$(THREADS) FLOW_SETTINGS=$(GRADE_SETTINGS) \
	    $(PNR) $(PNR_FLAGS) flow/metal_eco_load.tcl >> $(A1_LOGS)/12_metal_route.log 2>&1 \
	    || { tail -40 $(A1_LOGS)/12_metal_route.log; exit 1; }
	@test -s $(A1_RESULTS)/12_metal_route.odb && test -s $(A1_RESULTS)/12_metal_route.def

$(A1_STAMPS)/13_metal_final.sum: $(A1_RESULTS)/12_metal_route.odb FORCE
	$(call stamp,$(PNR_SETTINGS),$(A1_RESULTS)/12_metal_route.odb $(GRADE_SDC) $(A1_FLOW_COMMON) flow/metal_eco_final.tcl \
	    $(STAGE_TIMING) $(FINAL_VIEWS))

$(eval $(call a1_private,$(A1_RESULTS)/13_metal_final.odb $(A1_RESULTS)/13_metal_final.def))
$(A1_RESULTS)/13_metal_final.odb $(A1_RESULTS)/13_metal_final.def &: $(A1_STAMPS)/13_metal_final.sum
	$(call run_stage,metal_eco_final,13_metal_final)

# GDS
$(A1_STAMPS)/gds.sum: FORCE
	$(call stamp,merge,$(A1_FINAL_DEF) flow/merge_gds.py)

$(A1_GDS): $(A1_STAMPS)/gds.sum
	@echo "gds: merging $(A1_FINAL_DEF), log $(A1_LOGS)/merge_gds.log"
	@$(PYTHON) flow/merge_gds.py --def $(A1_FINAL_DEF) --gds $@ --platform $(PLATFORM_DIR) \
	    > $(A1_LOGS)/merge_gds.log 2>&1 || { tail -20 $(A1_LOGS)/merge_gds.log; exit 1; }

# The grade's own make builds A0 first, since its stages live in the grade's sub-make.
a1-final:
	@$(MAKE) --no-print-directory grade-final
	@$(MAKE) --no-print-directory $(A1_RESULTS)/13_metal_final.def
	@$(MAKE) --no-print-directory $(A1_GDS)

.PHONY: a1-synth a1-change a1-final

# OWN CHECKS AND HAND-OFF OF A1
# make a1-TARGET runs TARGET of the checks or the hand-off on A1's build, as grade-TARGET does on the
# grade's. The chains are A0's, which A1 leaves as they are, and A1's Liberty models are compared
# with A0's. BUILD is an absolute path because the flow's own rules for a build's stamps, netlist
# and GDS would otherwise name the same files as A1's rules above, and make would warn of each.
A1_STAGE := 13_metal_final
A1_VARS := BUILD=$(abspath $(A1_BUILD)) RESULTS_DIR=$(A1_RESULTS) RTL_FILES="$(A1_RTL_FILES)" FUNC_SDC=$(GRADE_SDC) \
    FLOW_SETTINGS=$(GRADE_SETTINGS) SIGNOFF_CONFIG=signoff/$(A1).toml UTILIZATION_MAX=$(GRADE_UTILIZATION_MAX) \
    CHAIN_LIST=$(GRADE_BUILD)/reports/scan_chains.tsv
A1_HANDOFF_VARS := $(A1_VARS) SIGNOFF_STAGE=$(A1_STAGE) LIBERTY_BASE=$(GRADE_BUILD)/handoff

a1-%: $(A1_SRC)/patched
	@$(MAKE) --no-print-directory $* $(A1_VARS)

# TIMING OF THE CHANGED BITS
# Setup and hold at the D pin of each changed bit, on A0's final views and on A1's.
a1-bit-timing: $(A1_CHANGE)
	@for build in $(GRADE_BUILD) $(A1_BUILD); do \
	    for corner in slow fast; do \
	        env DEF=$$build/final/$(DESIGN).def SPEF=$$build/final/$(DESIGN).spef SDC=$(GRADE_SDC) MODE=func \
	            CORNER=$$corner CHANGE=$(A1_CHANGE) PLATFORM_DIR=$(PLATFORM_DIR) REPORTS_DIR=$$build/reports \
	            FLOW_SETTINGS=$(GRADE_SETTINGS) $(PNR) -no_init -no_splash -exit -threads 4 flow/reports/changed_bits.tcl \
	            > $$build/reports/changed_bits_$$corner.log 2>&1 || { tail -5 $$build/reports/changed_bits_$$corner.log; exit 1; }; \
	    done; \
	done
	@paste $(GRADE_BUILD)/reports/changed_bits_slow.txt $(A1_BUILD)/reports/changed_bits_slow.txt \
	    $(GRADE_BUILD)/reports/changed_bits_fast.txt $(A1_BUILD)/reports/changed_bits_fast.txt | cut -f 1,2,5,8,11

.PHONY: a1-bit-timing
