# ============================================================================
# mutant_equiv.mk       Equivalence of recorded mutants in their context
# ============================================================================

# The golden is the design's RTL and the candidate the same RTL with one
# mutant from scripts/mutant_copy.py, each inside a context module of
# tests/mutants. eqcheck reads no word-level candidate, so the mutant's
# reference is mapped to Yosys gate cells, where an x of a case default that
# no select reaches becomes 0.

MUTANT_OUT  = $(BUILD)/mutants
MUTANT_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib)
MUTANT_RAMS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
              $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

mutant_comma := ,
MUTANT_LIB_LIST = $(subst $(eval) ,$(mutant_comma) ,$(foreach lib,$(abspath $(MUTANT_LIBS)),'$(lib)'))

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# $(1) run name, whose first word names the mutant, $(2) context module,
# $(3) RTL files, $(4) context file, $(5) job lines with ~ for spaces,
# $(6) expected exit status, $(7) the candidate's context module where it
# is not the golden's
define mutant_equiv
	@rm -rf $(MUTANT_OUT)/$(1) && mkdir -p $(MUTANT_OUT)/$(1)/in
	@python3 scripts/mutant_copy.py $(firstword $(subst -, ,$(1))) --out $(MUTANT_OUT)/$(1)/rtl
	@$(GATESYN) ref --top $(2) $(addprefix --lib ,$(MUTANT_LIBS)) -o $(MUTANT_OUT)/$(1)/in/ref.v \
	  --findings $(MUTANT_OUT)/$(1)/ref.found $(addprefix rtl/,$(3)) $(4) \
	  > $(MUTANT_OUT)/$(1)/ref.log 2>&1 || { tail -5 $(MUTANT_OUT)/$(1)/ref.log; exit 1; }
	@$(GATESYN) ref --top $(or $(7),$(2)) $(addprefix --lib ,$(MUTANT_LIBS)) \
	  -o $(MUTANT_OUT)/$(1)/mutant_words.v --findings $(MUTANT_OUT)/$(1)/mutant.found \
	  $(addprefix $(MUTANT_OUT)/$(1)/rtl/,$(3)) $(4) \
	  > $(MUTANT_OUT)/$(1)/mutant.log 2>&1 || { tail -5 $(MUTANT_OUT)/$(1)/mutant.log; exit 1; }
	@yosys -q -l $(MUTANT_OUT)/$(1)/gates.log -p "read_liberty -lib $(MUTANT_LIBS); \
	  read_verilog -icells $(MUTANT_OUT)/$(1)/mutant_words.v; hierarchy -top $(or $(7),$(2)); \
	  opt_expr -mux_undef; techmap; opt_expr -mux_undef; setundef -zero; opt_clean; \
	  write_verilog -noattr -noexpr $(MUTANT_OUT)/$(1)/in/mutant.v" > /dev/null
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/mutant.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(2)'"; \
	   echo "verilog_design2_top: '$(or $(7),$(2))'"; \
	   echo "liberty_files: [$(MUTANT_LIB_LIST)]"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "fine_cells: both"; \
	   $(foreach line,$(5),echo "$(subst ~, ,$(line))";) \
	   echo "report_json: 'report.json'"; \
	   echo "threads: 4"; \
	   echo "budget_wall_s: 900"; } > $(MUTANT_OUT)/$(1)/job.yaml
	@cd $$(realpath $(MUTANT_OUT)/$(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep 'Verdict' eqcheck.log | tail -1; \
	  if [ $$status -ne $(6) ]; then echo "$(1): eqcheck exit $$status, $(6) expected"; exit 1; fi
endef

HISTORY_RTL = djd_pkg.sv djd_clock_gate.sv djd_metric_history.sv
TRACE_RTL   = djd_pkg.sv djd_clock_gate.sv djd_sequencer.sv djd_traceback.sv
STEER_RTL   = djd_pkg.sv djd_clock_gate.sv djd_steering.sv
ORDER_RTL   = djd_pkg.sv djd_clock_gate.sv djd_sequencer.sv
FEEDER_RTL  = djd_pkg.sv djd_sram_256x128.sv djd_feeder.sv
COMMIT_RTL  = djd_pkg.sv djd_clock_gate.sv djd_sync.sv djd_table_commit.sv djd_sequencer.sv
TILE_RTL    = djd_pkg.sv djd_clock_gate.sv djd_lane.sv djd_metric_history.sv djd_band_cell.sv \
              djd_tile_control.sv djd_tile.sv

TILE_JOB    = mode:~reset reset:~{rst_n:~0} reset_cycles:~16 clock:~[clk] \
              constants:~{scan_en:~0}
TOP_JOB     = mode:~reset reset:~{rst_n:~0} reset_cycles:~4 unset_registers:~coupled \
              clock:~[clk] constants:~{scan_en:~0}
FEEDER_JOB  = mode:~reset reset:~{rst_n:~0} reset_cycles:~4 unset_registers:~coupled clock:~[clk]
DECODER_JOB = mode:~reset reset:~{rst_n:~0,~hresetn:~0} reset_cycles:~20 clock:~[clk,~hclk] \
              control_rule:~off unset_registers:~coupled constants:~{scan_en:~0,~test_mode:~0}
DECODER_RTL = $(notdir $(shell python3 -c "import json; \
              print(' '.join(json.load(open('designs/djd_decoder.json'))['files']))"))

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

.PHONY: mutant-equiv mutant-equiv-tile96 mutant-equiv-top111
mutant-equiv: mutant-equiv-tile96 mutant-equiv-top111

# Tile 96, the high neighbour's valid history without its reset
mutant-equiv-tile96:
	$(call mutant_equiv,tile96,djd_history_context,$(HISTORY_RTL),tests/mutants/djd_history_context.sv,$(TILE_JOB),0)

# Top 111, the traceback's unit tag without its reset
mutant-equiv-top111:
	$(call mutant_equiv,top111,djd_trace_context,$(TRACE_RTL),tests/mutants/djd_trace_context.sv,$(TOP_JOB),0)

# ----------------------------------------------------------------------------
# Steering's diagonal count
# ----------------------------------------------------------------------------

# Top 101 in two parts: the sequencer's slot outputs to the steering, which
# the run-order proof shows, and the steering behind them, which ends with
# no answer (runs/mutants.rst, section 3.3).
.PHONY: mutant-equiv-run-order mutant-equiv-top101
mutant-equiv-run-order:
	$(call mutant_equiv,design-order,djd_run_order,$(ORDER_RTL),tests/mutants/djd_steer_context.sv,$(TOP_JOB),0,djd_run_order_held)

mutant-equiv-top101:
	$(call mutant_equiv,top101,djd_steer_context,$(STEER_RTL),tests/mutants/djd_steer_context.sv,$(TOP_JOB),0)

# Top 94, the feeder alone with every input free
.PHONY: mutant-top94-alone
mutant-top94-alone: MUTANT_LIBS += $(MUTANT_RAMS)
mutant-top94-alone:
	$(call mutant_equiv,top94-feeder,djd_feeder,$(FEEDER_RTL),,$(FEEDER_JOB),0)

# Top 94, the feeder with a read ending only once its length is known
.PHONY: mutant-equiv-top94
mutant-equiv-top94: MUTANT_LIBS += $(MUTANT_RAMS)
mutant-equiv-top94:
	$(call mutant_equiv,top94,djd_feeder_context,$(FEEDER_RTL),tests/mutants/djd_feeder_context.sv,$(FEEDER_JOB),0)

# ----------------------------------------------------------------------------
# Differences
# ----------------------------------------------------------------------------

.PHONY: mutant-equiv-top100 mutant-tile-ports mutant-decoder-tile19 mutant-equiv-selftest

# Top 100, the claim wait counted out, moves the table copy
mutant-equiv-top100:
	$(call mutant_equiv,top100,djd_commit_context,$(COMMIT_RTL),tests/mutants/djd_commit_context.sv,$(TOP_JOB),1)

# The tile alone, every input free
mutant-tile-ports:
	$(call mutant_equiv,tile19-tile,djd_tile,$(TILE_RTL),,$(TILE_JOB),1)
	$(call mutant_equiv,tile96-tile,djd_tile,$(TILE_RTL),,$(TILE_JOB),1)
	$(call mutant_equiv,tile102-tile,djd_tile,$(TILE_RTL),,$(TILE_JOB),1)
	$(call mutant_equiv,tile108-tile,djd_tile,$(TILE_RTL),,$(TILE_JOB),1)

# Tile 19 in the whole decoder, its macros as boxes
mutant-decoder-tile19: MUTANT_LIBS += $(MUTANT_RAMS)
mutant-decoder-tile19:
	$(call mutant_equiv,tile19-decoder,djd_decoder,$(DECODER_RTL),,$(DECODER_JOB),1)

# The proofs' contexts on a mutant that they show (top 28, tile 9's first
# leaf) and under a reset that the decoder never gives
mutant-equiv-selftest:
	$(call mutant_equiv,top28,djd_trace_context,$(TRACE_RTL),tests/mutants/djd_trace_context.sv,$(TOP_JOB),1)
	$(call mutant_equiv,tile96-short,djd_history_short_reset,$(HISTORY_RTL),tests/mutants/djd_history_context.sv,$(TILE_JOB),1)

# ----------------------------------------------------------------------------
# Result lines
# ----------------------------------------------------------------------------

MUTANT_RUNS = tile96 top111 design-order top101 top94-feeder top94 top100 tile19-tile tile96-tile tile102-tile \
              tile108-tile tile19-decoder top28 tile96-short

# The verdict and first difference of each run in build/mutants
.PHONY: mutant-equiv-excerpt
mutant-equiv-excerpt:
	@{ echo "Written by make mutant-equiv-excerpt from the runs in $(MUTANT_OUT), on the RTL of" \
	    "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl || echo ' with local changes')."; \
	  for run in $(MUTANT_RUNS); do \
	    grep -q 'Verdict' $(MUTANT_OUT)/$$run/eqcheck.log || { echo "no result for $$run" >&2; exit 1; }; \
	    echo; echo "$$run"; \
	    grep -h 'Found difference for\|Verdict' $(MUTANT_OUT)/$$run/eqcheck.log \
	      | sed 's/^\[[^]]*\] \[info\] \[eqcheck\] /  /' | fold -s -w 78 \
	      | sed -e 's/^\([^ ]\)/    \1/' -e 's/ *$$//'; \
	  done; } > tools/mutant_equiv.txt
	@cat tools/mutant_equiv.txt
