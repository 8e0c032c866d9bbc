# ============================================================================
# config.mk             Decoder top settings for the layout flow
# ============================================================================

export DESIGN_NAME = djd_decoder
export PLATFORM    = asap7

TOP_FLOW = flow/djd_decoder

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# The RTL list is the one that the testbench and sign-off read. The tile
# stays a black box, timed by the Liberty of its placed abstract.
export VERILOG_FILES   := $(shell python3 -c "import json; \
                          print(' '.join(json.load(open('designs/djd_decoder.json'))['files']))")
export SYNTH_BLACKBOXES = djd_tile
export SDC_FILE         = constraints/djd_decoder/func.sdc

# Read again after the clock tree, when the flow no longer sets SDC_FILE.
export DECODER_SDC      = $(SDC_FILE)

# The flow leaves scan_en and test_mode free, so that the scan paths get
# their hold repair too. Sign-off holds them by case analysis in each mode.
export SCAN_CONTROLS_FREE = 1

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

export TILE_VIEWS    ?= build/djd_tile/views
export TILE_LEF       = $(TILE_VIEWS)/djd_tile.lef
export TILE_LIB_SLOW  = $(TILE_VIEWS)/djd_tile_slow.lib
export TILE_LIB_FAST  = $(TILE_VIEWS)/djd_tile_fast.lib
export TILE_GDS      ?= build/djd_tile/orfs/results/asap7/djd_tile/base/6_final.gds

ASAP7_VIEWS     = $(FLOW_HOME)/platforms/asap7
SRAM_LEFS       = $(ASAP7_VIEWS)/lef/fakeram_256x64.lef $(ASAP7_VIEWS)/lef/fakeram_256x128.lef
SRAM_LIBS       = $(ASAP7_VIEWS)/lib/NLDM/fakeram_256x64.lib $(ASAP7_VIEWS)/lib/NLDM/fakeram_256x128.lib

# The SRAMs have no layout of their own, which the GDS merge allows.
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_LIB_SLOW)
export ADDITIONAL_GDS  = $(TILE_GDS)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT is named first, so flops, tie cells, taps and clock buffers are LVT.
# The SRAM models are typical only and serve both corners.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_LIB_FAST)

# Macro views come last, since the first Liberty file sets the units.
SYNTH_LIB_FILES = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard \
                  $(ASAP7_VIEWS)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))) \
                  $(SRAM_LIBS) $(TILE_LIB_SLOW)

# Synthesis maps every register to DFFHQN, whose scan twin is SDFH. The two
# flops of the core reset synchronizer need an asynchronous clear, so
# DFFASRHQN stays free in synthesis. The floorplan's scan swap stops the
# flow if any other instance maps to it, and the layout steps never use it.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* \
                 DHL* DLL* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
FLOW_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DFFASR* \
                 DHL* DLL* SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL \
                 DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The core follows from the used area at 62% utilization, counted with the
# tile and SRAM footprints. Twelve tiles of 76.032 x 102.6 um take
# 93,611 um2, the SRAMs 18,258 um2, and the top's own cells and taps
# 6,441 um2 after routing with the segment traceback (the outline
# figures), which is 118,310 um2 and needs 190,823 um2 of core. The core's
# width is the west column (98.9 um, two frame buffer pairs of 43.7 um and
# a 10.26 um channel), a tile channel, six tiles with five channels and the
# east channel, 615.6 um or 11,400 sites. Its height is 1,148 rows
# (309.96 um), 190,811 um2, which leaves 62.8 um beside the two tile rows
# and the 42 um traceback macros. The central channel keeps 28.62 um and
# the strip above the macros, where the trace units stand, takes the rest.
# The die adds 2.16 um on each side, whole sites and rows, and is 1.97
# times as wide as it is high. The floorplan, macro, pin and grid scripts
# place everything from the core box and the placed tiles, and the feed
# point generator reads the die from here.
export DIE_AREA  = 0 0 619.92 314.28
export CORE_AREA = 2.16 2.16 617.76 312.12

# Tiles stand 8.64 um apart (160 sites), under the 10 um limit. The logic
# channel that a facing SRAM pair's pins share is 10.26 um wide, for the
# write registers and about five hold buffers on every SRAM input.
export TILE_CHANNEL      = 8.64
export MACRO_CHANNEL     = 10.26
export CENTRAL_CHANNEL   = 28.62

export PRE_FLOORPLAN_TCL   = $(TOP_FLOW)/dont_use.tcl
export FOOTPRINT_TCL       = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54
export TAPCELL_TCL         = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_GLOBAL_PLACE_TCL   = $(TOP_FLOW)/scan_stitch.tcl

# The repaired placement is the one that the clock tree starts from.
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(TOP_FLOW)/place_repair.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = flow/common/place_result.tcl

# Density counts only the free rows, since the tiles and SRAMs are blocked.
export PLACE_DENSITY          = 0.55
export TNS_END_PERCENT        = 100
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Clock buffers are LVT, like the flops.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(TOP_FLOW)/cts_settings.tcl

# Port budgets count from the mean clock arrival, so the constraints are
# read again once the tree exists, ahead of the timing repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# The steering path keeps the specification's 25 ps of setup margin, and
# repair aims 5 ps above it: without a margin the band ends reached the
# steering registers with 23.5 ps in flat timing.
export SETUP_SLACK_MARGIN     = 30

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Top signals use M2 to M7. The tiles block M1 to M5, so top signals cross
# them on M6 and M7 alone.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# A stage is run again when the contents of its inputs change.
FLOORPLAN_INPUTS = $(TOP_FLOW)/config.mk $(SDC_FILE) constraints/djd_decoder/interfaces.sdc \
                   $(TOP_FLOW)/dont_use.tcl \
                   $(TOP_FLOW)/geometry.tcl $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/floorplan.tcl \
                   $(TOP_FLOW)/macro_place.tcl $(TOP_FLOW)/scan_swap.tcl $(TOP_FLOW)/tapcell.tcl \
                   $(TOP_FLOW)/pdn.tcl $(TILE_LEF)
PLACE_INPUTS     = $(TOP_FLOW)/config.mk $(TOP_FLOW)/scan_stitch.tcl $(TOP_FLOW)/dont_use.tcl \
                   $(TOP_FLOW)/place_repair.tcl $(TOP_FLOW)/port_buffers.tcl \
                   flow/common/place_result.tcl
ROUTE_INPUTS     = $(TOP_FLOW)/cts_settings.tcl $(TOP_FLOW)/post_cts.tcl $(TOP_FLOW)/port_buffers.tcl \
                   $(TOP_FLOW)/final_report.tcl $(TOP_FLOW)/eco_hold_vt.tcl \
                   $(TOP_FLOW)/eco_setup_vt.tcl

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Two asynchronous clocks and two resets; the reset is held longer than the
# core reset's minimum width. Crossings are left to sign-off's own check.
EQ_CLOCKS   = 'clk', 'hclk'
EQ_SETTINGS = reset:~{rst_n:~0,~hresetn:~0} reset_cycles:~20 control_rule:~off \
              unset_registers:~chosen_after_reset
