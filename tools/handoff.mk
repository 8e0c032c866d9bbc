# ============================================================================
# handoff.mk            Hand-off views of both levels
# ============================================================================
#
#   make handoff [HANDOFF_RUN=NAME]   every view into build/handoff, checked
#   make handoff-selftest             the views check and the readback on bad inputs

HANDOFF      = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/checks/handoff
HANDOFF_TOP  = $(HANDOFF)/djd_decoder
HANDOFF_TILE = $(HANDOFF)/djd_tile
HANDOFF_RUN ?=

ifeq ($(LEVEL),)

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

HANDOFF_LEVELS  = djd_decoder djd_tile
HANDOFF_MODES   = func shift
HANDOFF_CORNERS = slow fast

HANDOFF_SDCS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
               $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc)))

HANDOFF_FILES = $(HANDOFF_TOP)/djd_decoder.gds $(HANDOFF_TOP)/djd_decoder.lef \
                $(HANDOFF_TOP)/djd_decoder_slow.lib $(HANDOFF_TOP)/djd_decoder_fast.lib \
                $(HANDOFF_TOP)/djd_decoder.v $(HANDOFF_TOP)/djd_decoder.spef \
                $(HANDOFF_TILE)/djd_tile.lef \
                $(HANDOFF_TILE)/djd_tile_slow.lib $(HANDOFF_TILE)/djd_tile_fast.lib \
                $(HANDOFF_TILE)/djd_tile.v $(HANDOFF_TILE)/djd_tile.spef \
                $(HANDOFF_SDCS)

HANDOFF_READBACKS = $(patsubst $(HANDOFF)/%.sdc,$(HANDOFF_WORK)/%.readback,$(HANDOFF_SDCS))

# Cell libraries of a corner, and the driving cell's own for the views check
handoff_libs   = $(if $(filter slow,$(1)),$(SS_LIBS),$(FF_LIBS)) $(RAM_LIBS)
handoff_driver = $(strip $(foreach lib,$(call handoff_libs,$(1)),$(if $(findstring _INVBUF_LVT_$(if $(filter slow,$(1)),SS,FF)_,$(lib)),$(lib))))

handoff_commit = $$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain -- rtl constraints \
                 flow designs scripts tools signoff)" || echo ' with local changes')

# ----------------------------------------------------------------------------
# Entry point
# ----------------------------------------------------------------------------

# Both layouts are brought up to date first. The tile's views are the ones
# that the top was built with, so they are taken as they are, and must have
# been written after the tile's routed database. A view keeps its date when
# a new run gives the same file, so the time of that run is read from the
# tile's views-written stamp.
.PHONY: handoff handoff-views
handoff: route-djd_tile route-djd_decoder
	@if [ ! -f $(BUILD)/djd_tile/stamps/views-written ] || \
	    [ $(TILE_FINAL)/6_final.odb -nt $(BUILD)/djd_tile/stamps/views-written ]; then \
	  echo "handoff: the tile's views are older than its layout, so run make views-djd_tile"; \
	  exit 1; \
	fi
	@$(MAKE) --no-print-directory handoff-views

handoff-views: $(HANDOFF_FILES) $(HANDOFF_READBACKS) $(HANDOFF_WORK)/views.check
	@{ echo "Horologium-DJD hand-off views, written by make handoff"; \
	   echo "commit  $(handoff_commit)"; \
	   echo "run     $(if $(HANDOFF_RUN),$(HANDOFF_RUN),not named (HANDOFF_RUN))"; \
	   echo; \
	   printf '%-40s %-32s  %s\n' file md5 "from"; \
	   for file in $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)); do \
	     printf '%-40s %-32s  %s\n' $$file "$$(md5sum < $(HANDOFF)/$$file | cut -c1-32)" \
	       "$$(cat $(HANDOFF_WORK)/$$(basename $$file).from)"; \
	   done; } > $(HANDOFF)/MANIFEST
	@cat $(HANDOFF)/MANIFEST
	@cat $(HANDOFF_READBACKS) | grep '^readback:'
	@cat $(HANDOFF_WORK)/views.check

# Records where a view comes from: the file, or the script and source, and
# the date of the database behind it.
define handoff_from
	@mkdir -p $(HANDOFF_WORK)
	@echo "$(1) ($$(date -r $(2) '+%Y-%m-%d %H:%M'))" > $(HANDOFF_WORK)/$(notdir $@).from
endef

# ----------------------------------------------------------------------------
# Layout, netlist and parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so one SPEF serves both corners.
$(HANDOFF_TOP)/djd_decoder.gds $(HANDOFF_TOP)/djd_decoder.v $(HANDOFF_TOP)/djd_decoder.spef: \
$(HANDOFF_TOP)/djd_decoder.%: $(TOP_FINAL)/6_final.%
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_from,$<,$<)

$(HANDOFF_TILE)/djd_tile.v $(HANDOFF_TILE)/djd_tile.spef: $(HANDOFF_TILE)/djd_tile.%: $(TILE_FINAL)/6_final.%
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_from,$<,$<)

$(HANDOFF_TILE)/djd_tile.lef $(HANDOFF_TILE)/djd_tile_slow.lib $(HANDOFF_TILE)/djd_tile_fast.lib: \
$(HANDOFF_TILE)/%: $(TILE_VIEW)/%
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_from,$<,$<)

# ----------------------------------------------------------------------------
# Constraints by mode and corner
# ----------------------------------------------------------------------------

# The sign-off form of each mode, with scan_en held by case analysis as
# sign-off reads it.
define handoff_sdc
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "handoff: $(notdir $@)"
	@env -u SCAN_CONTROLS_FREE \
	  HANDOFF_LIBS='$(call handoff_libs,$(3)) $(4)' HANDOFF_DESIGN=$(1) \
	  HANDOFF_NETLIST=$(5) HANDOFF_SPEF=$(6) HANDOFF_SDC=constraints/$(1)/$(2).sdc HANDOFF_OUT=$@ \
	  HANDOFF_DEFER=scan_en \
	  HANDOFF_HEADER="$(7) constraints, $(2) mode, $(3) corner|Written by scripts/handoff_sdc.tcl (make handoff) from constraints/$(1)/$(2).sdc|on the routed layout of commit $(handoff_commit).|Times are in ps and loads in fF. Port delays count from the clock edge at the|port, and each holds the clock arrival at this corner's reference register,|the one nearest the mean arrival." \
	  sta -exit scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/$(notdir $@).log 2>&1 \
	  || { grep -v '^Warning' $(HANDOFF_WORK)/$(notdir $@).log | tail -5; exit 1; }
	$(call handoff_from,constraints/$(1)/$(2).sdc on $(6),$(6))
endef

handoff_mode   = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

$(HANDOFF_TOP)/djd_decoder_%.sdc: $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.spef \
  $(wildcard constraints/djd_decoder/*.sdc) scripts/handoff_sdc.tcl \
  $(HANDOFF_TILE)/djd_tile_slow.lib $(HANDOFF_TILE)/djd_tile_fast.lib
	$(call handoff_sdc,djd_decoder,$(call handoff_mode,$*),$(call handoff_corner,$*),$(HANDOFF_TILE)/djd_tile_$(call handoff_corner,$*).lib,$(TOP_FINAL)/6_final.v,$(TOP_FINAL)/6_final.spef,Decoder)

$(HANDOFF_TILE)/djd_tile_%.sdc: $(TILE_FINAL)/6_final.v $(TILE_FINAL)/6_final.spef \
  $(wildcard constraints/djd_tile/*.sdc) scripts/handoff_sdc.tcl
	$(call handoff_sdc,djd_tile,$(call handoff_mode,$*),$(call handoff_corner,$*),,$(TILE_FINAL)/6_final.v,$(TILE_FINAL)/6_final.spef,Tile)

# ----------------------------------------------------------------------------
# Top timing models and abstract
# ----------------------------------------------------------------------------

# Each corner's model is written in a session of its own, from the
# functional constraints of that corner without their driving cells. The
# slow session also writes the abstract, with the supply pins where the
# bumps cover the M9 straps.
define handoff_views
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: djd_decoder views, $(1) corner"
	@grep -v '^set_driving_cell' $< > $(HANDOFF_WORK)/model_$(1).sdc
	@python3 scripts/bump_sources.py --pins > $(HANDOFF_WORK)/supply_pins.txt
	@$(MAKE) --no-print-directory LEVEL=djd_decoder level-handoff-views HANDOFF_CORNER=$(1) \
	  > $(HANDOFF_WORK)/views_$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/views_$(1).log; exit 1; }
	@for file in $(2); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	  echo "flow/common/handoff_views.tcl on $(TOP_FINAL)/6_final.odb" \
	    "($$(date -r $(TOP_FINAL)/6_final.odb '+%Y-%m-%d %H:%M'))" > $(HANDOFF_WORK)/$$(basename $$file).from; \
	done
endef

HANDOFF_VIEW_INPUTS = $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.spef flow/common/handoff_views.tcl \
                      scripts/bump_sources.py

$(HANDOFF_TOP)/djd_decoder_slow.lib $(HANDOFF_TOP)/djd_decoder.lef &: \
  $(HANDOFF_TOP)/djd_decoder_func_slow.sdc $(HANDOFF_VIEW_INPUTS)
	$(call handoff_views,slow,$(HANDOFF_TOP)/djd_decoder_slow.lib $(HANDOFF_TOP)/djd_decoder.lef)

$(HANDOFF_TOP)/djd_decoder_fast.lib: $(HANDOFF_TOP)/djd_decoder_func_fast.sdc $(HANDOFF_VIEW_INPUTS)
	$(call handoff_views,fast,$(HANDOFF_TOP)/djd_decoder_fast.lib)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Each SDC is read once into a fresh timer with its level's views alone.
handoff_readback_libs = $(call handoff_libs,$(1)) $(if $(filter djd_decoder,$(2)),$(HANDOFF_TILE)/djd_tile_$(1).lib)

define handoff_readback
	@mkdir -p $(@D)
	@READBACK_LIBS='$(call handoff_readback_libs,$(call handoff_corner,$(subst $(1)_,,$*)),$(1))' \
	  READBACK_DESIGN=$(1) READBACK_NETLIST=$(HANDOFF)/$(1)/$(1).v \
	  READBACK_SPEF=$(HANDOFF)/$(1)/$(1).spef READBACK_SDC=$< \
	  READBACK_LIFT='$(if $(filter shift,$(call handoff_mode,$(subst $(1)_,,$*))),scan_en)' \
	  sta -exit scripts/handoff_readback.tcl > $@.log 2>&1 \
	  || { grep -v '^Warning' $@.log | tail -20; exit 1; }
	@grep -v '^Warning' $@.log | grep -A1000 '^readback:' > $@
endef

$(HANDOFF_WORK)/djd_decoder/%.readback: $(HANDOFF_TOP)/%.sdc $(HANDOFF_TOP)/djd_decoder.v \
  $(HANDOFF_TOP)/djd_decoder.spef $(HANDOFF_TILE)/djd_tile_slow.lib $(HANDOFF_TILE)/djd_tile_fast.lib \
  scripts/handoff_readback.tcl
	$(call handoff_readback,djd_decoder)

$(HANDOFF_WORK)/djd_tile/%.readback: $(HANDOFF_TILE)/%.sdc $(HANDOFF_TILE)/djd_tile.v \
  $(HANDOFF_TILE)/djd_tile.spef scripts/handoff_readback.tcl
	$(call handoff_readback,djd_tile)

# The views against each other, the pin order and the port budgets.
HANDOFF_CHECK_ARGS = --views $(HANDOFF) --power signoff/djd_decoder.toml \
                     --driver slow=$(call handoff_driver,slow) --driver fast=$(call handoff_driver,fast)

$(HANDOFF_WORK)/views.check: $(HANDOFF_FILES) scripts/check_views.py signoff/djd_decoder.toml
	@mkdir -p $(@D)
	python3 scripts/check_views.py $(HANDOFF_CHECK_ARGS) > $@.log 2>&1 || { cat $@.log; exit 1; }
	@mv $@.log $@

# The views check fails on the top's abstract with two south pins swapped,
# and the readback on constraints that lose an output's delays and name a
# port that does not exist.
HANDOFF_CHECKED = $(filter-out %.gds %.spef %_shift_slow.sdc %_shift_fast.sdc $(HANDOFF_TILE)/%.sdc,$(HANDOFF_FILES))

.PHONY: handoff-selftest
handoff-selftest: $(HANDOFF_CHECKED)
	@mkdir -p $(HANDOFF_WORK)
	sed -e 's/tpl_axis_tdata\[5\]$$/@swap@/' -e 's/tpl_axis_tdata\[6\]$$/tpl_axis_tdata[5]/' \
	    -e 's/@swap@$$/tpl_axis_tdata[6]/' $(HANDOFF_TOP)/djd_decoder.lef > $(HANDOFF_WORK)/swapped.lef
	! cmp -s $(HANDOFF_TOP)/djd_decoder.lef $(HANDOFF_WORK)/swapped.lef
	! python3 scripts/check_views.py $(HANDOFF_CHECK_ARGS) --top-lef $(HANDOFF_WORK)/swapped.lef \
	  > $(HANDOFF_WORK)/selftest.log 2>&1
	grep -q 'south edge order' $(HANDOFF_WORK)/selftest.log
	grep -q 'VIEWS CHECK FAIL' $(HANDOFF_WORK)/selftest.log
	{ sed '/^set_output_delay .*\[get_ports {base_axis_tvalid}\]$$/d' $(HANDOFF_TOP)/djd_decoder_func_slow.sdc; \
	  echo 'set_load -pin_load 1.0 [get_ports {no_such_port}]'; } > $(HANDOFF_WORK)/broken.sdc
	! READBACK_LIBS='$(call handoff_readback_libs,slow,djd_decoder)' READBACK_DESIGN=djd_decoder \
	  READBACK_NETLIST=$(HANDOFF_TOP)/djd_decoder.v READBACK_SDC=$(HANDOFF_WORK)/broken.sdc \
	  sta -exit scripts/handoff_readback.tcl > $(HANDOFF_WORK)/readback_selftest.log 2>&1
	grep -q "port 'no_such_port' not found" $(HANDOFF_WORK)/readback_selftest.log
	grep -q 'unconstrained endpoint' $(HANDOFF_WORK)/readback_selftest.log
	grep -q 'READBACK FAIL' $(HANDOFF_WORK)/readback_selftest.log

else

# ----------------------------------------------------------------------------
# One corner's views of the top, in the layout tool
# ----------------------------------------------------------------------------

.PHONY: level-handoff-views
level-handoff-views:
	VIEW_OUT=$(HANDOFF_TOP) VIEW_SDC=$(HANDOFF_WORK)/model_$(HANDOFF_CORNER).sdc \
	VIEW_SUPPLY_PINS=$(HANDOFF_WORK)/supply_pins.txt \
	  $(ORFS) run RUN_SCRIPT=flow/common/handoff_views.tcl CORNERS=$(HANDOFF_CORNER) \
	  RUN_LOG_NAME_STEM=7_handoff_$(HANDOFF_CORNER)

endif
