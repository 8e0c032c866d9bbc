# ============================================================================
# flow.mk               Synthesis and layout command lines by level
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
BUILD         ?= build
NUM_CORES     ?= 4
SYNTH_THREADS ?= 4

GATESYN := $(shell command -v gatesyn)
LAYPNR  := $(shell command -v laypnr)

.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

# Rewrites the stamp $@ when the hash of the files $(1) and the text $(2)
# changes, and then runs the commands $(3) first. Dates alone start no work.
define stamp
	@mkdir -p $(@D)
	@sum=$$( { cat $(1); echo '$(subst ','"'"',$(2))'; } | md5sum | cut -d' ' -f1 ); \
	if [ "$$sum" != "$$(cat $@ 2>/dev/null)" ]; then \
	  echo "$(LEVEL): $(notdir $@) inputs changed"; \
	  $(3) echo $$sum > $@; \
	fi
endef

ifeq ($(LEVEL),)

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------

synth-%:
	@$(MAKE) --no-print-directory LEVEL=$* level-synth

floorplan-%:
	@$(MAKE) --no-print-directory LEVEL=$* level-floorplan

place-%:
	@$(MAKE) --no-print-directory LEVEL=$* level-place

groute-%:
	@$(MAKE) --no-print-directory LEVEL=$* level-groute

route-%:
	@$(MAKE) --no-print-directory LEVEL=$* level-route

views-%:
	@$(MAKE) --no-print-directory LEVEL=$* level-views

early-%:
	@$(MAKE) --no-print-directory LEVEL=$* level-early

equiv-%:
	@$(MAKE) --no-print-directory LEVEL=$* level-equiv

equiv-routed-%:
	@$(MAKE) --no-print-directory LEVEL=$* level-equiv-routed

clean-%:
	rm -rf $(BUILD)/$*

else

include flow/$(LEVEL)/config.mk

OUT     := $(BUILD)/$(LEVEL)
STAMPS  := $(OUT)/stamps
NETLIST := $(OUT)/synth/$(DESIGN_NAME).v
RESULTS := $(OUT)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base
PLACED  := $(OUT)/place/$(DESIGN_NAME).def

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_ENV = SYNTH_LIBS='$(SYNTH_LIB_FILES)' SYNTH_FILES='$(VERILOG_FILES)' \
            SYNTH_SDC='$(SDC_FILE)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
            $(if $(SYNTH_BLACKBOXES),SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES)') \
            SYNTH_THREADS=$(SYNTH_THREADS)

# A mode's constraints may source the other files of their folder.
SDC_INPUTS = $(sort $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.sdc))

$(STAMPS)/synth: FORCE
	$(call stamp,$(VERILOG_FILES) $(SDC_INPUTS) $(filter-out $(FLOW_HOME)/%,$(SYNTH_LIB_FILES)) \
	  tools/synth.tcl,$(SYNTH_ENV))

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(@D)
	@echo "$(LEVEL): synthesis"
	@$(SYNTH_ENV) $(GATESYN) tools/synth.tcl $(DESIGN_NAME) $(@D) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep 'FLOW-040' $(@D)/synth.log

.PHONY: level-synth
level-synth: $(NETLIST)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The flow takes the netlist and the constraints as they are. Its make gets
# -o for both, or it would synthesize again with its own script.
#
# The flow's make also takes the dates of the macro views (LEF and Liberty)
# as inputs of synthesis, floorplan and placement. A view written again
# with the same contents would then take the level back to 1_synth.odb
# while its later stages stayed, so the project's own views get -o as well
# and their contents are held by the macros stamp below.
MACRO_VIEWS = $(filter-out $(FLOW_HOME)/%,$(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=flow/$(LEVEL)/config.mk WORK_HOME=$(OUT)/orfs \
       OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
       SYNTH_NETLIST_FILES=$(NETLIST) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
       -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc $(addprefix -o ,$(MACRO_VIEWS))

# Copies change only when their contents do. The flow's make then sees no
# change through -o, so every stage after them is removed here.
$(RESULTS)/1_2_yosys.v: $(NETLIST)
	@mkdir -p $(@D)
	@cmp -s $< $@ || { cp $< $@; rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*; }

$(RESULTS)/1_2_yosys.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	@cmp -s $< $@ || { cp $< $@; rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*; }

$(STAMPS)/floorplan: FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOW_DONT_USE),rm -f $(RESULTS)/[2-6]_*;)

$(STAMPS)/place: FORCE
	$(call stamp,$(PLACE_INPUTS),,rm -f $(RESULTS)/[3-6]_*;)

$(STAMPS)/route: FORCE
	$(call stamp,$(ROUTE_INPUTS),,rm -f $(RESULTS)/[4-6]_*;)

LAYOUT_INPUTS = $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(STAMPS)/floorplan

# Macro views by contents, every corner's Liberty included
MACRO_VIEW_FILES = $(filter-out $(FLOW_HOME)/%,$(MACRO_VIEWS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES))

# With -o the flow's make passes over a missing view, so it is caught here.
ifneq ($(MACRO_VIEW_FILES),)
$(STAMPS)/macros: FORCE
	@for view in $(sort $(MACRO_VIEW_FILES)); do \
	  test -s $$view || { echo "$(LEVEL): macro view $$view is missing"; exit 1; }; \
	done
	$(call stamp,$(sort $(MACRO_VIEW_FILES)),,rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*;)

LAYOUT_INPUTS += $(STAMPS)/macros
endif

.PHONY: level-floorplan level-place level-groute level-route level-early
level-floorplan: $(LAYOUT_INPUTS)
	$(ORFS) floorplan

# The level's POST_REPAIR_TIMING_POST_PLACE_TCL writes the repaired
# database as 3_place.odb, which the clock tree reads. A placement result
# that differs from it stops the build, so that what is reported placed is
# what goes on.
level-place: $(LAYOUT_INPUTS) $(STAMPS)/place
	$(ORFS) place_repair_timing
	@cmp -s $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb || \
	  { echo "$(LEVEL): 3_place.odb is not the repaired placement"; exit 1; }
	@if [ ! -f $(PLACED) ] || [ $(RESULTS)/3_place.odb -nt $(PLACED) ]; then \
	  PLACE_OUT=$(OUT)/place $(ORFS) run RUN_SCRIPT=flow/common/place_report.tcl \
	    RUN_LOG_NAME_STEM=3_7_place_report > /dev/null; \
	fi
	@cat $(OUT)/place/timing.rpt

# Clock tree and global routing alone, for a look at congestion.
level-groute: level-place $(STAMPS)/route
	$(ORFS) grt
	@grep -h -A12 'Final congestion report' $(OUT)/orfs/logs/$(PLATFORM)/$(DESIGN_NAME)/base/5_1_grt.log

# The flow's make merges the GDS again on every call, and each merge differs
# in its time stamps, which sign-off takes as a new layout. A stage whose
# inputs change is removed above, so an existing final GDS is current; it is
# merged again only when a macro GDS is newer.
level-route: level-place $(STAMPS)/route
	@if [ ! -f $(RESULTS)/6_final.gds ]$(foreach gds,$(ADDITIONAL_GDS), || [ $(gds) -nt $(RESULTS)/6_final.gds ]); then \
	  $(ORFS) finish; \
	fi
	@if [ ! -f $(OUT)/route/timing.rpt ] || [ $(RESULTS)/6_final.odb -nt $(OUT)/route/timing.rpt ]; then \
	  ROUTE_OUT=$(OUT)/route $(ORFS) run RUN_SCRIPT=flow/common/route_report.tcl \
	    RUN_LOG_NAME_STEM=6_9_route_report > /dev/null; \
	fi
	@cat $(OUT)/route/timing.rpt $(OUT)/route/cells.rpt

# Each corner's view is written in a session of its own. The typical
# view, which only sign-off reads, takes the threshold flavours of the level.
TYPICAL_LIB_FILES ?= $(foreach vt,$(ASAP7_USE_VT),$(foreach kind,AO INVBUF OA SEQ SIMPLE,$(wildcard \
                     $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_TT_nldm_*.lib*)))

VIEWS        := $(addprefix $(OUT)/views/$(DESIGN_NAME),.lef .gds _slow.lib _fast.lib _typical.lib)
VIEW_INPUTS   = $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(RESULTS)/6_final.gds \
                flow/common/views.tcl flow/$(LEVEL)/config.mk $(SDC_INPUTS)
VIEW_SETTINGS = $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(TYPICAL_LIB_FILES)

# Routed level and view settings by contents
$(STAMPS)/views: level-route FORCE
	$(call stamp,$(VIEW_INPUTS),$(VIEW_SETTINGS))

# The views are written into a folder of their own, and a view replaces
# the one in views/ only where its contents differ, so that their dates
# move only with their contents. A missing view, or a routed database
# newer than the last pass, writes them all, so that the written stamp is
# newer than the database, which the hand-off checks.
VIEWS_STALE = $(filter-out $(wildcard $(VIEWS)),$(VIEWS)) \
              $(shell test $(RESULTS)/6_final.odb -nt $(STAMPS)/views-written && echo database)

$(STAMPS)/views-written: $(STAMPS)/views $(if $(strip $(VIEWS_STALE)),FORCE)
	@rm -rf $(OUT)/views.new
	@for corner in slow fast typical; do \
	  VIEW_OUT=$(OUT)/views.new $(ORFS) run RUN_SCRIPT=flow/common/views.tcl CORNERS=$$corner \
	    TYPICAL_LIB_FILES='$(TYPICAL_LIB_FILES)' \
	    RUN_LOG_NAME_STEM=7_views_$$corner > /dev/null || exit 1; \
	done
	@mkdir -p $(OUT)/views
	@for view in $(notdir $(VIEWS)); do \
	  test -s $(OUT)/views.new/$$view || { echo "$(LEVEL): no $$view written"; exit 1; }; \
	  if cmp -s $(OUT)/views.new/$$view $(OUT)/views/$$view; then \
	    echo "$(LEVEL): $$view unchanged"; \
	  else \
	    mv -f $(OUT)/views.new/$$view $(OUT)/views/$$view; \
	    echo "$(LEVEL): $$view written"; \
	  fi; \
	done
	@rm -rf $(OUT)/views.new
	@touch $@

.PHONY: level-views
level-views: $(STAMPS)/views-written
	@ls -l --time-style=+'%Y-%m-%d %H:%M:%S' $(VIEWS)

# Sign-off reads the constraints as a whole run does, without the settings
# that the flow exports for its own repair.
level-early: level-place
	env -u SCAN_CONTROLS_FREE signoff run signoff/$(LEVEL).toml --early $(PLACED)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# A netlist against the RTL, guided by synthesis' stages. eqcheck refuses a
# path through a link and inputs in its working folder, so it runs in the
# real folder with its inputs one folder below. The routed netlist is held
# in functional mode, and its scan outputs are taken off both designs.
comma   := ,
EQ_LIBS  = $(subst $(eval) ,$(comma) ,$(foreach lib,$(abspath $(SYNTH_LIB_FILES)),'$(lib)'))

define eqcheck_job
	@rm -rf $(1) && mkdir -p $(1)/in
	@$(GATESYN) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SYNTH_LIB_FILES)) $(3) \
	  -o $(1)/in/ref.v --findings $(1)/in/ref.found $(VERILOG_FILES) > $(1)/ref.log 2>&1
	@cp $(2) $(1)/in/net.v
	@cp -r $(OUT)/synth/stages $(1)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	   echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	   echo "liberty_files: [$(EQ_LIBS)]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(EQ_CLOCKS)]"; \
	   $(foreach line,$(EQ_SETTINGS),echo "$(subst ~, ,$(line))";) \
	   echo "hints: ['in/stages']"; \
	   $(4) \
	   echo "threads: $(SYNTH_THREADS)"; \
	   echo "budget_wall_s: 900"; } > $(1)/job.yaml
	@cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -2 eqcheck.log; exit $$status
endef

.PHONY: level-equiv level-equiv-routed
# A level with several clocks or resets names them in its config.mk:
# EQ_CLOCKS as a list, EQ_SETTINGS as job lines with ~ for spaces.
EQ_CLOCKS   ?= 'clk'
EQ_SETTINGS ?=

level-equiv: $(NETLIST)
	$(call eqcheck_job,$(OUT)/eqcheck/synth,$(NETLIST),,)

level-equiv-routed: level-route
	@mkdir -p $(OUT)/eqcheck
	@sed -e '/^module/,/;/{/^ *scan_out,$$/d}' \
	     -e 's/^ *output \(\[[0-9:]*\] \)\{0,1\}scan_out;/ wire \1scan_out;/' \
	     $(RESULTS)/6_final.v > $(OUT)/eqcheck/routed.v
	$(call eqcheck_job,$(OUT)/eqcheck/routed,$(OUT)/eqcheck/routed.v,--remove-port scan_out,echo "constants: {scan_en: 0}";)

endif
