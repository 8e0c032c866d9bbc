# ============================================================================
# clock_report.tcl      Clock insertion delay and skew across the levels
# ============================================================================
#
# Run as: CLOCK_LIBS='slow.lib ...' CLOCK_TOP_NETLIST=top.v
# CLOCK_TILE_NETLIST=tile.v CLOCK_TOP_SPEF=top.spef CLOCK_TILE_SPEF=tile.spef
# CLOCK_CORNER=SS|FF CLOCK_SDC=func.sdc sta -threads 4 -exit
# scripts/clock_report.tcl
#
# Reads both routed levels flat, each tile with the tile's own parasitics,
# and gives the propagated clock arrival (late, rising edge) at the tile
# clock pins, at the flops inside each tile, at the SRAM clock pins and at
# the registers that the ports reach or are reached from. The arrival at a
# tile pin is the one at the first cell input inside the tile. The report
# fails where a group is empty or a sink has no clock arrival.

set root [file normalize [file join [file dirname [info script]] ..]]

proc give_up {message} {
  puts "clock report: $message"
  puts "CLOCK REPORT FAIL"
  exit 1
}

proc env_value {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
  return $::env($name)
}

set libs         [lmap file [env_value CLOCK_LIBS] { file normalize $file }]
set top_netlist  [file normalize [env_value CLOCK_TOP_NETLIST]]
set tile_netlist [file normalize [env_value CLOCK_TILE_NETLIST]]
set top_spef     [file normalize [env_value CLOCK_TOP_SPEF]]
set tile_spef    [file normalize [env_value CLOCK_TILE_SPEF]]
set sdc          [file normalize [env_value CLOCK_SDC]]
set corner       [env_value CLOCK_CORNER]
cd $root

foreach file [concat $libs $top_netlist $tile_netlist $top_spef $tile_spef $sdc] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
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
  if {[llength $tile] == 0 || [llength [get_cells -quiet u_tile_$index/*]] == 0} {
    give_up "u_tile_$index is missing or not linked to the tile netlist"
  }
  lappend tiles u_tile_$index
}

read_spef $top_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}
# Port budgets count from the mean clock arrival at the registers, as in
# the flow after the tree and in sign-off.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Late rising arrival of a clock pin in ps; a pin without one fails.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    give_up "[get_full_name $pin] has no clock arrival"
  }
  return $value
}

# Minimum, maximum and spread of the arrivals at a list of pins, and the
# latest pin
proc spread {pins} {
  set values {}
  set latest ""
  foreach pin $pins {
    set value [arrival $pin]
    if {$latest eq "" || $value > $latest_value} {
      set latest [get_full_name $pin]
      set latest_value $value
    }
    lappend values $value
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $low $high [expr {$high - $low}] $latest]
}

set lines {}
proc group_line {name pins} {
  global lines
  if {[llength $pins] == 0} {
    give_up "no clock pins for $name"
  }
  lassign [spread $pins] count low high skew latest
  set line [format "%-34s %6d %9.1f %9.1f %8.1f  %s" $name $count $low $high $skew $latest]
  lappend lines $line
  return [list $low $high]
}

# Pins are kept as objects: their names hold brackets, which a second
# lookup by name would take as patterns.
set register_clocks {}
foreach pin [all_registers -clock_pins] {
  lappend register_clocks [list [get_full_name $pin] $pin]
}

proc clock_pin_of {cell} {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[string match */CLK [get_full_name $pin]]} {
      return $pin
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

set pin_arrivals {}
set flop_low  {}
set flop_high {}
set tile_rows {}
foreach tile $tiles {
  set root_pins {}
  foreach pin [get_pins -quiet -of_objects [get_nets $tile/clk] -filter "direction == input"] {
    if {[get_full_name $pin] ne "$tile/clk"} {
      lappend root_pins $pin
    }
  }
  if {[llength $root_pins] == 0} {
    give_up "no cell input on the clock net of $tile"
  }
  set pin_arrival [tcl::mathfunc::min {*}[lmap pin $root_pins { arrival $pin }]]
  lappend pin_arrivals $pin_arrival
  set flops {}
  foreach entry $register_clocks {
    if {[string match $tile/* [lindex $entry 0]]} {
      lappend flops [lindex $entry 1]
    }
  }
  if {[llength $flops] == 0} {
    give_up "no flops in $tile"
  }
  lassign [spread $flops] count low high skew
  lappend flop_low $low
  lappend flop_high $high
  lappend tile_rows [format "%-10s %9.1f %9.1f %9.1f %8.1f %9.1f" $tile $pin_arrival \
    $low $high $skew [expr {$low - $pin_arrival}]]
}

# ----------------------------------------------------------------------------
# SRAMs and port registers
# ----------------------------------------------------------------------------

set sram_pins {}
foreach cell [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
  set pin ""
  foreach candidate [get_pins -quiet -of_objects $cell] {
    if {[string match */clk [get_full_name $candidate]]} {
      set pin $candidate
    }
  }
  if {$pin eq ""} {
    give_up "[get_full_name $cell] has no clk pin"
  }
  lappend sram_pins $pin
}
if {[llength $sram_pins] != 22} {
  give_up "[llength $sram_pins] SRAM clock pins, the top has 22 SRAMs"
}

# Ports whose fanout is the whole design, clocks, resets and test controls,
# are left out of the port registers.
set control_ports {clk hclk rst_n hresetn scan_en test_mode}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $control_ports} {
    lappend data_inputs $port
  }
}

# The registers that the data inputs reach, and those that reach the
# outputs, as the ends of their worst paths, by clock
set input_regs {}
foreach path_end [find_timing_paths -from $data_inputs -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
  set end_pin [get_property $path_end endpoint]
  if {[get_property $end_pin is_port]} {
    continue
  }
  set clock_pin [clock_pin_of [get_cells -of_objects $end_pin]]
  if {$clock_pin ne ""} {
    dict set input_regs [get_name [get_property $path_end endpoint_clock]] \
      [get_full_name $clock_pin] $clock_pin
  }
}
set output_regs {}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
  set start_pin [get_property $path_end startpoint]
  if {[get_property $start_pin is_port]} {
    continue
  }
  set clock_pin [clock_pin_of [get_cells -of_objects $start_pin]]
  if {$clock_pin ne ""} {
    dict set output_regs [get_name [get_property $path_end startpoint_clock]] \
      [get_full_name $clock_pin] $clock_pin
  }
}
set top_regs {}
foreach entry $register_clocks {
  if {![regexp {^u_tile_\d+/} [lindex $entry 0]]} {
    set pin [lindex $entry 1]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    dict set top_regs [join [lsort $clocks] ,] [lindex $entry 0] $pin
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "clock report: [file tail $top_netlist] with twelve [file tail $tile_netlist],\
  [file tail $sdc], $corner, propagated clocks, late rising arrival in ps"
puts ""
puts [format "%-10s %9s %9s %9s %8s %9s" tile "pin" "flop min" "flop max" "skew" "insertion"]
foreach row $tile_rows {
  puts $row
}
puts ""
puts [format "%-34s %6s %9s %9s %8s" group sinks min max skew]
set pin_low  [tcl::mathfunc::min {*}$pin_arrivals]
set pin_high [tcl::mathfunc::max {*}$pin_arrivals]
lappend lines [format "%-34s %6d %9.1f %9.1f %8.1f" "tile clock pins" 12 $pin_low $pin_high \
  [expr {$pin_high - $pin_low}]]
set all_low  [tcl::mathfunc::min {*}$flop_low]
set all_high [tcl::mathfunc::max {*}$flop_high]
lappend lines [format "%-34s %6s %9.1f %9.1f %8.1f" "flops in all tiles" "" $all_low $all_high \
  [expr {$all_high - $all_low}]]
group_line "SRAM clock pins" $sram_pins

foreach {label groups} [list "registers from input ports" $input_regs \
                             "registers to output ports" $output_regs \
                             "top registers and SRAMs" $top_regs] {
  foreach clock [lsort [dict keys $groups]] {
    set range [group_line "$label, $clock" [dict values [dict get $groups $clock]]]
    if {$label eq "top registers and SRAMs" && $clock eq "clk"} {
      lassign $range top_low top_high
    }
  }
}
if {![info exists top_high]} {
  give_up "no top register on clk"
}
foreach line $lines {
  puts $line
}
puts ""
puts [format "tile flops against top registers and SRAMs on clk: %.1f ps (latest tile flop less latest top sink)" \
  [expr {$all_high - $top_high}]]
puts "CLOCK REPORT DONE"
