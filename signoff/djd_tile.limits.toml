# ============================================================================
# djd_tile.limits.toml        Tile sign-off limits
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

# ----------------------------------------------------------------------------
# Clocks by mode
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.022]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# 5,226 um2 of cells and taps at 68% need a core of 7,685 um2, which whole
# rows on the traceback-group width give as a 76.0 x 103.7 um die.
[[goal]]
figure = "die_area_um2"
max    = 7900
