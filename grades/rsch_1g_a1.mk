# 1.0 GHZ GRADE, REVISION A1
# A metal-only revision of the grade that raises the reset values of the seven bank timing
# registers, so that at 1.000 ns they keep release 1.0's times. The patches in grades/a1 are
# applied on top of the grade's sources, the ECO's patched copy, into a copy of their own.
A1 := rsch_1g_a1
A1_BUILD := build/$(A1)
A1_SRC := $(A1_BUILD)/src
A1_STAMPS := $(A1_BUILD)/stamps
A1_LOGS := $(A1_BUILD)/logs
A1_JSON := grades/$(A1).json
A1_PATCHES := $(sort $(wildcard grades/a1/*.patch))

# PATCHED SOURCES
$(A1_STAMPS)/src.sum: $(ECO_SRC)/patched FORCE
	$(call stamp,patch,$(A1_PATCHES) $$(find $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb -type f | LC_ALL=C sort))

$(A1_SRC)/patched: $(A1_STAMPS)/src.sum
	@rm -rf $(A1_SRC) && mkdir -p $(A1_SRC) $(A1_LOGS)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(A1_SRC)/
	@for patch in $(A1_PATCHES); do \
	    echo "a1-src: $$patch"; \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(A1_SRC) < $$patch > $(A1_LOGS)/$$(basename $$patch).log 2>&1 \
	        || { cat $(A1_LOGS)/$$(basename $$patch).log; echo "a1-src: $$patch does not apply"; exit 1; }; \
	    ! grep -qi 'offset\|fuzz' $(A1_LOGS)/$$(basename $$patch).log \
	        || { cat $(A1_LOGS)/$$(basename $$patch).log; echo "a1-src: $$patch applies only with offset or fuzz"; exit 1; }; \
	done
	@! find $(A1_SRC) -name '*.rej' -o -name '*.orig' | grep .
	@touch $@

a1-src: $(A1_SRC)/patched

# DAMAGED COPIES
# Each patch in grades/a1/faults flips one bit of one new default. The core reset run must end in
# the bench's own failure on every damaged copy, and on the grade's sources without the RTL patch,
# while the copy as patched passes it. The bench patch is in every copy. A copy that does not
# build or does not reach a verdict fails the target, as does one that passes.
A1_FAULT_PATCHES := grades/a1/faults
A1_FAULTS := $(sort $(wildcard $(A1_FAULT_PATCHES)/*.patch))
A1_FAULT_DIR := $(A1_BUILD)/faults
A1_FAULT_RUN := +test=core_reset
a1_field = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(A1_JSON)")); print($(1))')
A1_PERIOD := $(call a1_field,d["clocks"][0]["period_ns"])
A1_BENCH_FILES := $(call a1_field," ".join(d["bench"]["files"]))

a1-faults: $(A1_SRC)/patched $(TB_BUILD)/fakeram7_256x34.v
	@rm -rf $(A1_FAULT_DIR) && mkdir -p $(A1_FAULT_DIR)
	@echo "a1-faults: $(A1_FAULT_RUN) at clk $(A1_PERIOD) ns, logs in $(A1_FAULT_DIR)"
	@failed=""; \
	for case in as_patched release_1_2 $(basename $(notdir $(A1_FAULTS))); do \
	    dir=$(A1_FAULT_DIR)/$$case; mkdir -p $$dir; \
	    if [ $$case = release_1_2 ]; then cp -r $(ECO_SRC)/rtl $$dir/; else cp -r $(A1_SRC)/rtl $$dir/; fi; \
	    if [ -f $(A1_FAULT_PATCHES)/$$case.patch ]; then \
	        patch -p1 --batch --forward --no-backup-if-mismatch -d $$dir < $(A1_FAULT_PATCHES)/$$case.patch > $$dir/patch.log 2>&1 \
	            && ! grep -qi 'offset\|fuzz' $$dir/patch.log \
	            || { echo "FAIL $$case: $(A1_FAULT_PATCHES)/$$case.patch does not apply cleanly"; failed="$$failed $$case"; continue; }; \
	    fi; \
	    printf '%s\n' $(addprefix $$dir/,$(call design_list,files)) $(TB_MODELS) $(A1_BENCH_FILES) > $$dir/files.f; \
	    status=0; \
	    $(call sim_test,$$dir/files.f,$(TB_TOP),$(A1_FAULT_RUN) +period_ns=$(A1_PERIOD)) > $$dir/run.log 2>&1 || status=$$?; \
	    verdict=$$(grep -m 1 'BENCH FAIL' $$dir/run.log || true); \
	    if [ $$case = as_patched ]; then \
	        if [ $$status -eq 0 ] && [ -z "$$verdict" ] && [ "$$(grep -v '^- ' $$dir/run.log | tail -n 1)" = "BENCH PASS" ]; then \
	            echo "PASS $$case: the core reset run passes on the patched sources"; \
	        else echo "FAIL $$case: the core reset run fails on the patched sources, $$dir/run.log"; failed="$$failed $$case"; fi; \
	    elif [ -n "$$verdict" ]; then \
	        echo "PASS $$case: $$verdict"; \
	    else \
	        echo "FAIL $$case: the core reset run passed or reached no verdict, $$dir/run.log: $$(tail -n 1 $$dir/run.log)"; \
	        failed="$$failed $$case"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "a1-faults: failed:$$failed"; exit 1; fi; \
	echo "a1-faults: the core reset run fails on every damaged copy and on the grade's sources, and passes as patched"

.PHONY: a1-src a1-faults
