# TESTBENCH
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

ifndef SIM
include tools/tools.mk
endif
ifndef sim_test
include tools/simulation.mk
endif

# The design file gives the sources, the bench and its runs: design.json for release 1.0, or
# eco/rsch_pause.json for the ECO build once make eco-src has patched its sources.
TB_DESIGN ?= design.json
TB_BUILD ?= build/tb
design_field = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(TB_DESIGN)")); print($(1))')
TB_TOP := $(call design_field,d["bench"]["top"])
TB_RTL := $(call design_field," ".join(d["files"]))
TB_BENCH := $(call design_field," ".join(d["bench"]["files"]))
TB_SECONDS := $(call design_field,d["bench"]["seconds"])
ifndef TB_PERIOD
TB_PERIOD := $(call design_field,d["clocks"][0]["period_ns"])
endif

# The kit's request SRAM model ORs each write into the old word, so the runs use a copy with a
# plain write. The clock gate has no kit model that runs here, hence the one in tb/.
TB_KIT_RAM := $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x34.v
TB_MODELS := $(TB_BUILD)/fakeram7_256x34.v model/fakeregfile_128x64.v tb/asap7_icg.v
TB_SOURCES := $(TB_RTL) $(TB_MODELS) $(TB_BENCH)

$(TB_BUILD)/fakeram7_256x34.v: $(TB_KIT_RAM)
	@mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	@grep -q 'mem\[addr_in\] <= wd_in;' $@ || { echo "tb: the write of $< was not corrected"; rm -f $@; exit 1; }

# The file list and the run list are rewritten only when they change, so that a switch of
# TB_DESIGN in one build folder rebuilds the bench and a repeat does not.
$(TB_BUILD)/files.f: $(TB_BUILD)/fakeram7_256x34.v FORCE
	@for file in $(TB_SOURCES); do \
	    test -f $$file || { echo "tb: $$file of $(TB_DESIGN) is missing (the ECO's sources need make eco-src)"; exit 1; }; \
	done
	@printf '%s\n' $(TB_SOURCES) > $@.$$$$ && { cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@; }

$(TB_BUILD)/runs.txt: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(TB_DESIGN)"))["bench"]["plusargs"]))' > $@.$$$$ && { cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@; }

# TB_RUNS names a file with the plusargs of one run a line, to run a subset. Blank lines and
# lines that begin with # are passed over.
TB_RUNS ?= $(TB_BUILD)/runs.txt

# RUNS
# A run passes when its last line is BENCH PASS and no line says BENCH FAIL. Lines that begin
# with "- " are Verilator's closing report and are passed over. A line of the run file that is
# not plusargs, or a file without a run, fails.
# $(1) is the folder for the logs, $(2) the command that takes a run's plusargs after it,
# $(3) the seconds that all runs may take together, or nothing for no limit
define tb_runs
	@mkdir -p $(1)
	@echo "tb: $(TB_DESIGN), clk $(TB_PERIOD) ns, runs from $(TB_RUNS), logs in $(1)"
	@test -f $(TB_RUNS) || { echo "tb: $(TB_RUNS) is missing"; exit 1; }
	@failed=0; runs=0; total=0; \
	while read -r args; do \
	    case "$$args" in ''|'#'*) continue ;; +*) ;; *) echo "FAIL $(TB_RUNS): '$$args' is not a line of plusargs"; failed=$$((failed + 1)); continue ;; esac; \
	    runs=$$((runs + 1)); \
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
	done < $(TB_RUNS); \
	echo "$$runs runs took $$total ms"; \
	if [ $$runs -eq 0 ]; then echo "FAIL $(TB_RUNS) holds no run"; failed=$$((failed + 1)); fi; \
	if [ -n "$(3)" ] && [ $$total -gt $$(( $(3) * 1000 )) ]; then \
	    echo "FAIL the runs took more than the $(3) s allowed"; failed=$$((failed + 1)); \
	fi; \
	if [ $$failed -ne 0 ]; then echo "$$failed failed"; exit 1; fi
endef

sim: $(TB_BUILD)/files.f $(TB_BUILD)/runs.txt
	$(call tb_runs,$(TB_BUILD)/sim/$(TB_PERIOD),$(call sim_test,$(TB_BUILD)/files.f,$(TB_TOP),),)

# VERILATOR
TB_VERILATOR := $(TB_BUILD)/verilator
TB_BINARY := $(TB_VERILATOR)/V$(TB_TOP)

$(TB_BINARY): $(TB_SOURCES) $(TB_BUILD)/files.f
	@mkdir -p $(@D)
	@echo "verilator: building $(TB_TOP), log $(TB_VERILATOR)/build.log"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module $(TB_TOP) \
	    -Mdir $(TB_VERILATOR) -f $(TB_BUILD)/files.f > $(TB_VERILATOR)/build.log 2>&1 \
	    || { grep -m 20 '%Error' $(TB_VERILATOR)/build.log; exit 1; }

# The sign-off allows the runs of a bench the design file's seconds in all.
sim-verilator: $(TB_BINARY) $(TB_BUILD)/runs.txt
	$(call tb_runs,$(TB_VERILATOR)/runs/$(TB_PERIOD),$(TB_BINARY),$(TB_SECONDS))

.PHONY: sim sim-verilator
