# LOW-POWER DERIVATIVE
# Release 1.1's function in the compact derivative's outline, macros, pins, grid and spare plan,
# with clock gates for the registers that hold their value on most cycles. The patches in
# grades/lp/ are applied to a copy of the ECO's patched sources, and synthesis turns the enables of
# free-running registers into gates. make lp-TARGET runs TARGET of 1.0's flow or checks on the
# derivative's build.
LP := rsch_lp
LP_BUILD := build/$(LP)
LP_SRC := $(LP_BUILD)/src
LP_STAMPS := $(LP_BUILD)/stamps
LP_LOGS := $(LP_BUILD)/logs
LP_SETTINGS := grades/$(LP).tcl
LP_PATCHES := $(sort $(wildcard grades/lp/*.patch))
LP_RTL_FILES := $(addprefix $(LP_SRC)/,$(call design_list,files))
LP_CLOCK_GATE := ICGx1_ASAP7_75t_L

# The tree's own skew bound. At 30 ps the builder met 15.7 ps by buffering ahead of the gates and
# took the latest flop to 368 ps; at 45 ps it met 31.8 ps, as the compact derivative's tree, with
# 78 buffers fewer and 325 ps, and left the SRAM branch 35 ps of the 80 ps budget.
LP_CTS_SKEW_PS := 45

# PATCHED SOURCES
$(LP_STAMPS)/src.sum: $(ECO_SRC)/patched FORCE
	$(call stamp,patch,$(LP_PATCHES) $(ECO_RTL_FILES) $(wildcard $(ECO_SRC)/model/* $(ECO_SRC)/tb/*))

$(LP_SRC)/patched: $(LP_STAMPS)/src.sum
	@rm -rf $(LP_SRC) && mkdir -p $(LP_SRC) $(LP_LOGS)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(LP_SRC)/
	@for patch in $(LP_PATCHES); do \
	    echo "lp-src: $$patch"; \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(LP_SRC) < $$patch > $(LP_LOGS)/$$(basename $$patch).log 2>&1 \
	        || { cat $(LP_LOGS)/$$(basename $$patch).log; echo "lp-src: $$patch does not apply"; exit 1; }; \
	    ! grep -qi 'offset\|fuzz' $(LP_LOGS)/$$(basename $$patch).log \
	        || { cat $(LP_LOGS)/$$(basename $$patch).log; echo "lp-src: $$patch applies only with offset or fuzz"; exit 1; }; \
	done
	@! find $(LP_SRC) -name '*.rej' -o -name '*.orig' | grep .
	@touch $@

lp-src: $(LP_SRC)/patched

# BUILD
LP_VARS := BUILD=$(LP_BUILD) RTL_FILES="$(LP_RTL_FILES)" FLOW_SETTINGS=$(LP_SETTINGS) \
    FLOW_COMMON="flow/common.tcl flow/settings.tcl flow/spares.tcl $(COMPACT_SETTINGS) $(LP_SETTINGS)" \
    FLOORPLAN_INPUTS=$(COMPACT_PIN_SOURCE) SIGNOFF_CONFIG=signoff/$(LP).toml \
    UTILIZATION_MAX=$(COMPACT_UTILIZATION_MAX) CLOCK_GATE_CELL=$(LP_CLOCK_GATE) CTS_SKEW_PS=$(LP_CTS_SKEW_PS)

# The repair ECO on the routed database takes the last hold misses into the SRAMs at FF, so the
# derivative's views are those of its 10_eco stage.
LP_STAGE := 10_eco

lp-%: $(LP_SRC)/patched $(BASE_FINAL_DEF)
	@$(MAKE) --no-print-directory $* $(LP_VARS)

# HAND-OFF
# The derivative replaces the compact derivative, so its Liberty models are compared with that one's.
LP_HANDOFF_VARS := $(LP_VARS) SIGNOFF_STAGE=$(LP_STAGE) LIBERTY_BASE=$(COMPACT_BUILD)/handoff LEF_PIN_MODE=order

.PHONY: lp-src

# PROOF AGAINST RELEASE 1.1
# The synthesized netlist, with its gates read as enables, against release 1.1's sources (the ECO's
# patched copy), without 1.0's layout, as CI runs it. The flow's own equivalence proves each stage
# against the derivative's patched sources.
LP_PROOF_DIR = $(shell mkdir -p $(LP_BUILD) && realpath $(LP_BUILD))/proof

lp-synth-equivalence: $(LP_SRC)/patched
	@$(MAKE) --no-print-directory synth-equivalence $(LP_VARS) EQ_REF_RTL="$(ECO_RTL_FILES)" EQ_DIR=$(LP_PROOF_DIR)

# A damaged copy of one patch must fail the proof: the grant gate opens only while the bank is free,
# so a grant that is not clear holds where release 1.1 clears it.
LP_FAULT_BUILD := build/$(LP)_fault
LP_FAULT_PATCH := grades/lp/faults/grant_free_only.patch

lp-proof-bad: $(LP_SRC)/patched
	@rm -rf $(LP_FAULT_BUILD) && mkdir -p $(LP_FAULT_BUILD)
	@cp -r $(LP_SRC) $(LP_FAULT_BUILD)/src
	@patch -p1 --batch --forward --no-backup-if-mismatch -d $(LP_FAULT_BUILD)/src < $(LP_FAULT_PATCH) > $(LP_FAULT_BUILD)/patch.log 2>&1 \
	    || { cat $(LP_FAULT_BUILD)/patch.log; echo "lp-proof-bad: $(LP_FAULT_PATCH) does not apply"; exit 1; }
	@if $(MAKE) --no-print-directory synth-equivalence $(LP_VARS) BUILD=$(LP_FAULT_BUILD) EQ_REF_RTL="$(ECO_RTL_FILES)" \
	        RTL_FILES="$(subst $(LP_SRC)/,$(LP_FAULT_BUILD)/src/,$(LP_RTL_FILES))" > $(LP_FAULT_BUILD)/proof.log 2>&1; then \
	    cat $(LP_FAULT_BUILD)/proof.log; echo "lp-proof-bad: the damaged grant gate was proved equal"; exit 1; fi
	@grep -h 'Verdict\|not proved' $(LP_FAULT_BUILD)/proof.log
	@echo "lp-proof-bad: the proof fails on the damaged grant gate, as it must"

.PHONY: lp-synth-equivalence lp-proof-bad

# GRANT TEST
# The grant registers of 01_grant_hold against release 1.1's behaviour on random loads, banks,
# requests, rankings and preferences, cycle by cycle. The sign-off's mutants left the grant's
# preference flag stuck at 1 alive on the locked bench; the damaged copy here holds it at 1 and
# must fail.
LP_GRANT_DIR := $(LP_BUILD)/tests/grant
LP_GRANT_FILES = $(LP_SRC)/rtl/rsch_pkg.sv $(LP_SRC)/rtl/rsch_clock_gate.sv $(1) tb/asap7_icg.v tests/grant/grant_tb.sv

lp-grant-test: $(LP_SRC)/patched
	@mkdir -p $(LP_GRANT_DIR)
	@printf '%s\n' $(call LP_GRANT_FILES,$(LP_SRC)/rtl/rsch_grant.sv) > $(LP_GRANT_DIR)/patched.f
	@$(call sim_test,$(LP_GRANT_DIR)/patched.f,grant_tb,) > $(LP_GRANT_DIR)/patched.log 2>&1 \
	    || { tail -5 $(LP_GRANT_DIR)/patched.log; echo "lp-grant-test: failed, log $(LP_GRANT_DIR)/patched.log"; exit 1; }
	@grep -h 'GRANT PASS' $(LP_GRANT_DIR)/patched.log

lp-grant-test-bad: $(LP_SRC)/patched
	@mkdir -p $(LP_GRANT_DIR)/damaged
	@sed 's/grant_prefer <= |(pick & preference);/grant_prefer <= 1'"'"'b1;/' $(LP_SRC)/rtl/rsch_grant.sv > $(LP_GRANT_DIR)/damaged/rsch_grant.sv
	@! cmp -s $(LP_SRC)/rtl/rsch_grant.sv $(LP_GRANT_DIR)/damaged/rsch_grant.sv || { echo "lp-grant-test-bad: the damage did not apply"; exit 1; }
	@printf '%s\n' $(call LP_GRANT_FILES,$(LP_GRANT_DIR)/damaged/rsch_grant.sv) > $(LP_GRANT_DIR)/damaged.f
	@if $(call sim_test,$(LP_GRANT_DIR)/damaged.f,grant_tb,) > $(LP_GRANT_DIR)/damaged.log 2>&1; then \
	    tail -3 $(LP_GRANT_DIR)/damaged.log; echo "lp-grant-test-bad: the preference held at 1 passed"; exit 1; fi
	@grep -h 'GRANT FAIL' $(LP_GRANT_DIR)/damaged.log
	@echo "lp-grant-test-bad: the test fails on the preference held at 1, as it must"

.PHONY: lp-grant-test lp-grant-test-bad

# CREDIT HITS OF THE WEIGHT UNIT
# The derivative's weight unit against release 1.1's, both from their patched sources, on random
# inputs with any payload on cr_ while cr_valid is low, which the locked bench never drives. Its
# mutants left the hit's valid term stuck at 1 alive there; the damaged copy here holds it at 1 and
# must fail.
LP_WEIGHT_DIR := $(LP_BUILD)/tests/weight
LP_WEIGHT_FILES = $(LP_SRC)/rtl/rsch_pkg.sv $(LP_SRC)/rtl/rsch_clock_gate.sv $(1) $(LP_WEIGHT_DIR)/reference.sv \
    tb/asap7_icg.v tests/weight/weight_tb.sv

$(LP_WEIGHT_DIR)/reference.sv: $(ECO_SRC)/patched
	@mkdir -p $(@D)
	@sed 's/^module rsch_weight$$/module rsch_weight_reference/' $(ECO_SRC)/rtl/rsch_weight.sv > $@
	@grep -q '^module rsch_weight_reference$$' $@ || { echo "lp-weight-test: no reference module"; exit 1; }

lp-weight-test: $(LP_SRC)/patched $(LP_WEIGHT_DIR)/reference.sv
	@printf '%s\n' $(call LP_WEIGHT_FILES,$(LP_SRC)/rtl/rsch_weight.sv) > $(LP_WEIGHT_DIR)/patched.f
	@$(call sim_test,$(LP_WEIGHT_DIR)/patched.f,weight_tb,) > $(LP_WEIGHT_DIR)/patched.log 2>&1 \
	    || { tail -5 $(LP_WEIGHT_DIR)/patched.log; echo "lp-weight-test: failed, log $(LP_WEIGHT_DIR)/patched.log"; exit 1; }
	@grep -h '^weight:' $(LP_WEIGHT_DIR)/patched.log
	@grep -h 'WEIGHT PASS' $(LP_WEIGHT_DIR)/patched.log

lp-weight-test-bad: $(LP_SRC)/patched $(LP_WEIGHT_DIR)/reference.sv
	@mkdir -p $(LP_WEIGHT_DIR)/damaged
	@sed "s/cr_hit\[q\] <= cr_valid && core_ready && (int'(cr_queue) == q);/cr_hit[q] <= 1'b1 \&\& (int'(cr_queue) == q);/" \
	    $(LP_SRC)/rtl/rsch_weight.sv > $(LP_WEIGHT_DIR)/damaged/rsch_weight.sv
	@! cmp -s $(LP_SRC)/rtl/rsch_weight.sv $(LP_WEIGHT_DIR)/damaged/rsch_weight.sv || { echo "lp-weight-test-bad: the damage did not apply"; exit 1; }
	@printf '%s\n' $(call LP_WEIGHT_FILES,$(LP_WEIGHT_DIR)/damaged/rsch_weight.sv) > $(LP_WEIGHT_DIR)/damaged.f
	@if $(call sim_test,$(LP_WEIGHT_DIR)/damaged.f,weight_tb,) > $(LP_WEIGHT_DIR)/damaged.log 2>&1; then \
	    tail -3 $(LP_WEIGHT_DIR)/damaged.log; echo "lp-weight-test-bad: the hit's valid term held at 1 passed"; exit 1; fi
	@grep -h 'WEIGHT FAIL cycle' $(LP_WEIGHT_DIR)/damaged.log | head -1
	@echo "lp-weight-test-bad: the test fails on the hit's valid term held at 1, as it must"

.PHONY: lp-weight-test lp-weight-test-bad
