# READ WINDOW OF THE BUILDER
# Random reservations and holds at the command builder alone, over the whole range of every timing
# register. The focus run draws T_CCD_L of 2 or 3 with short T_RCD, where the bank groups crowd the
# column bus. Each bundle's last read must come within T_RCD + 8 x T_CCD_L of its activate, no
# activate of a held bank may leave after h+4, and no command of it after h + 4 + the window.
WINDOW_BUILD := build/window
WINDOW_BENCH := tests/window/window_tb.sv
WINDOW_WIDE := +episodes=1000 +verilator+seed+1
WINDOW_FOCUS := +focus +episodes=1000 +verilator+seed+1

# $(1) is the builder's source, $(2) the folder.
define window_binary
	@mkdir -p $(2)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module window_tb \
	    -Mdir $(2) rtl/rsch_pkg.sv $(1) $(WINDOW_BENCH) > $(2)/build.log 2>&1 \
	    || { grep -m 20 '%Error' $(2)/build.log; exit 1; }
endef

# $(1) is the folder, $(2) the name of the run, $(3) its plusargs. A run passes only on its own
# closing line.
define window_run
	@status=0; $(1)/Vwindow_tb $(3) > $(1)/$(2).log 2>&1 || status=$$?; \
	grep -h '^window:' $(1)/$(2).log || true; \
	if [ $$status -ne 0 ] || ! grep -q '^WINDOW PASS' $(1)/$(2).log; then \
	    grep -m 3 '^FAIL' $(1)/$(2).log || true; echo "window-test: $(2) failed, log $(1)/$(2).log"; exit 1; fi
endef

window-test: rtl/rsch_pkg.sv rtl/rsch_cmd_builder.sv $(WINDOW_BENCH)
	$(call window_binary,rtl/rsch_cmd_builder.sv,$(WINDOW_BUILD)/builder)
	$(call window_run,$(WINDOW_BUILD)/builder,wide,$(WINDOW_WIDE))
	$(call window_run,$(WINDOW_BUILD)/builder,focus,$(WINDOW_FOCUS))

# Two damaged builders must fail the focus run: one without the spacing of a group's activates, and
# one that spaces them by 3 x T_CCD_L only.
WINDOW_NO_SPACING := 's/same_group_wait\[g\] <= same_group_load;/same_group_wait[g] <= {1'"'"'b0, rrd_l_load};/'
WINDOW_SHORT_SPACING := 's/? 5.d3 : {t_ccd_l, 2.b00} - 5.d1;/? 5'"'"'d2 : 5'"'"'(3 * t_ccd_l) - 5'"'"'d1;/'

window-test-bad: rtl/rsch_pkg.sv rtl/rsch_cmd_builder.sv $(WINDOW_BENCH)
	@for case in no_spacing short_spacing; do \
	    dir=$(WINDOW_BUILD)/$$case; mkdir -p $$dir; \
	    if [ $$case = no_spacing ]; then damage=$(WINDOW_NO_SPACING); else damage=$(WINDOW_SHORT_SPACING); fi; \
	    sed -e "$$damage" rtl/rsch_cmd_builder.sv > $$dir/rsch_cmd_builder.sv; \
	    if cmp -s rtl/rsch_cmd_builder.sv $$dir/rsch_cmd_builder.sv; then echo "window-test-bad: the damage of $$case did not apply"; exit 1; fi; \
	    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module window_tb \
	        -Mdir $$dir rtl/rsch_pkg.sv $$dir/rsch_cmd_builder.sv $(WINDOW_BENCH) > $$dir/build.log 2>&1 \
	        || { grep -m 20 '%Error' $$dir/build.log; exit 1; }; \
	    $$dir/Vwindow_tb $(WINDOW_FOCUS) > $$dir/focus.log 2>&1 || true; \
	    grep -h '^window:' $$dir/focus.log || true; \
	    if ! grep -q '^WINDOW FAIL' $$dir/focus.log; then echo "window-test-bad: the builder $$case passed"; exit 1; fi; \
	    echo "window-test-bad: the builder $$case fails, as it must"; \
	done

.PHONY: window-test window-test-bad
