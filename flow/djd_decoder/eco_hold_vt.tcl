# ============================================================================
# eco_hold_vt.tcl       Faster hold buffers on setup-critical paths
# ============================================================================

# Hold repair works on the clock arrivals of the tree before routing. Some of
# its buffers stand on paths that end with less than the setup margin and
# more hold slack than they need, such as the band ends into steering. Each
# such buffer is swapped to the SLVT cell of the same size, which keeps its
# footprint and pins, so the routing stands. A swap is made only where the
# hold slack is 30 ps over the hold margin, far more than the swap takes off.

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# The flow's setup and hold margins of config.mk, which this stage no
# longer sees in its environment
set setup_limit 30.0
set hold_limit  10.0
set swapped     0
set block       [ord::get_db_block]

foreach cell [get_cells -quiet hold*] {
  set master [get_property $cell ref_name]
  if {![regexp {^(BUF\w+_ASAP7_75t)_(R|L)$} $master -> base flavor]} {
    continue
  }
  set out [get_pins -of_objects $cell -filter "direction == output"]
  set setup [get_property $out slack_max]
  set hold  [get_property $out slack_min]
  if {$setup >= $setup_limit} {
    continue
  }
  if {$hold < $hold_limit + 30.0} {
    continue
  }
  set inst [$block findInst [get_full_name $cell]]
  set new_master [[ord::get_db] findMaster ${base}_SL]
  if {$new_master eq "NULL"} {
    continue
  }
  $inst swapMaster $new_master
  incr swapped
}

puts "eco: $swapped hold buffers on paths under $setup_limit ps of setup swapped to SLVT"
