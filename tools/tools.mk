# THREADS
# Placement and repair give the same result only at the same thread count, so it is pinned.
THREADS ?= 8

# SYNTHESIS
# CLOCK_GATE_CELL, where a build names one, turns the enables of free-running registers into clock
# gates; the equivalence job then reads each gate as the enable of its flops.
SYNTH := gatesyn
CLOCK_GATE_CELL ?=
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

define run_synthesis
	@mkdir -p $(SYNTH_DIR) $(SYNTH_REPORTS) $(LOG_DIR)
	@echo "synthesis: $(SYNTH_VERSION), $(THREADS) threads, log $(LOG_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	@env DESIGN=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) SYNTH_REPORTS=$(SYNTH_REPORTS) THREADS=$(THREADS) \
	    LIBERTY="$(LIBERTY)" RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" SDC=$(FUNC_SDC) \
	    CLOCK_GATE_CELL="$(CLOCK_GATE_CELL)" \
	    $(SYNTH) $(SYNTH_SCRIPT) > $(LOG_DIR)/synth.log 2>&1 || { tail -40 $(LOG_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040\|PROOF-001' $(LOG_DIR)/synth.log
endef

# PLACE AND ROUTE
PNR := laypnr
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)
PNR_FLAGS = -no_init -no_splash -exit -threads $(THREADS)

# The tree builder's own skew bound, in ps, which OpenROAD's builder lacks. A build may set
# CTS_SKEW_PS; the bound is part of every stage's settings.
CTS_SKEW_PS ?= 30
CTS_ARGS := -max_skew $(CTS_SKEW_PS)

# OpenSTA warnings for an SDC name that matches nothing, or a constraint left with nothing to act on
SDC_LOG_FAULTS := \[WARNING STA-[0-9]+\] .*(not found|does nothing)

# $(1) is the script in flow/, $(2) the stage's name
define run_stage
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	@echo "$(2): $(PNR_VERSION), $(THREADS) threads, log $(LOG_DIR)/$(2).log"
	@env DESIGN=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(RESULTS_DIR) REPORTS_DIR=$(REPORTS_DIR) \
	    NETLIST=$(NETLIST) SDC=$(FUNC_SDC) THREADS=$(THREADS) CTS_ARGS="$(CTS_ARGS)" FLOW_SETTINGS=$(FLOW_SETTINGS) \
	    $(PNR) $(PNR_FLAGS) flow/$(1).tcl > $(LOG_DIR)/$(2).log 2>&1 || { tail -40 $(LOG_DIR)/$(2).log; exit 1; }
	@if grep -E '$(SDC_LOG_FAULTS)' $(LOG_DIR)/$(2).log; then echo "$(2): the constraints name objects that are missing"; exit 1; fi
	@test -s $(RESULTS_DIR)/$(2).odb && test -s $(RESULTS_DIR)/$(2).def
endef

# SIMULATION
SIM := poppy
SIM_FLAGS := sim

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. Scan outputs are taken off both sides and scan_en is held
# at 0 by the job, so the functional logic is compared.
EQCHECK := eqcheck
EQCHECK_WALL_S := 1800

define run_equivalence
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in $(LOG_DIR)
	@echo "equivalence: $(EQ_NETLIST_DB) against the RTL, in $(EQ_DIR)"
	@$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(LIBERTY)) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(LOG_DIR)/eqcheck_ref.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/eqcheck_ref.log; exit 1; }
	@tail -n +2 $(STAMP_DIR)/synth.sum | sha256sum --check --quiet \
	    || { echo "equivalence: the sources changed since synthesis, run again"; exit 1; }
	@env STAGE_DB=$(EQ_NETLIST_DB) NETLIST_OUT=$(EQ_DIR)/in/net.v \
	    $(PNR) $(PNR_FLAGS) tools/eqcheck_netlist.tcl > $(LOG_DIR)/eqcheck_netlist.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/eqcheck_netlist.log; exit 1; }
	@cp -r $(SYNTH_DIR)/$(if $(CLOCK_GATE_CELL),hints,stages) $(EQ_DIR)/in/stages
	@{ cat tools/eqcheck.yaml; \
	  $(if $(CLOCK_GATE_CELL),echo "clock_gates: as_enables";) \
	  echo "liberty_files: [$$(echo $(LIBERTY) | sed 's/ /, /g')]"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; } > $(EQ_DIR)/job.yaml
	@cd $(EQ_DIR); status=0; $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	    cp eqcheck.log $(abspath $(LOG_DIR))/eqcheck.log; \
	    grep -h 'Verdict' $(EQ_DIR)/eqcheck.log || tail -15 $(EQ_DIR)/eqcheck.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
endef

# The synthesized netlist against the RTL (EQ_REF_RTL, the build's own sources by default), before
# any layout. Scan is not yet stitched, so scan_out stays on both sides, tied low.
define run_synth_equivalence
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in $(LOG_DIR)
	@echo "equivalence: $(NETLIST) against $(firstword $(EQ_REF_RTL)) and the rest of its RTL, in $(EQ_DIR)"
	@$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(LIBERTY)) \
	    --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(EQ_REF_RTL) > $(LOG_DIR)/eqcheck_ref.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/eqcheck_ref.log; exit 1; }
	@tail -n +2 $(STAMP_DIR)/synth.sum | sha256sum --check --quiet \
	    || { echo "equivalence: the sources changed since synthesis, run again"; exit 1; }
	@cp $(NETLIST) $(EQ_DIR)/in/net.v
	@cp -r $(SYNTH_DIR)/$(if $(CLOCK_GATE_CELL),hints,stages) $(EQ_DIR)/in/stages
	@{ cat tools/eqcheck.yaml; \
	  $(if $(CLOCK_GATE_CELL),echo "clock_gates: as_enables";) \
	  echo "liberty_files: [$$(echo $(LIBERTY) | sed 's/ /, /g')]"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; } > $(EQ_DIR)/job.yaml
	@cd $(EQ_DIR); status=0; $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	    cp eqcheck.log $(abspath $(LOG_DIR))/eqcheck_synth.log; \
	    grep -h 'Verdict' $(EQ_DIR)/eqcheck.log || tail -15 $(EQ_DIR)/eqcheck.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
endef
