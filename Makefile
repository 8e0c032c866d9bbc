# ============================================================================
# Makefile              Build of every level, RTL to layout
# ============================================================================

# A level is a folder flow/LEVEL that holds its config.mk. The targets of
# each level are listed in tools/README.rst.

LEVELS := $(patsubst flow/%/config.mk,%,$(wildcard flow/*/config.mk))

.PHONY: all synth place
all: place

synth: $(addprefix synth-,$(LEVELS))

place: $(addprefix place-,$(LEVELS))

include tools/flow.mk
-include tools/top.mk

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

# What sign-off does not measure: floorplan and scan targets, the 24-load
# rule, flat timing across the levels and the reference model's own checks.

KIT       = $(FLOW_HOME)/platforms/asap7
KIT_LEFS  = $(KIT)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
RAM_LEFS  = $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram_256x128.lef
SS_LIBS   = $(foreach vt,LVT RVT SLVT,$(foreach kind,AO INVBUF OA SEQ SIMPLE, \
            $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib*)))
RAM_LIBS  = $(KIT)/lib/NLDM/fakeram_256x64.lib $(KIT)/lib/NLDM/fakeram_256x128.lib
TILE_VIEW = $(BUILD)/djd_tile/views
TILE_FINAL = $(BUILD)/djd_tile/orfs/results/asap7/djd_tile/base
TOP_FINAL  = $(BUILD)/djd_decoder/orfs/results/asap7/djd_decoder/base

.PHONY: check-floorplan-djd_tile check-floorplan-djd_decoder
check-floorplan-djd_tile: place-djd_tile
	FLOORPLAN_LEVEL=djd_tile FLOORPLAN_LAYOUT=$(BUILD)/djd_tile/place/djd_tile.def \
	FLOORPLAN_LEFS="$(KIT_LEFS)" openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan-djd_decoder: place-djd_decoder
	FLOORPLAN_LEVEL=djd_decoder FLOORPLAN_LAYOUT=$(BUILD)/djd_decoder/place/djd_decoder.def \
	FLOORPLAN_LEFS="$(KIT_LEFS) $(RAM_LEFS) $(TILE_VIEW)/djd_tile.lef" \
	openroad -exit -no_init scripts/check_floorplan.tcl

.PHONY: check-fanout-djd_tile check-fanout-djd_decoder
check-fanout-djd_tile: synth-djd_tile
	FANOUT_LIBS="$(SS_LIBS)" FANOUT_NETLIST=$(BUILD)/djd_tile/synth/djd_tile.v \
	FANOUT_TOP=djd_tile FANOUT_PATTERNS=flow/djd_tile/fanout.patterns FANOUT_LIMIT=24 \
	sta -exit scripts/check_fanout.tcl

check-fanout-djd_decoder: synth-djd_decoder
	FANOUT_LIBS="$(SS_LIBS) $(RAM_LIBS) $(wildcard $(TILE_VIEW)/djd_tile_slow.lib)" \
	FANOUT_NETLIST=$(BUILD)/djd_decoder/synth/djd_decoder.v \
	FANOUT_TOP=djd_decoder FANOUT_PATTERNS=flow/djd_decoder/fanout.patterns FANOUT_LIMIT=24 \
	sta -exit scripts/check_fanout.tcl

.PHONY: check-fanout-routed-djd_tile check-fanout-routed-djd_decoder
# The same rule on the routed netlists, each level alone.
check-fanout-routed-djd_tile check-fanout-routed-djd_decoder: check-fanout-routed-%: route-%
	FANOUT_LIBS="$(SS_LIBS) $(RAM_LIBS) $(if $(findstring decoder,$*),$(TILE_VIEW)/djd_tile_slow.lib)" \
	FANOUT_NETLIST=$(BUILD)/$*/orfs/results/asap7/$*/base/6_final.v \
	FANOUT_TOP=$* FANOUT_PATTERNS=flow/$*/fanout.patterns FANOUT_LIMIT=24 \
	sta -exit scripts/check_fanout.tcl

.PHONY: check-flat
FF_LIBS   = $(filter-out %_250407.lib.gz,$(foreach vt,LVT RVT SLVT, \
            $(foreach kind,AO INVBUF OA SEQ SIMPLE, \
            $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_FF_nldm_*.lib*))))
FLAT_RUNS = func-SS func-FF shift-SS shift-FF

# Flat timing of the routed levels, each mode at each corner. Both levels'
# parasitics come from the one extraction that the flow makes.
check-flat: $(addprefix check-flat-,$(FLAT_RUNS))

check-flat-%: route-djd_decoder route-djd_tile
	mkdir -p $(BUILD)/checks
	FLAT_LIBS="$(if $(findstring FF,$*),$(FF_LIBS),$(SS_LIBS)) $(RAM_LIBS)" \
	FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	FLAT_TOP_NETLIST=$(TOP_FINAL)/6_final.v FLAT_TOP_SPEF=$(TOP_FINAL)/6_final.spef \
	FLAT_TILE_NETLIST=$(TILE_FINAL)/6_final.v FLAT_TILE_SPEF=$(TILE_FINAL)/6_final.spef \
	FLAT_PATHS=$(BUILD)/checks/flat_paths_$*.rpt \
	sta -threads 4 -exit scripts/flat_timing.tcl > $(BUILD)/checks/flat_$*.log 2>&1; \
	status=$$?; grep -v '^Warning' $(BUILD)/checks/flat_$*.log; exit $$status

.PHONY: flat-excerpt
# The four runs' group lines, written to runs/ from their logs.
flat-excerpt:
	{ echo "Written by make flat-excerpt from the logs of make check-flat" \
	    "(scripts/flat_timing.tcl) on the layouts of commit $$(git rev-parse --short HEAD)."; \
	  for run in $(FLAT_RUNS); do echo; grep -v '^Warning' $(BUILD)/checks/flat_$$run.log \
	    | sed -n '/^flat timing:/,$$p'; done; } > runs/excerpts/flat_timing.txt
	grep -c 'FLAT TIMING' runs/excerpts/flat_timing.txt | grep -qx 4

.PHONY: flat-timing-selftest
# Flat timing fails where the top's netlist has no tiles.
flat-timing-selftest:
	mkdir -p $(BUILD)/checks
	! FLAT_LIBS="$(SS_LIBS) $(RAM_LIBS)" FLAT_TOP_NETLIST=$(TILE_FINAL)/6_final.v \
	  FLAT_TILE_NETLIST=$(TILE_FINAL)/6_final.v \
	  sta -threads 4 -exit scripts/flat_timing.tcl > $(BUILD)/checks/flat_selftest.log 2>&1
	grep -q 'FLAT TIMING FAIL' $(BUILD)/checks/flat_selftest.log

.PHONY: clock-report clock-report-selftest
# Clock arrival at the tile pins, the flops in each tile, the SRAMs and the
# port registers of the routed levels, at each corner, written to runs/.
CLOCK_INPUTS = CLOCK_TOP_NETLIST=$(TOP_FINAL)/6_final.v CLOCK_TOP_SPEF=$(TOP_FINAL)/6_final.spef \
               CLOCK_TILE_NETLIST=$(TILE_FINAL)/6_final.v CLOCK_TILE_SPEF=$(TILE_FINAL)/6_final.spef \
               CLOCK_SDC=constraints/djd_decoder/func.sdc
clock-report: route-djd_decoder route-djd_tile
	mkdir -p $(BUILD)/checks
	CLOCK_LIBS="$(SS_LIBS) $(RAM_LIBS)" CLOCK_CORNER=SS $(CLOCK_INPUTS) \
	  sta -threads 4 -exit scripts/clock_report.tcl > $(BUILD)/checks/clock_SS.log 2>&1
	CLOCK_LIBS="$(FF_LIBS) $(RAM_LIBS)" CLOCK_CORNER=FF $(CLOCK_INPUTS) \
	  sta -threads 4 -exit scripts/clock_report.tcl > $(BUILD)/checks/clock_FF.log 2>&1
	{ echo "Written by scripts/clock_report.tcl (make clock-report) on the layout of" \
	    "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl flow constraints || echo ' with local changes')."; \
	  for corner in SS FF; do echo; grep -v '^Warning' $(BUILD)/checks/clock_$$corner.log \
	    | sed -n '/^clock report:/,/^CLOCK REPORT/p'; done; } > runs/clock_tree.txt
	cat runs/clock_tree.txt

# The report fails where the top's netlist has no tiles.
clock-report-selftest:
	mkdir -p $(BUILD)/checks
	! CLOCK_LIBS="$(SS_LIBS) $(RAM_LIBS)" CLOCK_CORNER=SS $(CLOCK_INPUTS) \
	  CLOCK_TOP_NETLIST=$(TILE_FINAL)/6_final.v \
	  sta -threads 4 -exit scripts/clock_report.tcl > $(BUILD)/checks/clock_selftest.log 2>&1
	grep -q 'CLOCK REPORT FAIL' $(BUILD)/checks/clock_selftest.log

.PHONY: check-bumps
# The top's feed points are the ones that their generator writes.
check-bumps:
	python3 scripts/bump_sources.py --check signoff/djd_decoder.toml

.PHONY: check-model check-model-sequence
# The sequence-derived workload runs 200 reads here. check-model-sequence,
# which sign-off runs, builds the model once and runs 2,000 reads on each of
# seeds 1 to 5 side by side, with a log for each seed in build/model.
check-model:
	bash model/run_check.sh ties
	bash model/run_check.sh inband
	bash model/run_check.sh seam
	bash model/run_check.sh sequence 2 +sequence_reads=200

check-model-sequence:
	bash model/run_sequence.sh 2000 1 2 3 4 5

.PHONY: check-schedule schedule-game
# The traceback's store reads in the worst case over every pattern of banks,
# for segment traces and for read sequences (the specification, section 9.4).
SCHEDULE_GAME = $(BUILD)/checks/schedule_game

schedule-game: scripts/schedule_game.cpp
	mkdir -p $(BUILD)/checks
	g++ -O2 -std=c++17 -o $(SCHEDULE_GAME) scripts/schedule_game.cpp

check-schedule: schedule-game
	python3 scripts/check_schedule.py --game $(SCHEDULE_GAME)

.PHONY: bench
bench:
	bash tb/run.sh

.PHONY: check-flow-djd_tile check-flow-djd_decoder
check-flow-djd_tile check-flow-djd_decoder: check-flow-%:
	scripts/check_flow.sh $* route

# The project's checks each fail on a known bad input.
.PHONY: check-selftest
check-selftest:
	! scripts/check_flow.sh djd_tile route tests/cases/flow_bad tests/cases/flow_bad/route_drc.rpt
	! scripts/check_flow.sh djd_tile route tests/cases/flow_unrouted tests/cases/flow_unrouted/route_drc.rpt
	! FANOUT_LIBS="$(SS_LIBS)" FANOUT_NETLIST=$(BUILD)/djd_tile/synth/djd_tile.v \
	  FANOUT_TOP=djd_tile FANOUT_PATTERNS=flow/djd_tile/fanout.patterns FANOUT_LIMIT=3 \
	  sta -exit scripts/check_fanout.tcl > $(BUILD)/checks/fanout_selftest.log 2>&1
	scripts/check_floorplan_selftest.sh
	$(MAKE) clock-report-selftest flat-timing-selftest vt-share-selftest layout-once-selftest
	! python3 scripts/bump_sources.py --check tests/cases/bump_sources_bad.toml
	! bash model/run_check.sh sequence 1 +sequence_reads=20 +true_margin=0
	$(MAKE) schedule-game
	! python3 scripts/check_schedule.py --game $(SCHEDULE_GAME) --region 45
	mkdir -p build/model
	! bash model/run_sequence.sh 20 1 2 +true_margin=0 > build/model/sequence_selftest.log
	grep -q '^total .* [1-9][0-9]* differ  0 of 2 seeds pass' build/model/sequence_selftest.log
	$(MAKE) handoff-selftest
	$(MAKE) commit-crossing-selftest

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Function beside layout: the sign-off runs of the RTL, the model's checks,
# the schedule search and the feed points run in the background while both
# levels go through routing, their early sign-off, equivalence and the
# project's checks; the self-tests come once both halves have ended. The
# background half's log is printed after it, and the target fails when
# either half did. The background runs take CI_FUNCTION_CORES cores beside
# the layout's NUM_CORES.
CI_FUNCTION_CORES ?= 6

.PHONY: ci ci-function ci-layout
ci:
	signoff lock
	mkdir -p $(BUILD)/ci $(BUILD)/checks
	@echo "ci: function half in the background, log in $(BUILD)/ci/function.log"
	@$(MAKE) --no-print-directory ci-function > $(BUILD)/ci/function.log 2>&1 & pid=$$!; \
	$(MAKE) --no-print-directory ci-layout; layout=$$?; \
	wait $$pid; function=$$?; \
	echo "ci: function half, its log:"; cat $(BUILD)/ci/function.log; \
	echo "ci: function half exit $$function, layout half exit $$layout"; \
	test $$function -eq 0 && test $$layout -eq 0
	$(MAKE) check-selftest

ci-function:
	signoff run signoff/djd_decoder.toml --only lock,design,bench,mutants -j $(CI_FUNCTION_CORES) --out $(BUILD)/signoff/ci_decoder
	signoff run signoff/djd_tile.toml --only lock,design -j $(CI_FUNCTION_CORES) --out $(BUILD)/signoff/ci_tile
	signoff run signoff/djd_decoder.toml --only coverage -j $(CI_FUNCTION_CORES) --out $(BUILD)/signoff/ci_cov_decoder
	signoff run signoff/djd_tile.toml --only coverage -j $(CI_FUNCTION_CORES) --out $(BUILD)/signoff/ci_cov_tile
	$(MAKE) check-model check-schedule check-bumps check-commit-crossing

ci-layout:
	$(MAKE) route-djd_tile views-djd_tile
	$(MAKE) check-flow-djd_tile
	$(MAKE) route-djd_decoder
	$(MAKE) check-flow-djd_decoder
	$(MAKE) early-djd_tile early-djd_decoder
	$(MAKE) equiv-routed-djd_tile equiv-routed-djd_decoder
	$(MAKE) check-floorplan-djd_tile check-floorplan-djd_decoder
	$(MAKE) check-fanout-djd_tile check-fanout-djd_decoder
	$(MAKE) check-fanout-routed-djd_tile check-fanout-routed-djd_decoder

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# A whole run of one level, in its own folder, with its figures written to
# runs/signoff.csv.
SIGNOFF_ARGS ?= -j 4 --record

.PHONY: signoff-djd_tile signoff-djd_decoder signoff
signoff-djd_tile: route-djd_tile views-djd_tile
	signoff run signoff/djd_tile.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/djd_tile

signoff-djd_decoder: route-djd_decoder
	signoff run signoff/djd_decoder.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/djd_decoder

# Every level from RTL to GDS, then each level's whole run and every project
# check. The tile's run comes first, because the top's drop check reads it
# on the same GDS. Each step runs even where one before it failed, and the
# target fails when any step did.
SIGNOFF_STEPS = signoff-djd_tile signoff-djd_decoder check-model check-model-sequence check-schedule check-bumps \
                check-flow-djd_tile check-flow-djd_decoder \
                check-floorplan-djd_tile check-floorplan-djd_decoder \
                check-fanout-djd_tile check-fanout-djd_decoder \
                check-fanout-routed-djd_tile check-fanout-routed-djd_decoder \
                $(addprefix check-flat-,$(FLAT_RUNS)) check-scan-djd_tile check-scan-djd_decoder \
                check-fourstate check-vt equiv-routed-djd_tile equiv-routed-djd_decoder \
                check-commit-crossing clock-report check-layout-once

signoff:
	$(MAKE) route-djd_tile views-djd_tile
	$(MAKE) route-djd_decoder
	@failed=""; \
	echo "signoff: layout-record"; \
	$(MAKE) --no-print-directory layout-record || failed=" layout-record"; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# Each level is laid out once in a run. The hash and date of every layout
# result and tile view are recorded once both levels are routed, and the
# last step finds them unchanged, with the stage results in stage order.
LAYOUT_RECORD = $(BUILD)/checks/layout_once.record
LAYOUT_LEVELS = --level djd_tile $(TILE_FINAL) $(TILE_VIEW) --level djd_decoder $(TOP_FINAL)

.PHONY: layout-record check-layout-once layout-once-selftest
layout-record:
	python3 scripts/check_layout_once.py record $(LAYOUT_RECORD) $(LAYOUT_LEVELS)

check-layout-once:
	python3 scripts/check_layout_once.py check $(LAYOUT_RECORD) $(LAYOUT_LEVELS)

# The check fails on a small results folder once a stage result is written
# again and once a view changes.
LAYOUT_SELFTEST = $(BUILD)/checks/layout_once_selftest
LAYOUT_SELFTEST_RUN = python3 scripts/check_layout_once.py check $(LAYOUT_SELFTEST)/record \
                      --level stages $(LAYOUT_SELFTEST)/results $(LAYOUT_SELFTEST)/views
layout-once-selftest:
	rm -rf $(LAYOUT_SELFTEST)
	mkdir -p $(LAYOUT_SELFTEST)/results $(LAYOUT_SELFTEST)/views
	minute=0; for file in 1_synth.odb 2_floorplan.odb 3_place.odb 4_cts.odb 5_route.odb \
	  6_final.odb 6_final.gds; do \
	  minute=$$((minute + 1)); echo $$file > $(LAYOUT_SELFTEST)/results/$$file; \
	  touch -d @$$((1700000000 + 60 * minute)) $(LAYOUT_SELFTEST)/results/$$file; \
	done
	echo view > $(LAYOUT_SELFTEST)/views/block.lef
	python3 scripts/check_layout_once.py record $(LAYOUT_SELFTEST)/record \
	  --level stages $(LAYOUT_SELFTEST)/results $(LAYOUT_SELFTEST)/views > $(LAYOUT_SELFTEST)/record.log
	$(LAYOUT_SELFTEST_RUN) > $(LAYOUT_SELFTEST)/same.log
	touch $(LAYOUT_SELFTEST)/results/3_place.odb
	! $(LAYOUT_SELFTEST_RUN) > $(LAYOUT_SELFTEST)/touched.log
	grep -q '3_place.odb was written again' $(LAYOUT_SELFTEST)/touched.log
	grep -q '4_cts.odb .* is older than 3_place.odb' $(LAYOUT_SELFTEST)/touched.log
	touch -d @$$((1700000000 + 180)) $(LAYOUT_SELFTEST)/results/3_place.odb
	echo other >> $(LAYOUT_SELFTEST)/views/block.lef
	! $(LAYOUT_SELFTEST_RUN) > $(LAYOUT_SELFTEST)/changed.log
	grep -q 'block.lef changed' $(LAYOUT_SELFTEST)/changed.log
	grep -c '^error:' $(LAYOUT_SELFTEST)/changed.log | grep -qx 1
	cat $(LAYOUT_SELFTEST)/touched.log $(LAYOUT_SELFTEST)/changed.log

# ----------------------------------------------------------------------------
# Scan shift, four-state and threshold checks
# ----------------------------------------------------------------------------

# Scan shift on the routed netlists, the top with the tile's netlist in each
# tile. The four-state run takes the top's RTL with its inputs idle. The
# commit crossing run takes the register slave and the commit unit alone,
# with the request delayed on its way to the core.

include tools/sim.mk
include tools/mutant_equiv.mk

.PHONY: check-scan-djd_tile check-scan-djd_decoder
check-scan-djd_tile check-scan-djd_decoder: check-scan-%:
	scripts/check_scan_shift.sh $* $(BUILD)/$*/orfs/results/asap7/$*/base/6_final.v \
	  $(TILE_FINAL)/6_final.v $(BUILD)/checks/scan/$*

.PHONY: check-fourstate
check-fourstate: fourstate-sim

# The crossing run must fail on a copy of the RTL whose copy ends two edges
# after the last word reaches the tiles, without waiting for the request.
CROSSING_BAD = $(BUILD)/checks/commit_crossing_bad
.PHONY: commit-crossing-selftest
commit-crossing-selftest:
	rm -rf $(CROSSING_BAD) && mkdir -p $(CROSSING_BAD)
	cp rtl/*.sv $(CROSSING_BAD)/
	sed -i 's/LAST_STEP = 6.(TABLE_WORDS + 3)/LAST_STEP = 6'"'"'(TABLE_WORDS + 1)/' \
	  $(CROSSING_BAD)/djd_table_commit.sv
	grep -q "TABLE_WORDS + 1)" $(CROSSING_BAD)/djd_table_commit.sv
	! $(MAKE) --no-print-directory check-commit-crossing CROSSING_RTL=$(CROSSING_BAD) \
	  CROSSING_OUT=$(CROSSING_BAD)/out

.PHONY: check-commit-crossing
check-commit-crossing: commit-crossing-sim

.PHONY: check-vt
VT_INPUTS = --top $(TOP_FINAL)/6_final.def --lef $(KIT_LEFS) $(RAM_LEFS) $(TILE_VIEW)/djd_tile.lef
check-vt:
	python3 scripts/check_vt_share.py --tile $(TILE_FINAL)/6_final.def $(VT_INPUTS)

.PHONY: vt-share-selftest
# The utilization check fails on the routed tile with its top 40 rows cut
# away, which puts it near 76%. Both runs take a band of two points, which
# the routed levels meet, so that only the cut rows fail.
vt-share-selftest:
	mkdir -p $(BUILD)/checks
	awk '$$1 == "ROW" && substr($$2, 5) + 0 >= 336 { next } { print }' \
	  $(TILE_FINAL)/6_final.def > $(BUILD)/checks/tile_rows_cut.def
	! cmp -s $(TILE_FINAL)/6_final.def $(BUILD)/checks/tile_rows_cut.def
	python3 scripts/check_vt_share.py --band 2 --tile $(TILE_FINAL)/6_final.def $(VT_INPUTS) \
	  > $(BUILD)/checks/vt_selftest_routed.log 2>&1
	! python3 scripts/check_vt_share.py --band 2 --tile $(BUILD)/checks/tile_rows_cut.def $(VT_INPUTS) \
	  > $(BUILD)/checks/vt_selftest.log 2>&1
	grep 'error: djd_tile: utilization' $(BUILD)/checks/vt_selftest.log

.PHONY: outline
# The outline figures of both levels, derived from the routed layouts.
outline:
	python3 scripts/outline.py --tile $(TILE_FINAL)/6_final.def \
	  --top $(TOP_FINAL)/6_final.def --out doc/outline.rst \
	  --lef $(KIT_LEFS) $(RAM_LEFS) $(TILE_VIEW)/djd_tile.lef

.PHONY: check-netlist-selftest
check-netlist-selftest:
	scripts/check_netlist_selftest.sh

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff,
# each SDC read back into a fresh timer and the views checked against each
# other. The rules are in tools/handoff.mk.
include tools/handoff.mk
