# ============================================================================
# geometry.tcl          Decoder floorplan positions from the outline
# ============================================================================

# Positions follow from the core box, the tile and SRAM outlines and the
# channel widths of config.mk. The tile rows, the SRAM placement and the
# pin placement all read them from here.

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set site   [[lindex [$block getRows] 0] getSite]
set site_w [expr {[$site getWidth] / double($dbu)}]
set row_h  [expr {[$site getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Instances by name and master
# ----------------------------------------------------------------------------

set tile_insts {}
set fb_insts   {}
set tb_insts   {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^u_tile_(\d+)$} $name -> index]} {
    dict set tile_insts $index $inst
  } elseif {$master eq "fakeram_256x128"} {
    lappend fb_insts $inst
  } elseif {$master eq "fakeram_256x64"} {
    lappend tb_insts $inst
  }
}
if {[dict size $tile_insts] != 12 || [llength $fb_insts] != 4 || [llength $tb_insts] != 18} {
  error "floorplan expects 12 tiles, 4 frame buffers and 18 traceback macros,\
    found [dict size $tile_insts], [llength $fb_insts] and [llength $tb_insts]"
}

set tile_master [[dict get $tile_insts 0] getMaster]
set tile_w [expr {[$tile_master getWidth] / double($dbu)}]
set tile_h [expr {[$tile_master getHeight] / double($dbu)}]
set fb_master [[lindex $fb_insts 0] getMaster]
set fb_w [expr {[$fb_master getWidth] / double($dbu)}]
set fb_h [expr {[$fb_master getHeight] / double($dbu)}]
set tb_master [[lindex $tb_insts 0] getMaster]
set tb_w [expr {[$tb_master getWidth] / double($dbu)}]
set tb_h [expr {[$tb_master getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

set tile_channel  $::env(TILE_CHANNEL)
set macro_channel $::env(MACRO_CHANNEL)
if {$tile_channel > 10.0} {
  error "channels between tiles must stay at or under 10 um, TILE_CHANNEL is $tile_channel"
}

# Tile columns stand against the east edge with one tile channel beyond
# them for the turn of the chain from tile 5 to tile 6.
set tile_pitch  [expr {$tile_w + $tile_channel}]
set tiles_ux    [expr {$core_ux - $tile_channel}]
set tiles_lx    [expr {$tiles_ux - 6 * $tile_w - 5 * $tile_channel}]
set tiles_lx    [expr {floor(($tiles_lx - $core_lx) / $site_w) * $site_w + $core_lx}]
set west_ux     [expr {$tiles_lx - $tile_channel}]
set west_w      [expr {$west_ux - $core_lx}]

# The height left over by the two tile rows and the traceback macros goes to
# the central channel, at its set height, and to the strip above the macros.
set free_h      [expr {$core_uy - $core_ly - 2 * $tile_h - $tb_h}]
set strip_band  [expr {floor(($free_h - $::env(CENTRAL_CHANNEL)) / $row_h) * $row_h}]
set south_row_y [expr {$core_ly + $tb_h + $strip_band}]
set south_row_y [expr {ceil(($south_row_y - $core_ly) / $row_h) * $row_h + $core_ly}]
set north_row_y [expr {$core_uy - $tile_h}]
set north_row_y [expr {floor(($north_row_y - $core_ly) / $row_h) * $row_h + $core_ly}]
set central_h   [expr {$north_row_y - $south_row_y - $tile_h}]

# The frame buffers stand as two facing pairs side by side at the foot of
# the west column.
set fb_pair_w   [expr {2 * $fb_w + $macro_channel}]
set fb_need_w   [expr {2 * $fb_pair_w + $macro_channel}]
if {$west_w < $fb_need_w} {
  error "west column is [format %.2f $west_w] um, the frame buffers need [format %.2f $fb_need_w] um"
}
if {$central_h < $tile_channel || $strip_band < $macro_channel} {
  error "central channel [format %.2f $central_h] um or strip band [format %.2f $strip_band] um too small"
}

# Each group of six traceback macros lies centred under its column pair as
# three facing pairs, set back to back where they have no pins.
set group_span  [expr {2 * $tile_w + $tile_channel}]
set tb_pair_w   [expr {2 * $tb_w + $macro_channel}]
set group_w     [expr {3 * $tb_pair_w}]
if {$group_span < $group_w} {
  error "a tile column pair is [format %.2f $group_span] um wide,\
    a traceback macro group needs [format %.2f $group_w] um"
}

puts [format "geometry: core %.2f x %.2f um, tile %.2f x %.2f um" \
  [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $tile_w $tile_h]
puts [format "geometry: west column %.2f um, central channel %.2f um, strip band %.2f um" \
  $west_w $central_h $strip_band]
