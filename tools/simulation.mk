# SIMULATION OF THE SCAN AND RESET CHECKS
TEST_THREADS ?= 4
TEST_SEED ?= 1

# The cell models carry no delays and the macro models only placeholder checks, so specify blocks
# are left out. Files without a timescale take the testbench's.
SIM_TEST_FLAGS = --seed $(TEST_SEED) --threads $(TEST_THREADS) --timescale 1ns/1ps -nospecify

# $(1) is the file list, $(2) the testbench top, $(3) its plusargs
sim_test = $(SIM) $(SIM_FLAGS) -f $(1) --top $(2) $(SIM_TEST_FLAGS) $(3)

# CELL MODELS
# Synthesis writes a model for each cell of the Liberty files but the clock gates, whose
# function is a state table.
# $(1) is the list of Liberty files, $(2) the model file
define write_cell_models
	@mkdir -p $(dir $(2))
	@echo "cell models: $(words $(1)) Liberty files to $(2)"
	@$(SYNTH) models $(addprefix --lib ,$(1)) -o $(2) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
	@test -s $(2)
endef

# NETLIST OF A STAGE
# $(1) is the stage database, $(2) the netlist
define write_sim_netlist
	@mkdir -p $(dir $(2))
	@echo "netlist: $(1) to $(2)"
	@env STAGE_DB=$(1) NETLIST_OUT=$(2) $(PNR) -no_init -no_splash -exit tools/sim_netlist.tcl > $(2).log 2>&1 \
	    || { tail -20 $(2).log; exit 1; }
	@test -s $(2)
endef
