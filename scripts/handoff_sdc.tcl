# ============================================================================
# handoff_sdc.tcl       Self-contained constraints of one mode and corner
# ============================================================================
#
# Run as: HANDOFF_LIBS='slow.lib ...' HANDOFF_DESIGN=top HANDOFF_NETLIST=top.v
# HANDOFF_SPEF=top.spef HANDOFF_SDC=constraints/LEVEL/MODE.sdc
# HANDOFF_OUT=out.sdc HANDOFF_HEADER='line|line' [HANDOFF_DEFER=scan_en]
# sta -exit scripts/handoff_sdc.tcl
#
# The port budgets of the project's constraints count from the mean clock
# arrival, which sign-off's at_mean_arrival finds as a reference register
# after the clock tree. The written file gives each such delay as a number
# instead, the budget plus that register's clock arrival at this corner, so
# that it reads without that procedure and without any inner pin.

set root [file normalize [file join [file dirname [info script]] ..]]

proc give_up {message} {
  puts "handoff sdc: $message"
  puts "HANDOFF SDC FAIL"
  exit 1
}

proc env_value {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
  return $::env($name)
}

set libs    [lmap file [env_value HANDOFF_LIBS] { file normalize $file }]
set design  [env_value HANDOFF_DESIGN]
set netlist [file normalize [env_value HANDOFF_NETLIST]]
set spef    [file normalize [env_value HANDOFF_SPEF]]
set sdc     [file normalize [env_value HANDOFF_SDC]]
set out     [file normalize [env_value HANDOFF_OUT]]
set header  [split [env_value HANDOFF_HEADER] |]
set defer   {}
if {[info exists ::env(HANDOFF_DEFER)]} {
  set defer $::env(HANDOFF_DEFER)
}

# The mode files source their shared part by a path from the root.
cd $root

foreach file [concat $libs $netlist $spef $sdc] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}

# ----------------------------------------------------------------------------
# Routed design and constraints
# ----------------------------------------------------------------------------

foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
if {[catch {link_design $design} message] || [llength [get_cells -quiet *]] == 0} {
  give_up "cannot link $design: $message"
}

# Parasitics come first, as in sign-off, so that the reference register is
# chosen on the extracted clock tree.
read_spef $spef
set ::clock_tree_built 1

# The timer passes no rising clock edge through a clock gate whose test
# enable is held at 1. A case value of 1 on the ports in HANDOFF_DEFER is
# therefore held back while the file is read, so that at_mean_arrival
# chooses the reference among all registers, those behind the gates
# included, and it is applied once their arrivals are taken. Without this
# every tile register would be unclocked in shift mode, and the tile's port
# delays would lose their reference.
set deferred {}
rename set_case_analysis handoff_set_case_analysis
proc set_case_analysis {value objects} {
  set held [expr {$value in {1 one} && [llength $objects] > 0}]
  foreach object $objects {
    if {[catch {get_full_name $object} name] || $name ni $::defer} {
      set held 0
    }
  }
  if {$held} {
    lappend ::deferred [list $value $objects]
    return
  }
  handoff_set_case_analysis $value $objects
}
set status [catch {source $sdc} message]
rename set_case_analysis {}
rename handoff_set_case_analysis set_case_analysis
if {$status} {
  give_up "[file tail $sdc]: $message"
}

# ----------------------------------------------------------------------------
# Reference registers to numbers
# ----------------------------------------------------------------------------

# Each delay adds the reference's arrival on the side of its own check,
# late for -max and early for -min, outputs too, as the timer takes a
# reference pin. An output delay counts back from that arrival.
set pattern {^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}

set flat [file rootname $out].flat
write_sdc -digits 4 $flat
set source [open $flat]
set arrivals {}
foreach line [split [read $source] \n] {
  if {![regexp $pattern $line -> kind delay before pin_name after] || [dict exists $arrivals $pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    give_up "reference pin $pin_name is not found"
  }
  foreach side {max min} {
    set arrival [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $arrival]} {
      give_up "$pin_name has no clock arrival"
    }
    dict set arrivals $pin_name -$side $arrival
  }
}
close $source

foreach case $deferred {
  set_case_analysis {*}$case
}
write_sdc -digits 4 $flat

set lines {}
set converted 0
set source [open $flat]
foreach line [split [read $source] \n] {
  if {[string match #* $line] || $line eq ""} {
    continue
  }
  if {[string first -reference_pin $line] < 0} {
    lappend lines $line
    continue
  }
  if {![regexp $pattern $line -> kind delay before pin_name after]} {
    give_up "cannot read the line: $line"
  }
  set sides [regexp -all -inline -- {-max|-min} "$before $after"]
  if {[llength $sides] != 1 || [regexp -- {-clock_fall|-reference_pin} "$before $after"]} {
    give_up "the line has no single side or a falling edge: $line"
  }
  if {![dict exists $arrivals $pin_name]} {
    give_up "no arrival was taken at $pin_name"
  }
  set arrival [dict get $arrivals $pin_name [lindex $sides 0]]
  if {$kind eq "set_input_delay"} {
    set delay [expr {$delay + $arrival}]
  } else {
    set delay [expr {$delay - $arrival}]
  }
  lappend lines [format "%s %.4f %s %s" $kind $delay $before $after]
  incr converted
}
close $source
file delete $flat

# ----------------------------------------------------------------------------
# Written file
# ----------------------------------------------------------------------------

set rule [string repeat = 76]
set file [open $out w]
puts $file "# $rule"
puts $file [format "# %-21s %s" [file tail $out] [lindex $header 0]]
puts $file "# $rule"
puts $file ""
foreach line [lrange $header 1 end] {
  puts $file "# $line"
}
puts $file ""
puts $file [join $lines \n]
close $file

puts "handoff sdc: [file tail $out], [llength $lines] commands,\
  $converted port delays from [dict size $arrivals] reference registers,\
  [llength $deferred] case values held back"
