# ============================================================================
# config.mk             Tile settings for the layout flow
# ============================================================================

export DESIGN_NAME = djd_tile
export PLATFORM    = asap7

TILE_FLOW = flow/djd_tile

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# The RTL list is the one that the testbench and sign-off read.
export VERILOG_FILES = $(shell python3 -c "import json; \
                       print(' '.join(json.load(open('designs/djd_tile.json'))['files']))")
export SDC_FILE      = constraints/djd_tile/djd_tile.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT is named first, so flops, tie cells, taps and clock buffers are LVT.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

SYNTH_LIB_FILES = $(foreach vt,LVT RVT SLVT,$(foreach kind,AO INVBUF OA SEQ SIMPLE,$(wildcard \
                  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib*)))

# Synthesis maps every register to DFFHQN, whose scan twin is SDFH, and
# keeps scan flops, clock gates and flops of other thresholds out.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* \
                 DHL* DLL* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# The flow may resize the swapped scan flops, but never maps new registers.
FLOW_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DFFASR* \
                 DHL* DLL* SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL \
                 DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline follows from synthesis, which gives 4,023 um2 of cells, 7,693
# of them flops. The scan swap adds 0.073 um2 a flop (4,585 um2), placement
# repair and taps about 6% and the clock tree and hold buffers 6% more
# (5,150 um2). Utilization is standard cells and taps over the core area, as
# the routed design reports it, and at 68% the core needs 7,580 um2. The
# tile is 1,408 sites wide, so that a column pair spans the traceback group
# below it and the die keeps its 2:1 aspect, and 380 rows tall. The core
# lies 0.54 um inside the die edge.
export DIE_AREA  = 0 0 76.032 102.6
export CORE_AREA = 0.54 0.54 75.492 102.06

export PRE_FLOORPLAN_TCL    = $(TILE_FLOW)/dont_use.tcl
export POST_FLOORPLAN_TCL   = $(TILE_FLOW)/scan_swap.tcl
export TAPCELL_TCL          = $(TILE_FLOW)/taps.tcl
export PDN_TCL              = $(TILE_FLOW)/pdn.tcl

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL = $(TILE_FLOW)/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL     = $(TILE_FLOW)/scan_stitch.tcl
export PLACE_DENSITY_LB_ADDON            = 0.10
export TNS_END_PERCENT                   = 100
export SKIP_REPORT_METRICS               = 1

# The repaired placement is the one that the clock tree starts from.
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(TILE_FLOW)/dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = flow/common/place_result.tcl

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

export TILE_SDC               = $(SDC_FILE)
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(TILE_FLOW)/cts_settings.tcl
export POST_CTS_TCL           = $(TILE_FLOW)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Flat timing across the tiles loses 4 to 6 ps of hold against the tile
# alone, so the tile keeps that much.
export HOLD_SLACK_MARGIN      = 6

# Every recurrence stage keeps the specification's 25 ps of setup margin.
# Repair aims 5 ps above it, for the setup that flat timing loses against
# the tile alone: without a margin the routed tiles read S1 at 20.9 ps and
# S4 at 15.1 ps flat, with it 37.4 and 37.1.
export SETUP_SLACK_MARGIN     = 30

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# A stage is run again when the contents of its inputs change.
FLOORPLAN_INPUTS = $(TILE_FLOW)/config.mk $(SDC_FILE) $(TILE_FLOW)/dont_use.tcl \
                   $(TILE_FLOW)/scan_swap.tcl $(TILE_FLOW)/taps.tcl $(TILE_FLOW)/pdn.tcl
PLACE_INPUTS     = $(TILE_FLOW)/pins.tcl $(TILE_FLOW)/scan_stitch.tcl flow/common/place_result.tcl
ROUTE_INPUTS     = $(TILE_FLOW)/cts_settings.tcl $(TILE_FLOW)/cts_repair.tcl
