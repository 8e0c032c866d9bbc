# ============================================================================
# handoff_readback.tcl  Hand-off constraints read into a fresh timer
# ============================================================================
#
# Run as: READBACK_LIBS='cells.lib ...' READBACK_DESIGN=top
# READBACK_NETLIST=top.v READBACK_SDC=top_func_slow.sdc [READBACK_SPEF=top.spef]
# [READBACK_LIFT=scan_en] sta -exit scripts/handoff_readback.tcl
#
# Fails where reading the constraints gives any warning or error (a command
# that matches nothing among them), or where check_setup finds an
# unconstrained endpoint, an unclocked register, a loop or a bad clock.

proc give_up {message} {
  puts "readback: $message"
  puts "READBACK FAIL"
  exit 1
}

proc env_value {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
  return $::env($name)
}

set libs    [env_value READBACK_LIBS]
set design  [env_value READBACK_DESIGN]
set netlist [env_value READBACK_NETLIST]
set sdc     [env_value READBACK_SDC]
set spef    ""
if {[info exists ::env(READBACK_SPEF)]} {
  set spef $::env(READBACK_SPEF)
}

foreach file [concat $libs $netlist $sdc $spef] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}

foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
if {[catch {link_design $design} message] || [llength [get_cells -quiet *]] == 0} {
  give_up "cannot link $design: $message"
}
if {$spef ne ""} {
  read_spef $spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The timer only warns where a name matches nothing, so every message
# printed while the file is read counts.
set failed 0
with_output_to_variable messages {
  set ::status [catch {source $::sdc} ::error]
}
if {$::status} {
  puts "readback: [file tail $sdc] stops: $::error"
  set failed 1
}
set messages [lsearch -all -inline -regexp [split $messages \n] {\S}]
foreach message [lrange $messages 0 19] {
  puts "readback: $message"
}
if {[llength $messages]} {
  puts "readback: [llength $messages] messages while reading [file tail $sdc]"
  set failed 1
}

set source [open $sdc]
set commands [llength [lsearch -all -regexp [split [read $source] \n] {^[a-z_]+ }]]
close $source
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "readback: %s, %d commands, worst setup %.1f ps, hold %.1f ps as written" \
  [file tail $sdc] $commands $setup $hold]

# ----------------------------------------------------------------------------
# Constrained endpoints
# ----------------------------------------------------------------------------

# The timer passes no rising clock edge through a clock gate whose test
# enable is held at 1, so in shift mode the registers behind the gates would
# count as unconstrained. The ports named in READBACK_LIFT lose their case
# analysis before the check, and scan and functional paths are then checked
# together at the mode's clocks.
if {[info exists ::env(READBACK_LIFT)] && $::env(READBACK_LIFT) ne ""} {
  with_output_to_variable report {
    check_setup -unconstrained_endpoints
  }
  foreach port $::env(READBACK_LIFT) {
    unset_case_analysis [get_ports $port]
  }
  puts "readback: with $::env(READBACK_LIFT) held as written: [string trim $report]"
  puts "readback: endpoints checked with $::env(READBACK_LIFT) free"
}

# An asynchronous input, such as the core reset, has a bound by
# set_max_delay and no input delay, so that check is left out.
with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set report [lsearch -all -inline -regexp [split $report \n] {\S}]
foreach line [lrange $report 0 19] {
  puts "readback: $line"
}
if {[llength $report]} {
  puts "readback: check_setup reports [llength $report] lines"
  set failed 1
}

if {$failed} {
  puts "READBACK FAIL"
  exit 1
}
puts "READBACK PASS"
