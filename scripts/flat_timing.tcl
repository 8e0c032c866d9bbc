# ============================================================================
# flat_timing.tcl       Flat timing of the tile chain, steering and scan
# ============================================================================
#
# Run as: FLAT_LIBS='slow.lib ...' FLAT_TOP_NETLIST=top.v
# FLAT_TILE_NETLIST=tile.v [FLAT_TOP_SPEF=top.spef] [FLAT_TILE_SPEF=tile.spef]
# [FLAT_MODE=func|shift] [FLAT_CORNER=SS|FF] [FLAT_PATHS=paths.rpt]
# sta -threads 4 -exit scripts/flat_timing.tcl. Without a level's SPEF its
# wires are ideal. The mode picks the top's constraints of that name.
#
# Each group reports its worst setup and hold slack. In the functional mode
# at SS, setup must keep the specification's 25 ps margin on every
# recurrence and steering stage; elsewhere setup and hold must not be
# negative.

set root [file normalize [file join [file dirname [info script]] ..]]

proc give_up {message} {
  puts "flat timing: $message"
  puts "FLAT TIMING FAIL"
  exit 1
}

proc optional_env {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

# ----------------------------------------------------------------------------
# Netlists and views
# ----------------------------------------------------------------------------

foreach name {FLAT_LIBS FLAT_TOP_NETLIST FLAT_TILE_NETLIST} {
  if {[optional_env $name] eq ""} {
    give_up "$name is not set"
  }
}

# Inputs are named from the caller's folder. The constraints source their
# own parts from the root of the repository, so the run moves there.
proc input_files {name} {
  return [lmap file [optional_env $name] { file normalize $file }]
}
set libs         [input_files FLAT_LIBS]
set top_netlist  [input_files FLAT_TOP_NETLIST]
set tile_netlist [input_files FLAT_TILE_NETLIST]
set top_spef     [input_files FLAT_TOP_SPEF]
set tile_spef    [input_files FLAT_TILE_SPEF]
set paths_file   [input_files FLAT_PATHS]
set mode         [optional_env FLAT_MODE]
set corner       [optional_env FLAT_CORNER]
if {$mode eq ""} {
  set mode func
}
if {$corner eq ""} {
  set corner SS
}
if {$mode ni {func shift} || $corner ni {SS FF}} {
  give_up "mode $mode or corner $corner is not one of func, shift and SS, FF"
}
set sdc [file join $root constraints djd_decoder $mode.sdc]
cd $root

# The specification's setup margin for every recurrence and steering stage
# holds in the functional mode at SS.
if {$mode eq "func" && $corner eq "SS"} {
  set required_setup 25.0
} else {
  set required_setup 0.0
}
set required_hold 0.0

foreach file [concat $libs $top_netlist $tile_netlist $sdc $top_spef $tile_spef] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
if {$paths_file ne ""} {
  close [open $paths_file w]
}

# sta takes its thread count on the command line (-threads 4).
if {[info commands set_thread_count] ne ""} {
  set_thread_count 4
}

foreach lib $libs {
  read_liberty $lib
}
read_verilog $tile_netlist
read_verilog $top_netlist
if {[catch {link_design djd_decoder} message] || [llength [get_cells -quiet *]] == 0} {
  give_up "cannot link djd_decoder from [file tail $top_netlist]: $message"
}

set tiles {}
for {set index 0} {$index < 12} {incr index} {
  set tile [get_cells -quiet u_tile_$index]
  if {[llength $tile] == 0 || [get_property $tile ref_name] ne "djd_tile"} {
    give_up "u_tile_$index is missing or is not a djd_tile"
  }
  if {[llength [get_cells -quiet u_tile_$index/*]] == 0} {
    give_up "u_tile_$index is not linked to the tile netlist"
  }
  lappend tiles u_tile_$index
}

# Each tile instance takes the tile's own parasitics.
set parasitics {}
if {$top_spef ne ""} {
  read_spef $top_spef
  lappend parasitics "top from [file tail $top_spef]"
} else {
  lappend parasitics "top wires ideal"
}
if {$tile_spef ne ""} {
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
  lappend parasitics "tiles from [file tail $tile_spef]"
} else {
  lappend parasitics "tile wires ideal"
}

# Port budgets count from the mean clock arrival at the registers once the
# top has its tree, as in the flow after the tree and in sign-off.
if {$top_spef ne ""} {
  set ::clock_tree_built 1
}
read_sdc $sdc

# The timer passes no clock edge through a clock gate whose test enable is
# held at 1, which would leave the tiles' gated flops untimed in shift mode.
# Shift mode is therefore timed with the scan enable free: scan and
# functional paths are timed together at the shift clock.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# The clocks are propagated only once the top has its own tree. Before
# that one top buffer would drive every register and all twelve tile trees,
# and its delay, derated apart for launch and capture, would swamp every
# path.
if {$top_spef ne ""} {
  set_propagated_clock [all_clocks]
  set clocking "propagated clocks"
} else {
  set clocking "ideal clocks"
}

puts "flat timing: [file tail $top_netlist] with twelve [file tail $tile_netlist],\
  [join $parasitics {, }], $clocking, [file tail $sdc]"

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

set failed 0
set groups 0
set figures {}

# Worst path of one kind (max for setup, min for hold) for the given
# find_timing_paths arguments, as a list of slack, start and end, or empty.
proc worst_path {delay arguments} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 \
      -endpoint_path_count 1 {*}$arguments] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

# One group: its worst setup and hold paths, each judged against its
# requirement; setup_floor replaces the setup requirement where the margin
# rule does not apply. A group with no constrained path fails.
proc stage {name arguments {setup_floor ""}} {
  global failed groups required_setup required_hold figures paths_file
  incr groups
  set setup_required [expr {$setup_floor eq "" ? $required_setup : $setup_floor}]
  set line [format "%-28s" $name]
  set group_ok 1
  foreach delay {max min} required [list $setup_required $required_hold] kind {setup hold} {
    set worst [worst_path $delay $arguments]
    if {$worst eq ""} {
      append line "  $kind: no constrained path"
      set group_ok 0
      continue
    }
    lassign $worst slack from to
    if {$paths_file ne ""} {
      set channel [open $paths_file a]
      puts $channel "\n$name ($kind)"
      close $channel
      report_checks -path_delay $delay -group_path_count 1 {*}$arguments \
        -format full_clock_expanded -fields {slew cap fanout} >> $paths_file
    }
    if {$slack < $required} {
      set group_ok 0
    }
    lappend figures [list "$name ($kind)" $slack $required]
    append line [format "  %s %8.1f ps" $kind $slack]
    if {$kind eq "setup"} {
      set setup_ends "$from -> $to"
    }
  }
  if {!$group_ok} {
    incr failed
  }
  append line [expr {$group_ok ? "  PASS" : "  FAIL"}]
  if {[info exists setup_ends]} {
    append line "  $setup_ends"
  }
  puts $line
}

proc tile_pins {tile patterns} {
  set pins {}
  foreach pattern $patterns {
    set found [get_pins -quiet $tile/$pattern]
    if {[llength $found] == 0} {
      give_up "no pin matches $tile/$pattern"
    }
    set pins [concat $pins $found]
  }
  return $pins
}

# Register inputs by name pattern, across all tiles
proc register_inputs {patterns} {
  global tiles
  set pins {}
  foreach tile $tiles {
    foreach pattern $patterns {
      set pins [concat $pins [get_pins -quiet $tile/$pattern/D]]
    }
  }
  if {[llength $pins] == 0} {
    give_up "no register matches $patterns"
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

# Every path between registers only needs to meet its clock. Port paths
# are left to sign-off, which times them against their budgets from the
# mean clock arrival.
puts "\nall register paths ($mode, $corner)"
stage "register to register" [list -from [all_registers] -to [all_registers]] 0.0

if {$mode eq "shift"} {
  # Shift mode: the scan links into and out of each tile.
  puts "\nscan links"
  foreach tile $tiles {
    stage "scan into $tile" [list -through [tile_pins $tile {scan_in*}]]
    stage "scan out of $tile" [list -through [tile_pins $tile {scan_out*}]]
  }
} else {

  # --------------------------------------------------------------------------
  # Chain links between tiles
  # --------------------------------------------------------------------------

  # Metrics of cell 3 of tile t reach the S1 selects and history of tile t+1,
  # and those of its cell 0 come back. The turn from tile 5 to tile 6 is the
  # longest link.
  puts "\nchain links"
  for {set index 0} {$index < 11} {incr index} {
    set lower u_tile_$index
    set upper u_tile_[expr {$index + 1}]
    stage "metric $index -> [expr {$index + 1}]" [list \
      -through [tile_pins $lower {hi_metric_out* hi_metric_valid_out}] \
      -to [get_pins -quiet $upper/*/D]]
    stage "metric [expr {$index + 1}] -> $index" [list \
      -through [tile_pins $upper {lo_metric_out* lo_metric_valid_out}] \
      -to [get_pins -quiet $lower/*/D]]
  }

  # Frames move one cell a slot, so their links are reported as one group.
  set frame_out {}
  foreach tile $tiles {
    set frame_out [concat $frame_out [tile_pins $tile {hi_cpl_out* lo_tpl_out*}]]
  }
  stage "frame links" [list -through $frame_out]

  # --------------------------------------------------------------------------
  # Steering path
  # --------------------------------------------------------------------------

  # Band-end S4 registers through the end bests and the shift decision to the
  # copies beside each tile, and from there to the leaf copies and frame clock
  # gates in the tile.
  puts "\nsteering path"
  stage "band ends -> steering" [list \
    -through [concat [tile_pins u_tile_0 {lo_metric_out* lo_metric_valid_out}] \
                     [tile_pins u_tile_11 {hi_metric_out* hi_metric_valid_out}]] \
    -to [get_pins -quiet u_steering*/D]]
  stage "end bests" [list \
    -to [get_pins -quiet {u_steering*best*/D u_steering*at_*/D u_steering*below_centre*/D}]]
  stage "shift decision" [list -to [get_pins -quiet {u_steering*shift_copy*/D u_steering*shift_local*/D}]]
  stage "tile copies" [list -to [get_pins -quiet u_steering*tile_shift*/D]]
  foreach tile $tiles {
    stage "leaf copies $tile" [list -through [tile_pins $tile {ctl_shift*}]]
  }

  # --------------------------------------------------------------------------
  # Recurrence stages
  # --------------------------------------------------------------------------

  puts "\nrecurrence stages, all tiles"
  stage "S1" [list -to [register_inputs {*u_lane.s1_* *u_cell.s1_*}]]
  stage "S2" [list -to [register_inputs {*u_lane.s2_* *u_cell.s2_*}]]
  stage "S3" [list -to [register_inputs {*u_lane.s3_* *u_cell.s3_*}]]
  stage "S4" [list -to [register_inputs {*u_lane.metric* *u_lane.code* *u_cell.valid$*}]]
  stage "metric history" [list -to [register_inputs {*_history.*}]]
  stage "steering leaves" [list -to [register_inputs {*u_control.shift_* *u_control.previous_shift* \
    *u_control.stay_source* *u_control.joint_source*}]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $figures] > 0} {
  set margins [lmap figure $figures {
    lassign $figure name slack required
    list $name $slack $required [expr {$slack - $required}]
  }]
  lassign [lindex [lsort -real -index 3 $margins] 0] worst_name worst_slack worst_required
  puts [format "\nworst %s at %.1f ps against %.1f ps required" \
    $worst_name $worst_slack $worst_required]
}
if {$failed > 0} {
  puts "FLAT TIMING FAIL ($mode $corner, $failed of $groups groups)"
  exit 1
}
puts "FLAT TIMING PASS ($mode $corner, $groups groups)"
