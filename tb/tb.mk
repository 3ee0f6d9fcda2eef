# TESTBENCH
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

ifndef SIM
include tools/tools.mk
endif
ifndef sim_test
include tools/simulation.mk
endif

TB_BUILD := build/tb
design_field = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print($(1))')
TB_TOP := $(call design_field,d["bench"]["top"])
TB_PERIOD := $(call design_field,d["clocks"][0]["period_ns"])
TB_RTL := $(call design_field," ".join(d["files"]))
TB_BENCH := $(call design_field," ".join(d["bench"]["files"]))

# The kit's request SRAM model ORs each write into the old word, so the runs use a copy with a
# plain write. The clock gate has no kit model that runs here, hence the one in tb/.
TB_KIT_RAM := $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x34.v
TB_MODELS := $(TB_BUILD)/fakeram7_256x34.v model/fakeregfile_128x64.v tb/asap7_icg.v
TB_SOURCES := $(TB_RTL) $(TB_MODELS) $(TB_BENCH)

$(TB_BUILD)/fakeram7_256x34.v: $(TB_KIT_RAM)
	@mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	@grep -q 'mem\[addr_in\] <= wd_in;' $@ || { echo "tb: the write of $< was not corrected"; rm -f $@; exit 1; }

$(TB_BUILD)/files.f: design.json $(TB_BUILD)/fakeram7_256x34.v
	@mkdir -p $(@D)
	@printf '%s\n' $(TB_SOURCES) > $@

$(TB_BUILD)/runs.txt: design.json
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $@

# RUNS
# A run passes when its last line is BENCH PASS and no line says BENCH FAIL. Lines that begin
# with "- " are Verilator's closing report and are passed over.
# $(1) is the folder for the logs, $(2) the command that takes a run's plusargs after it
define tb_runs
	@mkdir -p $(1)
	@failed=0; total=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	    log=$(1)/$$name.log; \
	    start=$$(date +%s%N); status=0; \
	    $(2) $$args +period_ns=$(TB_PERIOD) > $$log 2>&1 || status=$$?; \
	    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    figures=$$(grep '^FIGURE' $$log | cut -d' ' -f2- | tr '\n' ' ' || true); \
	    total=$$((total + ms)); \
	    if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "PASS $$name, $$ms ms $$figures"; \
	    else \
	        failed=$$((failed + 1)); \
	        echo "FAIL $$name, $$ms ms, $$log: $$(grep -m 1 'BENCH FAIL' $$log || tail -n 1 $$log)"; \
	    fi; \
	done < $(TB_BUILD)/runs.txt; \
	echo "runs took $$total ms"; \
	if [ $$failed -ne 0 ]; then echo "$$failed runs failed"; exit 1; fi
endef

sim: $(TB_BUILD)/files.f $(TB_BUILD)/runs.txt
	$(call tb_runs,$(TB_BUILD)/sim,$(call sim_test,$(TB_BUILD)/files.f,$(TB_TOP),))

# VERILATOR
TB_VERILATOR := $(TB_BUILD)/verilator
TB_BINARY := $(TB_VERILATOR)/V$(TB_TOP)

$(TB_BINARY): $(TB_SOURCES) $(TB_BUILD)/files.f
	@mkdir -p $(@D)
	@echo "verilator: building $(TB_TOP), log $(TB_VERILATOR)/build.log"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module $(TB_TOP) \
	    -Mdir $(TB_VERILATOR) -f $(TB_BUILD)/files.f > $(TB_VERILATOR)/build.log 2>&1 \
	    || { grep -m 20 '%Error' $(TB_VERILATOR)/build.log; exit 1; }

sim-verilator: $(TB_BINARY) $(TB_BUILD)/runs.txt
	$(call tb_runs,$(TB_VERILATOR)/runs,$(TB_BINARY))

.PHONY: sim sim-verilator
