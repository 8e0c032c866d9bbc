# ============================================================================
# handoff_views.tcl     Timing model and abstract of the routed top
# ============================================================================

# One session holds one corner, because with several loaded the fast model
# takes the slow corner's clock to output.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The constraints are the hand-off ones of the functional mode at this
# corner, without their driving cells, which the model would count into
# every arc through the clock port.
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

set out    $::env(VIEW_OUT)
set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
file mkdir $out

write_timing_model $out/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Supply pins at the feed points
# ----------------------------------------------------------------------------

# The chip's bumps feed the mesh only where they cover an M9 strap, so the
# supply pins are those strap parts and not the whole straps. Each must lie
# on a strap of its own net.
proc on_strap {net layer box} {
  lassign $box x1 y1 x2 y2
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $layer} {
        continue
      }
      if {[$wire xMin] <= $x1 && [$wire yMin] <= $y1 && [$wire xMax] >= $x2 && [$wire yMax] >= $y2} {
        return 1
      }
    }
  }
  return 0
}

if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]

  set shapes {}
  set source [open $::env(VIEW_SUPPLY_PINS)]
  foreach line [split [read $source] \n] {
    if {[llength $line] == 6} {
      dict lappend shapes [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $source

  foreach name {VDD VSS} {
    if {![dict exists $shapes $name]} {
      error "no supply pin shapes for $name"
    }
    set bterm [$block findBTerm $name]
    set net   [$block findNet $name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    foreach shape [dict get $shapes $name] {
      lassign $shape layer_name x1 y1 x2 y2
      set layer [$tech findLayer $layer_name]
      set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
      if {![on_strap $net $layer $box]} {
        error "$name pin $x1 $y1 $x2 $y2 lies on no $layer_name strap of $name"
      }
      odb::dbBox_create $bpin $layer {*}$box
    }
    puts "supply pins: $name [llength [dict get $shapes $name]] shapes"
  }

  # The abstract blocks every layer that the layout uses over the whole
  # die, the mesh layers M8 and M9 too, so the chip routes nothing across it.
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
