# QUEUE PAUSE ECO ON RELEASE 1.0'S ROUTED DATABASE
# The stages that carried the change into 1.0's final database as an ECO, with the list of the
# cells that its sweep removed. The layout of 1.1 is now a run of its own, so this file is not
# included; it runs with eco/eco.mk at the commit that the README names.

# SYNTHESIS
# 1.0's script, libraries and constraints, on the patched sources.
$(ECO_STAMPS)/synth.sum: $(ECO_SRC)/patched FORCE
	$(call stamp,$(SYNTH_VERSION) $(notdir $(LIBERTY)),design.json $(ECO_RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT))

$(ECO_NETLIST): private SYNTH_DIR := $(ECO_BUILD)/synth
$(ECO_NETLIST): private SYNTH_REPORTS := $(ECO_REPORTS)/synth
$(ECO_NETLIST): private LOG_DIR := $(ECO_LOGS)
$(ECO_NETLIST): private RTL_FILES := $(ECO_RTL_FILES)
$(ECO_NETLIST): $(ECO_STAMPS)/synth.sum
	$(run_synthesis)

eco-synth: $(ECO_NETLIST)

.PHONY: eco-src eco-synth

# CHANGE OF THE NETLIST
# The cones are found against 1.0's synthesized netlist and its routed design.
ECO_CHANGE := $(ECO_RESULTS)/eco_change.tcl

$(ECO_STAMPS)/cones.sum: $(ECO_NETLIST) $(BASE_NETLIST) $(BASE_FINAL_DEF) FORCE
	$(call stamp,cones,$(ECO_NETLIST) $(BASE_NETLIST) $(BASE_FINAL_DEF) flow/eco_cones.py)

$(ECO_CHANGE): $(ECO_STAMPS)/cones.sum
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(PYTHON) flow/eco_cones.py --old $(BASE_NETLIST) --new $(ECO_NETLIST) --routed-def $(BASE_FINAL_DEF) \
	    --platform $(PLATFORM_DIR) -o $@ --report $(ECO_REPORTS)/eco_cones.txt

eco-cones: $(ECO_CHANGE)

# LAYOUT STAGES
# $(1) is the stage, $(2) its script in flow/, $(3) the inputs that the stamp covers
define eco_stage
$(ECO_STAMPS)/$(1).sum: $(3) FORCE
	$$(call stamp,$$(PNR_SETTINGS),$(3) $$(FUNC_SDC) $$(FLOW_COMMON) flow/$(2).tcl)

$(ECO_RESULTS)/$(1).odb $(ECO_RESULTS)/$(1).def &: private RESULTS_DIR := $(ECO_RESULTS)
$(ECO_RESULTS)/$(1).odb $(ECO_RESULTS)/$(1).def &: private REPORTS_DIR := $(ECO_REPORTS)
$(ECO_RESULTS)/$(1).odb $(ECO_RESULTS)/$(1).def &: private LOG_DIR := $(ECO_LOGS)
$(ECO_RESULTS)/$(1).odb $(ECO_RESULTS)/$(1).def &: private NETLIST := $(ECO_NETLIST)
$(ECO_RESULTS)/$(1).odb $(ECO_RESULTS)/$(1).def &: $(ECO_STAMPS)/$(1).sum
	$$(call run_stage,$(2),$(1))

$(2): $(ECO_RESULTS)/$(1).def
endef

$(eval $(call eco_stage,11_eco_netlist,eco_netlist,$(BASE_FINAL_DB) $(ECO_CHANGE) $(BASE_CHAINS)))

.PHONY: eco-cones eco_netlist
$(eval $(call eco_stage,12_eco_repair,eco_repair,$(ECO_RESULTS)/11_eco_netlist.odb $(STAGE_TIMING) flow/eco_common.tcl tools/eco_repair.tcl))
.PHONY: eco_repair
$(eval $(call eco_stage,13_eco_route,eco_route,$(ECO_RESULTS)/12_eco_repair.odb $(STAGE_TIMING) flow/eco_common.tcl tools/eco_repair.tcl))
$(eval $(call eco_stage,14_eco_fix,eco_fix,$(ECO_RESULTS)/13_eco_route.odb $(STAGE_TIMING) $(FINAL_VIEWS) flow/eco_common.tcl tools/eco_repair.tcl))

# GDS
ECO_FINAL_DEF := $(ECO_BUILD)/final/$(DESIGN).def
ECO_GDS := $(ECO_BUILD)/final/$(DESIGN).gds

$(ECO_STAMPS)/gds.sum: FORCE
	$(call stamp,merge,$(ECO_FINAL_DEF) flow/merge_gds.py)

$(ECO_GDS): $(ECO_STAMPS)/gds.sum
	@echo "gds: merging $(ECO_FINAL_DEF), log $(ECO_LOGS)/merge_gds.log"
	@$(PYTHON) flow/merge_gds.py --def $(ECO_FINAL_DEF) --gds $@ --platform $(PLATFORM_DIR) \
	    > $(ECO_LOGS)/merge_gds.log 2>&1 || { tail -20 $(ECO_LOGS)/merge_gds.log; exit 1; }

eco-final: $(ECO_RESULTS)/14_eco_fix.def
	@$(MAKE) --no-print-directory $(ECO_GDS)

.PHONY: eco_route eco_fix eco-final

# CELLS REMOVED BY THE SWEEP
# The sign-off's frozen placement lists each removed cell of 1.0 under except. The list is written
# from the netlist stage's report into a file of its own that the ECO configuration includes.
eco-except: $(ECO_RESULTS)/11_eco_netlist.def
	@{ echo "# Written by make eco-except from the ECO netlist stage's report: the gates of 1.0 that the"; \
	   echo "# sweep removed once the change left them without a load."; \
	   echo "[frozen]"; \
	   echo "except = ["; \
	   awk '/^  removed / { printf "    '"'"'%s'"'"',\n", $$2 }' $(ECO_REPORTS)/11_eco_netlist.txt; \
	   echo "]"; } > signoff/$(ECO)_removed.toml
	@echo "eco-except: $$(grep -c "^    '" signoff/$(ECO)_removed.toml) removed cells listed in signoff/$(ECO)_removed.toml"

.PHONY: eco-except

