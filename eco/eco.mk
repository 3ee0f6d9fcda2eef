# QUEUE PAUSE ECO
# The change is made on release 1.0's routed database. The patches in eco/ are applied to a copy of
# the sources under the ECO's build folder, which is synthesized with 1.0's settings, and the
# netlist change is then carried into 1.0's final database by the ECO stages below.
ECO := rsch_pause
ECO_BUILD := build/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_RESULTS := $(ECO_BUILD)/pnr
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_JSON := eco/$(ECO).json
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_NETLIST := $(ECO_BUILD)/synth/$(DESIGN).v

# PATCHED SOURCES
$(ECO_STAMPS)/src.sum: FORCE
	$(call stamp,patch,$(ECO_PATCHES) $(RTL_FILES) $(wildcard model/* tb/*))

$(ECO_SRC)/patched: $(ECO_STAMPS)/src.sum
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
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

# SYNTHESIS
# 1.0's script, libraries and constraints, on the patched sources.
$(ECO_STAMPS)/synth.sum: $(ECO_SRC)/patched FORCE
	$(call stamp,$(SYNTH_VERSION) $(notdir $(LIBERTY)),design.json $(ECO_RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT))

$(ECO_NETLIST): private SYNTH_DIR := $(ECO_BUILD)/synth
$(ECO_NETLIST): private SYNTH_REPORTS := $(ECO_REPORTS)/synth
$(ECO_NETLIST): private LOG_DIR := $(ECO_LOGS)
$(ECO_NETLIST): private RTL_FILES := $(ECO_RTL_FILES)
$(ECO_NETLIST): $(ECO_STAMPS)/synth.sum
	$(run_synthesis)

eco-synth: $(ECO_NETLIST)

.PHONY: eco-src eco-synth
