# ============================================================================
# eco_setup_vt.tcl      SLVT swaps on the last setup misses
# ============================================================================

# A path that still misses setup after routing has its LVT and RVT cells
# swapped to the SLVT cells of the same size, which keep their footprints
# and pins, so the routing stands. Paths are taken worst first, a few
# rounds, until none is under the limit.
set setup_floor 2.0
set rounds      4
set block       [ord::get_db_block]
set total       0

for {set round 0} {$round < $rounds} {incr round} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
                  -slack_max $setup_floor] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![regexp {^(\w+_ASAP7_75t)_(R|L)$} $master -> base flavor]} {
        continue
      }
      set new_master [[ord::get_db] findMaster ${base}_SL]
      if {$new_master eq "NULL"} {
        continue
      }
      [$block findInst [get_full_name $cell]] swapMaster $new_master
      incr swapped
    }
  }
  incr total $swapped
  if {$swapped == 0} {
    break
  }
}

puts "eco: $total cells on paths under $setup_floor ps of setup swapped to SLVT"
