# 1.0 GHZ SPEED GRADE
# Release 1.1's function, laid out anew at a 1.000 ns clk in 1.0's outline, pins and power layers.
# The grade runs 1.0's targets and flow scripts on its own build folder, with its own constraints
# and a settings file that holds only what differs from 1.0's. Its sources are the ECO's patched
# copy, so make eco-src comes first.
GRADE := rsch_1g
GRADE_BUILD := build/$(GRADE)
GRADE_SETTINGS := grades/$(GRADE).tcl
GRADE_SDC := constraints/$(GRADE)_func.sdc

# Routed utilization bound of the grade, derived in the specification (Speed grades) from the
# grade's synthesized area before its first placement.
GRADE_UTILIZATION_MAX := 53.3

# The floorplan copies the pins of the routed DEF that the settings name, 1.0's.
GRADE_PIN_SOURCE := $(shell sed -n 's/^set pin_source_def //p' $(GRADE_SETTINGS))

GRADE_VARS := BUILD=$(GRADE_BUILD) RTL_FILES="$(ECO_RTL_FILES)" FUNC_SDC=$(GRADE_SDC) \
    FLOW_SETTINGS=$(GRADE_SETTINGS) FLOORPLAN_INPUTS=$(GRADE_PIN_SOURCE) SIGNOFF_CONFIG=signoff/$(GRADE).toml \
    UTILIZATION_MAX=$(GRADE_UTILIZATION_MAX)

# make grade-TARGET runs TARGET of 1.0's flow or checks on the grade's build.
# 1.0's routed DEF is made here, since the grade's own make has no rules for 1.0's build.
grade-%: $(ECO_SRC)/patched $(BASE_FINAL_DEF)
	@$(MAKE) --no-print-directory $* $(GRADE_VARS)
