# HAND-OFF VIEWS
# Chip integration takes every view of the final database from one folder. make handoff brings the
# final views up to date first (after an ECO, SIGNOFF_STAGE=10_eco takes the ECO's database), writes
# the folder and checks every view, each beside its damaged copy. handoff-views writes the folder
# from the views as they stand, so it never starts the flow.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_DB := $(RESULTS_DIR)/$(SIGNOFF_STAGE).odb
HANDOFF_NETLIST := $(FINAL_DIR)/$(DESIGN).v
MODEL_SDC := $(HANDOFF_WORK)/$(DESIGN)_func_model.sdc
# Only 1.0's run writes the committed pin table. The other builds write theirs beside their pin
# list, so that none replaces 1.0's table with its own budgets.
PIN_DOC = $(if $(filter $(abspath $(BASE_BUILD)),$(abspath $(BUILD))),doc/integration_pins.rst,$(HANDOFF_DIR)/$(DESIGN)_pins.rst)
VIEW_ENV = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(RESULTS_DIR) HANDOFF_DB=$(HANDOFF_DB)

# Only a build whose final DEF holds spare cells has a spare list. The list and its check read the
# cells' pin directions and sizes from the kit's LEF.
SPARE_LIST = $(HANDOFF_DIR)/$(DESIGN)_spares.csv
SPARES_IN_DEF = grep -q '^ *- spare_[0-9]*_' $(FINAL_DEF)
CELL_LEF = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# The views are only read and timed, so they take four threads whatever the flow's count.
handoff-views handoff-check handoff-check-bad: THREADS = 4

# The views of release 1.1, of the 1.0 GHz grade and of its metal revision A1 are written and
# checked in the same way, each in its own build folder, and compared with 1.0's, but for A1's
# Liberty models, which are compared with the grade's. The compact derivative follows A1, since its
# models are compared with 1.1's, whose function it has, and its LEF pins with 1.0's by edge,
# order and track, since its outline is smaller. The low-power derivative follows, its models
# compared with the compact derivative's, whose place it takes. The grade's and the derivatives'
# databases are always their final stage, so a SIGNOFF_STAGE given for 1.0 is not passed on to them.
handoff: $(if $(filter final,$(SIGNOFF_STAGE)),final,eco) pause-final grade-final a1-final compact-eco lp-eco
	@$(MAKE) --no-print-directory handoff-views
	@$(MAKE) --no-print-directory handoff-check
	@$(MAKE) --no-print-directory handoff-check-bad
	@$(MAKE) --no-print-directory handoff-views $(ECO_VARS)
	@$(MAKE) --no-print-directory handoff-check $(ECO_VARS)
	@$(MAKE) --no-print-directory handoff-compare $(ECO_VARS)
	@$(MAKE) --no-print-directory handoff-check-bad $(ECO_VARS)
	@$(MAKE) --no-print-directory handoff-compare-bad $(ECO_VARS)
	@$(MAKE) --no-print-directory handoff-views $(GRADE_VARS) SIGNOFF_STAGE=final
	@$(MAKE) --no-print-directory handoff-check $(GRADE_VARS) SIGNOFF_STAGE=final
	@$(MAKE) --no-print-directory handoff-compare $(GRADE_VARS) SIGNOFF_STAGE=final
	@$(MAKE) --no-print-directory handoff-check-bad $(GRADE_VARS) SIGNOFF_STAGE=final
	@$(MAKE) --no-print-directory handoff-compare-bad $(GRADE_VARS) SIGNOFF_STAGE=final
	@$(MAKE) --no-print-directory handoff-views $(A1_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff-check $(A1_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff-compare $(A1_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff-check-bad $(A1_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff-compare-bad $(A1_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff-views $(COMPACT_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff-check $(COMPACT_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff-compare $(COMPACT_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff-check-bad $(COMPACT_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff-compare-bad $(COMPACT_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff-views $(LP_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff-check $(LP_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff-compare $(LP_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff-check-bad $(LP_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff-compare-bad $(LP_HANDOFF_VARS)

# $(1) is the view, $(2) the name of its log, $(3) the command, and $(4), where given, a test that
# the build has the view, with $(5) saying why it has not
define handoff_step
	@$(if $(4),if ! $(4); then echo "handoff: $(1) skipped: $(5)"; exit 0; fi; )start=$$SECONDS; status=0; $(3) > $(HANDOFF_WORK)/$(2).log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then tail -20 $(HANDOFF_WORK)/$(2).log; echo "handoff: $(1) failed, log $(HANDOFF_WORK)/$(2).log"; exit 1; fi; \
	echo "handoff: $(1), $$((SECONDS - start)) s" | tee -a $(HANDOFF_WORK)/times.txt
endef

handoff-views:
	@for input in $(HANDOFF_DB) $(FINAL_DEF) $(FINAL_GDS) $(HANDOFF_NETLIST); do \
	    test -s $$input || { echo "handoff: $$input is missing, run make handoff"; exit 1; }; done
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_WORK)
	$(call handoff_step,GDS,gds,cp $(FINAL_GDS) $(HANDOFF_DIR)/$(DESIGN).gds)
	$(call handoff_step,netlist,netlist,cp $(HANDOFF_NETLIST) $(HANDOFF_DIR)/$(DESIGN).v)
	$(call handoff_step,SPEF,spef,env $(VIEW_ENV) SPEF_SLOW=$(HANDOFF_DIR)/$(DESIGN)_slow.spef \
	    SPEF_FAST=$(HANDOFF_DIR)/$(DESIGN)_fast.spef $(PNR) $(PNR_FLAGS) flow/views/parasitics.tcl)
	$(call handoff_step,LEF,lef,env $(VIEW_ENV) LEF_OUT=$(HANDOFF_DIR)/$(DESIGN).lef \
	    $(PNR) $(PNR_FLAGS) flow/views/abstract_lef.tcl)
	@grep -h '^abstract:' $(HANDOFF_WORK)/lef.log
	@sed '/^ *set_driving_cell/d' $(FUNC_SDC) > $(MODEL_SDC)
	$(call handoff_step,Liberty slow,liberty_slow,env $(VIEW_ENV) CORNER=slow SDC=$(MODEL_SDC) \
	    SPEF=$(HANDOFF_DIR)/$(DESIGN)_slow.spef LIBERTY_OUT=$(HANDOFF_DIR)/$(DESIGN)_slow.lib \
	    $(PNR) $(PNR_FLAGS) flow/views/timing_model.tcl)
	$(call handoff_step,Liberty fast,liberty_fast,env $(VIEW_ENV) CORNER=fast SDC=$(MODEL_SDC) \
	    SPEF=$(HANDOFF_DIR)/$(DESIGN)_fast.spef LIBERTY_OUT=$(HANDOFF_DIR)/$(DESIGN)_fast.lib \
	    $(PNR) $(PNR_FLAGS) flow/views/timing_model.tcl)
	$(call handoff_step,SDC func,sdc_func,env $(VIEW_ENV) SDC=$(FUNC_SDC) SPEF=$(HANDOFF_DIR)/$(DESIGN)_slow.spef \
	    SDC_OUT=$(HANDOFF_DIR)/$(DESIGN)_func.sdc $(PNR) $(PNR_FLAGS) flow/views/constraints.tcl)
	$(call handoff_step,SDC shift,sdc_shift,env $(VIEW_ENV) SDC=constraints/$(DESIGN)_shift.sdc \
	    SPEF=$(HANDOFF_DIR)/$(DESIGN)_slow.spef SDC_OUT=$(HANDOFF_DIR)/$(DESIGN)_shift.sdc \
	    $(PNR) $(PNR_FLAGS) flow/views/constraints.tcl)
	@if grep -E '$(SDC_LOG_FAULTS)' $(foreach log,liberty_slow liberty_fast sdc_func sdc_shift,$(HANDOFF_WORK)/$(log).log); then \
	    echo "handoff: the constraints name objects that are missing"; exit 1; fi
	$(call handoff_step,pin list,pins,$(PYTHON) flow/views/pin_list.py --def $(FINAL_DEF) \
	    --sdc $(HANDOFF_DIR)/$(DESIGN)_func.sdc --csv $(HANDOFF_DIR)/$(DESIGN)_pins.csv --rst $(PIN_DOC))
	$(call handoff_step,clock report,clock_report,env DEF=$(FINAL_DEF) SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	    REPORTS_DIR=$(HANDOFF_DIR) SPEF_SLOW=$(HANDOFF_DIR)/$(DESIGN)_slow.spef SPEF_FAST=$(HANDOFF_DIR)/$(DESIGN)_fast.spef \
	    $(OPENROAD) -no_init -no_splash -exit tests/clock_report.tcl)
	$(call handoff_step,spare list,spares,$(PYTHON) flow/views/spare_list.py --def $(FINAL_DEF) --lef $(CELL_LEF) \
	    --csv $(SPARE_LIST),$(SPARES_IN_DEF),$(FINAL_DEF) holds no spare cells)
	@if [ -s $(HANDOFF_WORK)/spares.log ]; then grep -h '^spare list: .* groups' $(HANDOFF_WORK)/spares.log; fi
	@ls $(HANDOFF_DIR)

# CHECKS ON THE VIEWS
# Each check runs to its end, and the target fails if any check failed or could not run. The checks
# read the views in OpenROAD and OpenSTA, apart from the tools that wrote them.
STA ?= sta
STA_RUN = $(STA) -no_init -no_splash -exit
CHECK_DIR := $(HANDOFF_WORK)/checks
BAD_DIR := $(HANDOFF_WORK)/damaged

# $(1) is the netlist, $(2) the LEF, $(3) the Liberty models, $(4) the SPEF files, $(5) the SDC
# files, $(6) the pin list, $(7) the folder of the logs, $(8) the spare list
define view_checks
	env PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(1) $(STA_RUN) tests/views/check_netlist.tcl > $(7)/netlist.log 2>&1 \
	    || echo netlist >> $(7)/failed; \
	env PLATFORM_DIR=$(PLATFORM_DIR) LEF=$(2) DEF=$(FINAL_DEF) $(OPENROAD) -no_init -no_splash -exit \
	    tests/views/check_lef.tcl > $(7)/lef.log 2>&1 || echo lef >> $(7)/failed; \
	env PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(HANDOFF_DIR)/$(DESIGN).v LIBERTY="$(3)" $(STA_RUN) \
	    tests/views/check_liberty.tcl > $(7)/liberty.log 2>&1 || echo liberty >> $(7)/failed; \
	for spef in $(4); do \
	    corner=$$(basename $$spef .spef); corner=$${corner##*_}; \
	    env PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(HANDOFF_DIR)/$(DESIGN).v SPEF=$$spef CORNER=$$corner $(STA_RUN) \
	        tests/views/check_spef.tcl > $(7)/spef_$$corner.log 2>&1 || echo spef_$$corner >> $(7)/failed; \
	done; \
	for sdc in $(5); do \
	    mode=$$(basename $$sdc .sdc); mode=$${mode##*_}; \
	    for corner in slow fast; do \
	        env PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(HANDOFF_DIR)/$(DESIGN).v SDC=$$sdc CORNER=$$corner $(STA_RUN) \
	            tests/views/check_sdc.tcl > $(7)/sdc_$${mode}_$$corner.log 2>&1 || echo sdc_$${mode}_$$corner >> $(7)/failed; \
	    done; \
	done; \
	$(PYTHON) tests/views/check_pins.py --csv $(6) --netlist $(HANDOFF_DIR)/$(DESIGN).v > $(7)/pins.log 2>&1 \
	    || echo pins >> $(7)/failed; \
	if $(SPARES_IN_DEF); then \
	    $(PYTHON) tests/views/check_spares.py --csv $(8) --def $(FINAL_DEF) --lef $(CELL_LEF) > $(7)/spares.log 2>&1 \
	        || echo spares >> $(7)/failed; \
	else echo "spare list: not checked, $(FINAL_DEF) holds no spare cells"; fi
endef

HANDOFF_SPEF = $(foreach corner,slow fast,$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef)
HANDOFF_LIBERTY = $(foreach corner,slow fast,$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
HANDOFF_SDC = $(foreach mode,func shift,$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc)

handoff-check:
	@rm -rf $(CHECK_DIR) && mkdir -p $(CHECK_DIR) && touch $(CHECK_DIR)/failed
	@start=$$SECONDS; \
	$(call view_checks,$(HANDOFF_DIR)/$(DESIGN).v,$(HANDOFF_DIR)/$(DESIGN).lef,$(HANDOFF_LIBERTY),$(HANDOFF_SPEF),$(HANDOFF_SDC),$(HANDOFF_DIR)/$(DESIGN)_pins.csv,$(CHECK_DIR),$(SPARE_LIST)); \
	cd $(CHECK_DIR) && grep -H -E '^(PASS|FAIL) |Error' *.log | sed 's/\.log:/: /'; \
	echo "handoff-check: $$((SECONDS - start)) s, logs in $(CHECK_DIR)"; \
	if [ -s failed ]; then echo "handoff-check: failed: $$(tr '\n' ' ' < failed)"; exit 1; fi

# Each view has a damaged copy, and each check must fail on its own copy with the fault named.
handoff-check-bad:
	@rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR)/logs && touch $(BAD_DIR)/logs/failed
	$(PYTHON) tests/views/damage.py netlist $(HANDOFF_DIR)/$(DESIGN).v -o $(BAD_DIR)/$(DESIGN).v
	$(PYTHON) tests/views/damage.py lef $(HANDOFF_DIR)/$(DESIGN).lef -o $(BAD_DIR)/$(DESIGN).lef
	$(PYTHON) tests/views/damage.py liberty $(HANDOFF_DIR)/$(DESIGN)_slow.lib -o $(BAD_DIR)/$(DESIGN)_slow.lib
	$(PYTHON) tests/views/damage.py spef $(HANDOFF_DIR)/$(DESIGN)_fast.spef -o $(BAD_DIR)/$(DESIGN)_fast.spef
	$(PYTHON) tests/views/damage.py sdc $(HANDOFF_DIR)/$(DESIGN)_func.sdc -o $(BAD_DIR)/$(DESIGN)_func.sdc
	$(PYTHON) tests/views/damage.py pins $(HANDOFF_DIR)/$(DESIGN)_pins.csv -o $(BAD_DIR)/$(DESIGN)_pins.csv
	if $(SPARES_IN_DEF); then $(PYTHON) tests/views/damage.py spares $(SPARE_LIST) -o $(BAD_DIR)/$(DESIGN)_spares.csv; fi
	@$(call view_checks,$(BAD_DIR)/$(DESIGN).v,$(BAD_DIR)/$(DESIGN).lef,$(BAD_DIR)/$(DESIGN)_slow.lib,$(BAD_DIR)/$(DESIGN)_fast.spef,$(BAD_DIR)/$(DESIGN)_func.sdc,$(BAD_DIR)/$(DESIGN)_pins.csv,$(BAD_DIR)/logs,$(BAD_DIR)/$(DESIGN)_spares.csv)
	@cd $(BAD_DIR)/logs && grep -H '^FAIL ' *.log | sed 's/\.log:/: /'
	@missed=""; \
	for expected in netlist:ports_connected netlist:scan_ports lef:lef_pins lef:pins_reachable lef:m7_open liberty:ports_rsch_slow.lib \
	        spef_fast:annotated_rsch_fast.spef sdc_func_slow:plain_rsch_func.sdc sdc_func_slow:reads_rsch_func.sdc \
	        sdc_func_fast:reads_rsch_func.sdc pins:ports_once \
	        $$(if $(SPARES_IN_DEF); then echo spares:spare_cells spares:tied_inputs; fi); do \
	    log=$${expected%%:*}; check=$${expected#*:}; \
	    grep -qx "$$log" $(BAD_DIR)/logs/failed && grep -q "^FAIL $$check " $(BAD_DIR)/logs/$$log.log \
	        || missed="$$missed $$expected"; \
	done; \
	if [ -n "$$missed" ]; then echo "handoff-check-bad: these checks passed a damaged copy or did not run:$$missed"; exit 1; fi; \
	echo "handoff-check-bad: every check fails on its damaged copy, as it must"

# COMPARISON WITH THE BUILD BEFORE
# The models of the ECO or the grade are compared arc by arc with 1.0's at each corner, and A1's
# with the grade's, which it replaces; LIBERTY_BASE names the folder of the models to compare with.
# Pins and arcs must be the same, and every timing difference is listed in the report beside the
# log. The LEF abstract of every build must keep 1.0's outline and every pin's name, direction, use
# and shapes, supply pins included, so that it drops into 1.0's slot. A build in a new outline sets
# LEF_PIN_MODE=order instead: its pins must keep 1.0's names, direction, use, edges, order along each
# edge, layers and shape sizes, and stand on the M5 and M4 pin tracks.
BASE_HANDOFF = $(BASE_BUILD)/handoff
LIBERTY_BASE ?= $(BASE_HANDOFF)
LEF_PIN_MODE ?= shapes
LEF_PIN_ARGS = $(if $(filter order,$(LEF_PIN_MODE)),--order)
COMPARE_DIR := $(HANDOFF_WORK)/compare
COMPARE_BAD_DIR := $(HANDOFF_WORK)/compare_damaged

# $(1) is the target
define compare_inputs
	@if [ "$$(realpath -m $(BUILD))" = "$$(realpath -m $(BASE_BUILD))" ]; then \
	    echo "$(1): 1.0 is the base of the comparison, run it with the variables of the ECO, the grade or A1"; exit 1; fi
	@if [ "$$(realpath -m $(LIBERTY_BASE))" = "$$(realpath -m $(HANDOFF_DIR))" ]; then \
	    echo "$(1): the Liberty models of $(BUILD) would be compared with themselves"; exit 1; fi
	@for view in $(foreach folder,$(BASE_HANDOFF) $(HANDOFF_DIR),$(folder)/$(DESIGN).lef) \
	        $(foreach folder,$(LIBERTY_BASE) $(HANDOFF_DIR),$(foreach corner,slow fast,$(folder)/$(DESIGN)_$(corner).lib)); do \
	    test -s $$view || { echo "$(1): $$view is missing, run make handoff"; exit 1; }; done
endef

handoff-compare:
	$(call compare_inputs,$@)
	@rm -rf $(COMPARE_DIR) && mkdir -p $(COMPARE_DIR) && touch $(COMPARE_DIR)/failed
	@for corner in slow fast; do \
	    $(PYTHON) tests/views/compare_liberty.py --base $(LIBERTY_BASE)/$(DESIGN)_$$corner.lib \
	        --model $(HANDOFF_DIR)/$(DESIGN)_$$corner.lib --report $(COMPARE_DIR)/liberty_$$corner.txt \
	        > $(COMPARE_DIR)/liberty_$$corner.log 2>&1 || echo liberty_$$corner >> $(COMPARE_DIR)/failed; \
	done; \
	$(PYTHON) tests/views/compare_lef_pins.py --base $(BASE_HANDOFF)/$(DESIGN).lef --model $(HANDOFF_DIR)/$(DESIGN).lef \
	    $(LEF_PIN_ARGS) > $(COMPARE_DIR)/lef_pins.log 2>&1 || echo lef_pins >> $(COMPARE_DIR)/failed; \
	cd $(COMPARE_DIR) && { grep -H -E '^(PASS|FAIL|summary:|capacitance:) |Error' *.log | sed 's/\.log:/: /' || true; }; \
	echo "handoff-compare: Liberty against $(LIBERTY_BASE), LEF pins$(if $(LEF_PIN_ARGS), by edge and order) against $(BASE_HANDOFF), reports in $(COMPARE_DIR)"; \
	if [ -s failed ]; then echo "handoff-compare: failed: $$(tr '\n' ' ' < failed)"; exit 1; fi

# The damaged copy of the slow model lacks the setup arc of reg_write and names scan_en
# scan_en_spare. In the damaged abstract the pin of rq_valid is one M5 track east and scan_en is
# renamed in the same way. In order mode the damaged abstract instead has the two westmost pins of
# the north edge, cr_count[0] and cr_count[2], exchanged. Each comparison must fail on its copy with
# exactly these faults named.
LEF_SHAPE_FAULTS := FAIL pins missing scan_en (INPUT SIGNAL)\nFAIL pins extra scan_en_spare (INPUT SIGNAL)\nFAIL shapes rq_valid moved by +0.048 +0.000 um
# The order damage exchanges the two westmost north pins, whose names it prints.
LEF_ORDER_FAULTS = "FAIL order north edge, $$(sed -n 's/^damage: exchanged //p' $(COMPARE_BAD_DIR)/lef_damage.log) exchanged"
LEF_DAMAGE = $(if $(filter order,$(LEF_PIN_MODE)),lef_order,lef_pins)
LEF_DAMAGE_FAULTS = $(if $(filter order,$(LEF_PIN_MODE)),$(LEF_ORDER_FAULTS),$$'$(LEF_SHAPE_FAULTS)')

handoff-compare-bad:
	$(call compare_inputs,$@)
	@rm -rf $(COMPARE_BAD_DIR) && mkdir -p $(COMPARE_BAD_DIR)
	$(PYTHON) tests/views/damage.py liberty_arcs $(HANDOFF_DIR)/$(DESIGN)_slow.lib -o $(COMPARE_BAD_DIR)/$(DESIGN)_slow.lib
	$(PYTHON) tests/views/damage.py $(LEF_DAMAGE) $(HANDOFF_DIR)/$(DESIGN).lef -o $(COMPARE_BAD_DIR)/$(DESIGN).lef \
	    | tee $(COMPARE_BAD_DIR)/lef_damage.log
	@missed=""; \
	verdict() { \
	    local log=$(COMPARE_BAD_DIR)/$$1.log status=$$2 expected=$$3 faults; \
	    { grep '^FAIL ' $$log | sed "s/^/$$1: /" || true; }; \
	    faults=$$(grep '^FAIL ' $$log | tr -s ' ' || true); \
	    if [ $$status -ne 1 ] || grep -q Traceback $$log || [ "$$faults" != "$$expected" ]; then \
	        missed="$$missed $$1 (exit $$status)"; fi; \
	}; \
	status=0; \
	$(PYTHON) tests/views/compare_liberty.py --base $(LIBERTY_BASE)/$(DESIGN)_slow.lib \
	    --model $(COMPARE_BAD_DIR)/$(DESIGN)_slow.lib --report $(COMPARE_BAD_DIR)/liberty_slow.txt \
	    > $(COMPARE_BAD_DIR)/liberty_slow.log 2>&1 || status=$$?; \
	verdict liberty_slow $$status $$'FAIL pins missing scan_en (input)\nFAIL pins extra scan_en_spare (input)\nFAIL arcs missing reg_write from reg_clk setup_rising'; \
	status=0; \
	$(PYTHON) tests/views/compare_lef_pins.py --base $(BASE_HANDOFF)/$(DESIGN).lef --model $(COMPARE_BAD_DIR)/$(DESIGN).lef \
	    $(LEF_PIN_ARGS) > $(COMPARE_BAD_DIR)/lef_pins.log 2>&1 || status=$$?; \
	verdict lef_pins $$status $(LEF_DAMAGE_FAULTS); \
	if [ -n "$$missed" ]; then \
	    echo "handoff-compare-bad: these comparisons did not fail on their damaged copy with exactly its faults named:$$missed"; exit 1; fi; \
	echo "handoff-compare-bad: the Liberty and the LEF pin comparison fail on their damaged copies, as they must"

.PHONY: handoff-compare handoff-compare-bad
