# QUEUE PAUSE RELEASE (1.1)
# The patches in eco/ are applied to a copy of the sources under the build folder of release 1.1,
# which every build of 1.1's function takes. Release 1.1 is laid out anew from them in 1.0's outline,
# pins and power layers, with 1.0's constraints and a settings file that holds only what differs.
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

.PHONY: eco-src

# RELEASE 1.0'S VIEWS
# The final stage of 1.0 writes its routed DEF and netlist beside its database. The chain table of
# the scan stitch comes before them, and stays without a rule of its own, because the checks of a
# placed stage read it too.
BASE_FINAL_DB := $(BASE_BUILD)/pnr/final.odb
BASE_FINAL_DEF := $(BASE_BUILD)/final/$(DESIGN).def
BASE_NETLIST := $(BASE_BUILD)/final/$(DESIGN).v
BASE_CHAINS := $(BASE_BUILD)/reports/scan_chains.tsv

$(BASE_FINAL_DEF) $(BASE_NETLIST): $(BASE_FINAL_DB) ;

# LAYOUT OF RELEASE 1.1
# The floorplan copies the pins of the routed DEF that the settings name, 1.0's. The frozen outline
# takes 1.1's larger cell area, so the floorplan check allows 52% (specification, Engineering
# changes).
ECO_SETTINGS := eco/$(ECO).tcl
ECO_PIN_SOURCE := $(shell sed -n 's/^set pin_source_def //p' $(ECO_SETTINGS))
ECO_VARS := BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" FLOW_SETTINGS=$(ECO_SETTINGS) \
    FLOORPLAN_INPUTS=$(ECO_PIN_SOURCE) SIGNOFF_CONFIG=signoff/$(ECO).toml SIGNOFF_STAGE=final UTILIZATION_MAX=52.0
ECO_STAGE := final

# make pause-TARGET runs TARGET of 1.0's flow or checks on the build of release 1.1.
pause-%: $(ECO_SRC)/patched $(BASE_FINAL_DEF)
	@$(MAKE) --no-print-directory $* $(ECO_VARS)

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
