# ============================================================================
# sim.mk                Four-state and table commit simulations
# ============================================================================
#
#   make fourstate-sim                      the design's RTL
#   make fourstate-sim FOURSTATE_RTL=DIR    the same files taken from DIR
#   make commit-crossing-sim                the slave and commit unit alone
#   make commit-crossing-sim CROSSING_RTL=DIR

POPPY          ?= poppy
FOURSTATE_RTL  ?= rtl
FOURSTATE_OUT  ?= $(BUILD)/checks/fourstate
FOURSTATE_DUT   = $(shell python3 -c 'import json; \
                    print(" ".join(json.load(open("designs/djd_decoder.json"))["files"]))')
FOURSTATE_SRC   = $(patsubst rtl/%,$(FOURSTATE_RTL)/%,$(FOURSTATE_DUT))
FOURSTATE_LIBS  = tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv \
                  tb/models/ICGx1_ASAP7_75t_L.sv

# Four states from an unknown start: registers without a reset stay X.
.PHONY: fourstate-sim
fourstate-sim:
	@mkdir -p $(FOURSTATE_OUT)
	@status=0; \
	  $(POPPY) sim --top fourstate_tb --timescale 1ns/1ps --threads 4 --seed 1 \
	    $(FOURSTATE_LIBS) $(FOURSTATE_SRC) tests/fourstate_tb.sv \
	    > $(FOURSTATE_OUT)/sim.log 2>&1 || status=$$?; \
	  grep -v '^ *$$' $(FOURSTATE_OUT)/sim.log | tail -n 12; \
	  test $$status -eq 0 && grep -q '^FOURSTATE PASS' $(FOURSTATE_OUT)/sim.log

# ----------------------------------------------------------------------------
# Table commit across a slow request crossing
# ----------------------------------------------------------------------------

CROSSING_RTL ?= rtl
CROSSING_OUT ?= $(BUILD)/checks/commit_crossing
CROSSING_SRC  = $(addprefix $(CROSSING_RTL)/,djd_pkg.sv djd_sync.sv djd_ahb_slave.sv djd_table_commit.sv)

.PHONY: commit-crossing-sim
commit-crossing-sim:
	@mkdir -p $(CROSSING_OUT)
	@status=0; \
	  $(POPPY) sim --top commit_crossing_tb --timescale 1ns/1ps --threads 4 --seed 1 \
	    $(CROSSING_SRC) tests/commit_crossing_tb.sv \
	    > $(CROSSING_OUT)/sim.log 2>&1 || status=$$?; \
	  grep -v '^ *$$' $(CROSSING_OUT)/sim.log | grep -v '^FAIL:' | tail -n 4; \
	  grep '^FAIL:' $(CROSSING_OUT)/sim.log | head -n 8; \
	  test $$status -eq 0 && grep -q '^COMMIT CROSSING PASS' $(CROSSING_OUT)/sim.log
