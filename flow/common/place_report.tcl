# ============================================================================
# place_report.tcl      Placed timing at both corners, and the DEF
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set out $::env(PLACE_OUT)
file mkdir $out

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 1 > $out/timing.rpt
report_tns -max -digits 1 >> $out/timing.rpt
report_worst_slack -min -digits 1 >> $out/timing.rpt
report_tns -min -digits 1 >> $out/timing.rpt

foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 200 -format end > $out/setup_ends_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 200 -format end > $out/hold_ends_$corner.rpt
}
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $out/setup_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 5 > $out/hold_paths.rpt
report_design_area > $out/area.rpt

# ----------------------------------------------------------------------------
# Placed database for sign-off
# ----------------------------------------------------------------------------

write_def $out/$::env(DESIGN_NAME).def
write_verilog $out/$::env(DESIGN_NAME).v
