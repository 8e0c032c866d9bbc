# ============================================================================
# djd_decoder.limits.toml     Decoder top sign-off limits
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.0

# ----------------------------------------------------------------------------
# Clocks by mode
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.022]

# ----------------------------------------------------------------------------
# South edge streams
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "tpl_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.340]

[[timing.port]]
name      = "cpl_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.340]

[[timing.port]]
name      = "base_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.340]

# ----------------------------------------------------------------------------
# West edge register bus
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------------
# Macro power for IR drop
# ----------------------------------------------------------------------------

[power]
macro_mw.fakeram_256x64  = 3.0
macro_mw.fakeram_256x128 = 5.0

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_diagonal_cycles"
max    = 4.0

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# 118,253 um2 in use (tiles, SRAMs, own cells and taps) at 62% need a core
# of 190,730 um2, which a 2:1 outline in whole rows gives as a 621.8 x
# 313.2 um die. The bound leaves 1.7% for the growth of traceback.
[[goal]]
figure = "die_area_um2"
max    = 198000
