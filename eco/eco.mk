# QUEUE PAUSE ECO
# The change is made on release 1.0's routed database. The patches in eco/ are applied to a copy of
# the sources under the ECO's build folder, which is synthesized with 1.0's settings, and the
# netlist change is then carried into 1.0's final database by the ECO stages below.
ECO := rsch_pause
ECO_BUILD := build/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_RESULTS := $(ECO_BUILD)/pnr
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_JSON := eco/$(ECO).json
BASE_BUILD := build/$(DESIGN)
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(call design_list,files))
ECO_NETLIST := $(ECO_BUILD)/synth/$(DESIGN).v

# PATCHED SOURCES
$(ECO_STAMPS)/src.sum: FORCE
	$(call stamp,patch,$(ECO_PATCHES) $(call design_list,files) $(wildcard model/* tb/*))

$(ECO_SRC)/patched: $(ECO_STAMPS)/src.sum
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) $(ECO_LOGS)
	@cp -r rtl model tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco-src: $$patch"; \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch > $(ECO_LOGS)/$$(basename $$patch).log 2>&1 \
	        || { cat $(ECO_LOGS)/$$(basename $$patch).log; echo "eco-src: $$patch does not apply"; exit 1; }; \
	    ! grep -qi 'offset\|fuzz' $(ECO_LOGS)/$$(basename $$patch).log \
	        || { cat $(ECO_LOGS)/$$(basename $$patch).log; echo "eco-src: $$patch applies only with offset or fuzz"; exit 1; }; \
	done
	@! find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .
	@touch $@

eco-src: $(ECO_SRC)/patched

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
BASE_FINAL_DB := $(BASE_BUILD)/pnr/final.odb
BASE_FINAL_DEF := $(BASE_BUILD)/final/$(DESIGN).def
BASE_NETLIST := $(BASE_BUILD)/final/$(DESIGN).v
BASE_CHAINS := $(BASE_BUILD)/reports/scan_chains.tsv

# The final stage of 1.0 writes its routed DEF and netlist beside its database. The chain table of
# the scan stitch comes before them, and stays without a rule of its own, because the checks of a
# placed stage read it too.
$(BASE_FINAL_DEF) $(BASE_NETLIST): $(BASE_FINAL_DB) ;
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

# OWN CHECKS AND VIEWS OF THE ECO BUILD
# The own checks and the hand-off targets run on the ECO's build folder and patched sources.
ECO_STAGE := 14_eco_fix
# The frozen outline takes the change's net cell area on top of 1.0's 50.98%, so the floorplan check
# of the ECO allows 52% (specification, Engineering changes).
ECO_VARS := BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" SIGNOFF_STAGE=$(ECO_STAGE) UTILIZATION_MAX=52.0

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

# DAMAGED COPIES OF THE ECO
# Each patch in eco/faults damages the patched sources in one way. The pause run must end in the
# bench's own failure on every damaged copy, and on release 1.0's RTL, which has no pause registers,
# while the copy as patched passes it. A copy that does not build or does not reach a verdict fails
# the target, as does one that passes.
ECO_FAULTS := $(sort $(wildcard eco/faults/*.patch))
ECO_FAULT_DIR := $(ECO_BUILD)/faults
ECO_FAULT_RUN := +test=pause
ECO_BENCH_FILES := $(addprefix $(ECO_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))

eco-faults: $(ECO_SRC)/patched $(TB_BUILD)/fakeram7_256x34.v
	@rm -rf $(ECO_FAULT_DIR) && mkdir -p $(ECO_FAULT_DIR)
	@failed=""; \
	for case in as_patched release_1_0 $(basename $(notdir $(ECO_FAULTS))); do \
	    dir=$(ECO_FAULT_DIR)/$$case; mkdir -p $$dir; \
	    if [ $$case = release_1_0 ]; then cp -r rtl $$dir/; else cp -r $(ECO_SRC)/rtl $$dir/; fi; \
	    if [ -f eco/faults/$$case.patch ]; then \
	        patch -p1 --batch --forward --no-backup-if-mismatch -d $$dir < eco/faults/$$case.patch > $$dir/patch.log 2>&1 \
	            && ! grep -qi 'offset\|fuzz' $$dir/patch.log \
	            || { echo "FAIL $$case: eco/faults/$$case.patch does not apply cleanly"; failed="$$failed $$case"; continue; }; \
	    fi; \
	    printf '%s\n' $(addprefix $$dir/,$(call design_list,files)) $(TB_MODELS) $(ECO_BENCH_FILES) > $$dir/files.f; \
	    status=0; \
	    $(call sim_test,$$dir/files.f,$(TB_TOP),$(ECO_FAULT_RUN) +period_ns=$(TB_PERIOD)) > $$dir/run.log 2>&1 || status=$$?; \
	    verdict=$$(grep -m 1 'BENCH FAIL' $$dir/run.log || true); \
	    if [ $$case = as_patched ]; then \
	        if [ $$status -eq 0 ] && [ -z "$$verdict" ] && [ "$$(grep -v '^- ' $$dir/run.log | tail -n 1)" = "BENCH PASS" ]; then \
	            echo "PASS $$case: the pause run passes on the patched sources"; \
	        else echo "FAIL $$case: the pause run fails on the patched sources, $$dir/run.log"; failed="$$failed $$case"; fi; \
	    elif [ -n "$$verdict" ]; then \
	        echo "PASS $$case: $$verdict"; \
	    else \
	        echo "FAIL $$case: the pause run passed or reached no verdict, $$dir/run.log: $$(tail -n 1 $$dir/run.log)"; \
	        failed="$$failed $$case"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-faults: failed:$$failed"; exit 1; fi; \
	echo "eco-faults: the pause run fails on every damaged copy and passes on the patched sources"

.PHONY: eco-faults
