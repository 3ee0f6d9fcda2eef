include tools/simulation.mk

TEST_DIR := $(BUILD)/tests
TEST_STAGE ?= $(CHECK_STAGE)
CHAIN_LIST := $(REPORTS_DIR)/scan_chains.tsv

# MODELS
# Cell models are written from the slow corner's Liberty. The request SRAM runs on the kit's own
# behavioural model, copied at run time.
TEST_MODEL_DIR := $(TEST_DIR)/models
CELL_LIBERTY := $(filter-out $(foreach macro,$(MACROS),%/$(macro).lib),$(LIBERTY))
CELL_MODELS := $(TEST_MODEL_DIR)/cells.v
REQUEST_SRAM_MODEL := $(TEST_MODEL_DIR)/fakeram7_256x34.v
GATE_MODELS := tests/models/clock_gates.sv
MACRO_MODELS := model/fakeregfile_128x64.v $(REQUEST_SRAM_MODEL)

$(CELL_MODELS): $(CELL_LIBERTY)
	$(call write_cell_models,$^,$@)

$(REQUEST_SRAM_MODEL): $(PLATFORM_DIR)/verilog/fakeram7_256x34.v
	@mkdir -p $(@D)
	cp $< $@

# NETLIST UNDER TEST
# The netlist is written from the stage's database, but for final, which takes the hand-off
# netlist that the final stage or the ECO wrote last.
ifeq ($(TEST_STAGE),final)
TEST_NETLIST := $(BUILD)/final/$(DESIGN).v
else
TEST_NETLIST := $(TEST_DIR)/netlists/$(TEST_STAGE).v

$(TEST_NETLIST): $(RESULTS_DIR)/$(TEST_STAGE).odb
	$(call write_sim_netlist,$<,$@)
endif

# SCAN SHIFT
SHIFT_DIR := $(TEST_DIR)/scan_shift
SHIFT_INPUTS := $(CELL_MODELS) $(REQUEST_SRAM_MODEL) $(CHAIN_LIST)

# $(1) is the netlist, $(2) the name of the run. The simulator's exit code is kept in NAME.status.
define run_scan_shift
	@mkdir -p $(SHIFT_DIR)
	@rm -f $(SHIFT_DIR)/$(2).status $(SHIFT_DIR)/$(2).log
	@$(PYTHON) tests/scan_shift/chain_table.py --netlist $(1) --chains $(CHAIN_LIST) -o $(SHIFT_DIR)/$(2).chains
	@printf '%s\n' $(CELL_MODELS) $(GATE_MODELS) $(MACRO_MODELS) $(1) tests/scan_shift/scan_shift_tb.sv \
	    > $(SHIFT_DIR)/$(2).f
	@start=$$SECONDS; status=0; \
	$(call sim_test,$(SHIFT_DIR)/$(2).f,scan_shift_tb,+chains=$(SHIFT_DIR)/$(2).chains) \
	    > $(SHIFT_DIR)/$(2).log 2>&1 || status=$$?; \
	echo $$status > $(SHIFT_DIR)/$(2).status; \
	grep -E '^(chain |[0-9]+ passed)' $(SHIFT_DIR)/$(2).log || tail -20 $(SHIFT_DIR)/$(2).log; \
	echo "scan shift on $(2): exit $$status, $$((SECONDS - start)) s, log $(SHIFT_DIR)/$(2).log"
endef

scan-shift: $(TEST_NETLIST) $(SHIFT_INPUTS)
	$(call run_scan_shift,$(TEST_NETLIST),$(TEST_STAGE))
	@test "$$(cat $(SHIFT_DIR)/$(TEST_STAGE).status)" = 0
	@grep -q '^[0-9]* passed, 0 failed$$' $(SHIFT_DIR)/$(TEST_STAGE).log

# Chains 3 and 9 exchange their tails in the damaged copy, so both must fail and no other.
scan-shift-bad: $(TEST_NETLIST) $(SHIFT_INPUTS)
	@mkdir -p $(SHIFT_DIR)
	$(PYTHON) tests/cases/scan_si_swap.py --netlist $(TEST_NETLIST) --chains $(CHAIN_LIST) -o $(SHIFT_DIR)/si_swap.v
	$(call run_scan_shift,$(SHIFT_DIR)/si_swap.v,si_swap)
	@test "$$(cat $(SHIFT_DIR)/si_swap.status)" != 0
	@grep -q '^chain  3 .*FAIL' $(SHIFT_DIR)/si_swap.log
	@grep -q '^chain  9 .*FAIL' $(SHIFT_DIR)/si_swap.log
	@grep -q '^15 passed, 2 failed$$' $(SHIFT_DIR)/si_swap.log
	@echo "scan-shift-bad: chains 3 and 9 fail on the swapped scan inputs, as they must"

# RESET FROM UNKNOWN
RESET_DIR := $(TEST_DIR)/reset_x
RESET_MODELS := $(GATE_MODELS) $(MACRO_MODELS)

# $(1) is the list of design files, $(2) the name of the run
define run_reset_x
	@mkdir -p $(RESET_DIR)
	@rm -f $(RESET_DIR)/$(2).status $(RESET_DIR)/$(2).log
	@printf '%s\n' $(1) tests/reset_x/reset_x_tb.sv > $(RESET_DIR)/$(2).f
	@start=$$SECONDS; status=0; \
	$(call sim_test,$(RESET_DIR)/$(2).f,reset_x_tb,) > $(RESET_DIR)/$(2).log 2>&1 || status=$$?; \
	echo $$status > $(RESET_DIR)/$(2).status; \
	grep -E '^ *[0-9.]+ ns |^rq_ready|^reset_x|unknown in' $(RESET_DIR)/$(2).log || tail -20 $(RESET_DIR)/$(2).log; \
	echo "reset check on $(2): exit $$status, $$((SECONDS - start)) s, log $(RESET_DIR)/$(2).log"
endef

# The RTL and the netlist of TEST_STAGE, with scan_en low, both from unknown state.
reset-x: $(TEST_NETLIST) $(CELL_MODELS) $(REQUEST_SRAM_MODEL)
	$(call run_reset_x,$(RTL_FILES) $(RESET_MODELS),rtl)
	$(call run_reset_x,$(CELL_MODELS) $(RESET_MODELS) $(TEST_NETLIST),$(TEST_STAGE))
	@test "$$(cat $(RESET_DIR)/rtl.status)" = 0 && grep -q '^reset_x: pass' $(RESET_DIR)/rtl.log
	@test "$$(cat $(RESET_DIR)/$(TEST_STAGE).status)" = 0 && grep -q '^reset_x: pass' $(RESET_DIR)/$(TEST_STAGE).log

# The release register of the damaged scoreboard copy has no reset, so its queue and pointer
# must be reported unknown.
RESET_SCOREBOARD := $(filter %rtl/rsch_scoreboard.sv,$(RTL_FILES))
RESET_BAD_RTL := $(patsubst $(RESET_SCOREBOARD),$(RESET_DIR)/rsch_scoreboard.sv,$(RTL_FILES))

reset-x-bad: $(REQUEST_SRAM_MODEL)
	@mkdir -p $(RESET_DIR)
	$(PYTHON) tests/cases/release_unreset.py $(RESET_SCOREBOARD) -o $(RESET_DIR)/rsch_scoreboard.sv
	$(call run_reset_x,$(RESET_BAD_RTL) $(RESET_MODELS),release_unreset)
	@test "$$(cat $(RESET_DIR)/release_unreset.status)" != 0
	@grep -q '^rl_queue .*unknown in' $(RESET_DIR)/release_unreset.log
	@grep -q '^rl_pointer .*unknown in' $(RESET_DIR)/release_unreset.log
	@grep -q '^reset_x: FAIL' $(RESET_DIR)/release_unreset.log
	@echo "reset-x-bad: the unreset release register is found unknown, as it must"

# The netlist copy feeds the release register's flops from their own outputs, so they keep their
# unknown start through reset, and its queue and pointer must be reported unknown.
reset-x-netlist-bad: $(TEST_NETLIST) $(CELL_MODELS) $(REQUEST_SRAM_MODEL)
	@mkdir -p $(RESET_DIR)
	$(PYTHON) tests/cases/release_hold_netlist.py --netlist $(TEST_NETLIST) -o $(RESET_DIR)/release_hold.v
	$(call run_reset_x,$(CELL_MODELS) $(RESET_MODELS) $(RESET_DIR)/release_hold.v,release_hold)
	@test "$$(cat $(RESET_DIR)/release_hold.status)" != 0
	@grep -q '^rl_queue .*unknown in' $(RESET_DIR)/release_hold.log
	@grep -q '^rl_pointer .*unknown in' $(RESET_DIR)/release_hold.log
	@grep -q '^reset_x: FAIL' $(RESET_DIR)/release_hold.log
	@echo "reset-x-netlist-bad: the held release flops of the $(TEST_STAGE) netlist are found unknown, as they must"

# RESET OF THE COMMAND PAYLOADS
# Each patch in tests/faults damages the reset of one payload register of the read command: the
# bank keeps its value through a core reset, or autopre resets to 1. Neither changes a read that
# is sent, so only the bench's check that a payload is 0 while its valid is low can see them. The
# core reset run must pass on the release sources and end in that check's failure on each damaged
# copy; a copy that does not build, fails another way or passes fails the target.
PAYLOAD_FAULTS := $(sort $(wildcard tests/faults/*.patch))
PAYLOAD_FAULT_DIR := $(TEST_DIR)/payload_faults
PAYLOAD_FAULT_RUN := +test=core_reset
PAYLOAD_FAILURE := carries .* with its valid low

reset-faults: $(TB_BUILD)/fakeram7_256x34.v
	@rm -rf $(PAYLOAD_FAULT_DIR) && mkdir -p $(PAYLOAD_FAULT_DIR)
	@echo "reset-faults: $(PAYLOAD_FAULT_RUN) at clk $(TB_PERIOD) ns, logs in $(PAYLOAD_FAULT_DIR)"
	@test -n "$(PAYLOAD_FAULTS)" || { echo "reset-faults: tests/faults holds no patch"; exit 1; }
	@failed=""; \
	for case in as_released $(basename $(notdir $(PAYLOAD_FAULTS))); do \
	    dir=$(PAYLOAD_FAULT_DIR)/$$case; mkdir -p $$dir; \
	    cp -r rtl $$dir/; \
	    if [ -f tests/faults/$$case.patch ]; then \
	        patch -p1 --batch --forward --no-backup-if-mismatch -d $$dir < tests/faults/$$case.patch > $$dir/patch.log 2>&1 \
	            && ! grep -qi 'offset\|fuzz' $$dir/patch.log \
	            || { echo "FAIL $$case: tests/faults/$$case.patch does not apply cleanly"; failed="$$failed $$case"; continue; }; \
	    fi; \
	    printf '%s\n' $(addprefix $$dir/,$(call design_list,files)) $(TB_MODELS) $(TB_BENCH) > $$dir/files.f; \
	    status=0; \
	    $(call sim_test,$$dir/files.f,$(TB_TOP),$(PAYLOAD_FAULT_RUN) +period_ns=$(TB_PERIOD)) > $$dir/run.log 2>&1 || status=$$?; \
	    verdict=$$(grep -m 1 'BENCH FAIL' $$dir/run.log || true); \
	    if [ $$case = as_released ]; then \
	        if [ $$status -eq 0 ] && [ -z "$$verdict" ] && [ "$$(grep -v '^- ' $$dir/run.log | tail -n 1)" = "BENCH PASS" ]; then \
	            echo "PASS $$case: the core reset run passes on the release sources"; \
	        else echo "FAIL $$case: the core reset run fails on the release sources, $$dir/run.log"; failed="$$failed $$case"; fi; \
	    elif echo "$$verdict" | grep -q '$(PAYLOAD_FAILURE)'; then \
	        echo "PASS $$case: $$verdict"; \
	    else \
	        echo "FAIL $$case: the core reset run did not fail on a payload with its valid low, $$dir/run.log: $$(tail -n 1 $$dir/run.log)"; \
	        failed="$$failed $$case"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "reset-faults: failed:$$failed"; exit 1; fi; \
	echo "reset-faults: the core reset run fails on every damaged copy and passes on the release sources"

.PHONY: scan-shift scan-shift-bad reset-x reset-x-bad reset-x-netlist-bad reset-faults
