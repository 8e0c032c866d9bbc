# ============================================================================
# route_report.tcl      Routed timing, unrouted nets, area and cell mix
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set out $::env(ROUTE_OUT)
file mkdir $out

# The kit has one set of extraction rules, so both corners read one SPEF.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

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
report_clock_skew > $out/clock_skew.rpt

# ----------------------------------------------------------------------------
# Area and threshold mix
# ----------------------------------------------------------------------------

report_design_area > $out/area.rpt

set cells 0
array set flavor {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    incr flavor($vt)
  }
}
set mix [open $out/cells.rpt w]
puts $mix [format "cells %d  LVT %d  RVT %d  SLVT %d (%.1f%%)" $cells $flavor(L) $flavor(R) $flavor(SL) \
  [expr {100.0 * $flavor(SL) / $cells}]]
close $mix

# ----------------------------------------------------------------------------
# Unrouted nets
# ----------------------------------------------------------------------------

# A signal net with two or more pins and no wire is unrouted.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set report [open $out/unrouted.rpt w]
puts $report "unrouted nets [llength $unrouted]"
foreach name [lrange $unrouted 0 19] {
  puts $report "  $name"
}
close $report
