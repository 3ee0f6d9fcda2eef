# COMPACT DERIVATIVE
# Release 1.1's function (the ECO's patched sources) at 1.0's clock and constraints, laid out anew
# in a smaller outline with spare cells. It runs 1.0's flow scripts on its own build folder with a
# settings file that holds only what differs from 1.0's. make compact-TARGET runs TARGET of 1.0's
# flow or checks on the derivative's build.
COMPACT := rsch_compact
COMPACT_BUILD := build/$(COMPACT)
COMPACT_SETTINGS := grades/$(COMPACT).tcl

# Routed utilization bound of the derivative, derived in the specification (Compact derivative)
# from its first synthesis before its first placement.
COMPACT_UTILIZATION_MAX := 62.0

# The floorplan scales the pins of 1.0's routed DEF.
COMPACT_PIN_SOURCE := $(shell sed -n 's/^set pin_scale_def //p' $(COMPACT_SETTINGS))

COMPACT_VARS := BUILD=$(COMPACT_BUILD) RTL_FILES="$(ECO_RTL_FILES)" FLOW_SETTINGS=$(COMPACT_SETTINGS) \
    FLOORPLAN_INPUTS=$(COMPACT_PIN_SOURCE) SIGNOFF_CONFIG=signoff/$(COMPACT).toml \
    UTILIZATION_MAX=$(COMPACT_UTILIZATION_MAX)

# The repair ECO on the routed database takes the slew of a hold buffer that drives a scoreboard
# SRAM's write mask, so the derivative's views are those of its 10_eco stage.
COMPACT_STAGE := 10_eco

compact-%: $(ECO_SRC)/patched $(BASE_FINAL_DEF)
	@$(MAKE) --no-print-directory $* $(COMPACT_VARS)

# RECORD RUN WITHOUT SPARES
# The same netlist and settings with no spare group, taken to the final views once, so that the
# cost of the spares is measured at sign-off (specification, Compact derivative, Spare cells).
COMPACT_BARE_BUILD := build/$(COMPACT)_bare
COMPACT_BARE_SETTINGS := grades/$(COMPACT)_bare.tcl
COMPACT_BARE_VARS := BUILD=$(COMPACT_BARE_BUILD) RTL_FILES="$(ECO_RTL_FILES)" FLOW_SETTINGS=$(COMPACT_BARE_SETTINGS) \
    FLOW_COMMON="flow/common.tcl flow/settings.tcl flow/spares.tcl $(COMPACT_SETTINGS) $(COMPACT_BARE_SETTINGS)" \
    FLOORPLAN_INPUTS=$(COMPACT_PIN_SOURCE) UTILIZATION_MAX=$(COMPACT_UTILIZATION_MAX)

compact-bare-%: $(ECO_SRC)/patched $(BASE_FINAL_DEF)
	@$(MAKE) --no-print-directory $* $(COMPACT_BARE_VARS)

# HAND-OFF
# The derivative has 1.1's function, so its Liberty models are compared with the ECO's. Its pins are
# scaled to the smaller outline, so the LEF comparison with 1.0 takes their edges and order.
COMPACT_HANDOFF_VARS := $(COMPACT_VARS) SIGNOFF_STAGE=$(COMPACT_STAGE) LIBERTY_BASE=$(ECO_BUILD)/handoff LEF_PIN_MODE=order
