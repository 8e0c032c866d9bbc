# ============================================================================
# interfaces.sdc        Decoder uncertainty, crossings and port budgets
# ============================================================================

# Sourced by each mode's file once clk_period and the clocks are set.
# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM models are typical only, so their own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_*]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Every input, the clocks included, is taken as driven by a mid-size buffer
# in the neighbouring block. South outputs see the abutting basecaller's
# input and a few microns of wire, and the register bus and scan outputs
# some tens of microns of wire to the fabric and the test controller.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 2.0 [get_ports -filter "direction == output" {tpl_axis_* cpl_axis_* base_axis_*}]
set_load 6.0 [get_ports -filter "direction == output" {ahb_* scan_out*}]

# ----------------------------------------------------------------------------
# clk and hclk crossings
# ----------------------------------------------------------------------------

# Commit request, acknowledge and the core reset status cross through
# two-stage synchronizers. The table words are held still by the register
# bus lock, but an AHB reset clears them and drops the request at one hclk
# edge. The copy ends only if the request is still seen three clk edges
# after its last word was staged, which is sound only while both paths keep
# the bound of one clk period set here. No crossing has a hold check.
set crossing_bound 740.7
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------

# rst_n asserts asynchronously into the reset synchronizer and, in test
# mode, past it. It keeps the same bound as the crossings and no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# South edge streams (clk)
# ----------------------------------------------------------------------------

set stream_inputs  [get_ports -filter "direction == input"  {tpl_axis_* cpl_axis_* base_axis_*}]
set stream_outputs [get_ports -filter "direction == output" {tpl_axis_* cpl_axis_* base_axis_*}]

set clk_budget [at_mean_arrival clk]
set_input_delay  {*}$clk_budget -max 300 $stream_inputs
set_input_delay  {*}$clk_budget -min 0   $stream_inputs
set_output_delay {*}$clk_budget -max 340 $stream_outputs
set_output_delay {*}$clk_budget -min 0   $stream_outputs

# ----------------------------------------------------------------------------
# West edge register bus (hclk)
# ----------------------------------------------------------------------------

# hresetn is released synchronously to hclk by the fabric, like the bus.
set ahb_inputs  [get_ports -filter "direction == input"  {ahb_* hresetn}]
set ahb_outputs [get_ports -filter "direction == output" {ahb_*}]

set hclk_budget [at_mean_arrival hclk]
set_input_delay  {*}$hclk_budget -max 1000 $ahb_inputs
set_input_delay  {*}$hclk_budget -min 0    $ahb_inputs
set_output_delay {*}$hclk_budget -max 1000 $ahb_outputs
set_output_delay {*}$hclk_budget -min 0    $ahb_outputs

# ----------------------------------------------------------------------------
# Scan and test controls
# ----------------------------------------------------------------------------

# Chains 0 to 50 shift on clk and chain 51 on hclk. The test controller
# drives and samples them with 30% of the period on each side. scan_en and
# test_mode count from clk alone, so that their paths into the hclk domain
# keep the crossing bound.
set scan_delay [expr {0.3 * $clk_period}]
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 51} {incr chain} {
  lappend clk_scan_in  "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_in   [get_ports $clk_scan_in]
set clk_scan_out  [get_ports $clk_scan_out]
set hclk_scan_in  [get_ports {scan_in[51]}]
set hclk_scan_out [get_ports {scan_out[51]}]
set test_controls [get_ports {scan_en test_mode}]

set_input_delay  {*}$clk_budget -max $scan_delay $clk_scan_in
set_input_delay  {*}$clk_budget -min 0           $clk_scan_in
set_output_delay {*}$clk_budget -max $scan_delay $clk_scan_out
set_output_delay {*}$clk_budget -min 0           $clk_scan_out
set_input_delay  {*}$hclk_budget -max $scan_delay $hclk_scan_in
set_input_delay  {*}$hclk_budget -min 0           $hclk_scan_in
set_output_delay {*}$hclk_budget -max $scan_delay $hclk_scan_out
set_output_delay {*}$hclk_budget -min 0           $hclk_scan_out

set_input_delay  {*}$clk_budget -max $scan_delay $test_controls
set_input_delay  {*}$clk_budget -min 0           $test_controls
