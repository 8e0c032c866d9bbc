# ============================================================================
# func.sdc              Decoder functional mode constraints
# ============================================================================

# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period  740.7
set hclk_period 2000.0

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan is off in functional operation, so both controls are held low.
# The layout flow sets SCAN_CONTROLS_FREE to leave scan_en open, so that
# the shift paths get their hold repair too. test_mode stays low in the
# flow as well, because its reset bypass is timed in shift mode alone.
if {![info exists ::env(SCAN_CONTROLS_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports test_mode]

source constraints/djd_decoder/interfaces.sdc

# In the flow, scan_en switches only at the 10 ns shift period. It gets 13
# clk cycles for setup and keeps the normal hold check, and its paths into
# the hclk domain get the same bound in place of the crossing bound, which
# its buffer tree to some 5,800 flops would exceed.
if {[info exists ::env(SCAN_CONTROLS_FREE)]} {
  set_multicycle_path -setup 13 -from [get_ports scan_en]
  set_multicycle_path -hold  12 -from [get_ports scan_en]
  set_max_delay [expr {13 * $clk_period}] -ignore_clock_latency \
    -from [get_ports scan_en] -to [get_clocks hclk]
}

# ----------------------------------------------------------------------------
# Scan data ports
# ----------------------------------------------------------------------------

# The clk chains carry data only in shift, at the 10 ns shift period, so
# their ports get 13 clk cycles for setup in this mode and keep the normal
# hold check. Without this the tile chain ends on the east tiles, about
# 0.5 mm from their ports on the west edge, would be held to one cycle.
# In this mode scan_en is low, so a scan input reaches no flop's data: the
# bench run random seed 2 with scan_in=toggle changes every clk scan input
# at random in every cycle and every result still equals the model, on the
# RTL and in gate simulation of the netlists. The scan outputs are sampled
# only in shift, as the integration notes (Scan) require.
set_multicycle_path -setup 13 -from $clk_scan_in
set_multicycle_path -hold  12 -from $clk_scan_in
set_multicycle_path -setup 13 -to   $clk_scan_out
set_multicycle_path -hold  12 -to   $clk_scan_out
