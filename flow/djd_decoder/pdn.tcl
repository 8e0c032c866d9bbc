# ============================================================================
# pdn.tcl               Decoder power grid, M1 rails to M9 mesh
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M8 and M9 mesh carries the block's supply and ends in its pins on M9.
# M5 straps lift the rails of the channel cells to it, at a pitch under the
# narrowest channel so that every channel holds both nets.
#
# Sign-off draws a tile's current at the middle of each of its M5 supply
# pins, so the M8 straps over a tile come in VDD and VSS pairs whose middle
# is the tile's middle. The straps are 0.8 um wide with the 0.5 um that
# wide M8 needs between them, which puts each net's nearest cut row about
# 0.37 um from the pin's middle; at 1.6 um wide and 1.0 um apart it was
# about 1 um, along a thin pin. The pitch is the distance between the two
# tile rows' middles over 24, and the offset puts a pair on the south row's
# middle. On the die of 314.28 um these are 5.468 um, which keeps the M8
# area of the wider straps, and 1.038 um.
#
# M9 is thin, so each net has a strap every 5.4 um, and a 16 um bump
# covers three straps of its net.
define_pdn_grid -name core -voltage_domains CORE -pins M9

set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set core_ly [expr {[[$block getCoreArea] yMin] / double($dbu)}]
foreach {row tile} {south u_tile_0 north u_tile_11} {
  set inst [$block findInst $tile]
  if {$inst eq "NULL"} {
    error "the grid needs $tile to place the M8 straps"
  }
  set box [$inst getBBox]
  set middle($row) [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set m8_width   0.8
set m8_spacing 0.5
set m8_pitch   [format %.3f [expr {($middle(north) - $middle(south)) / 24.0}]]
set m8_offset  [format %.3f [expr {fmod($middle(south) - $core_ly - ($m8_width + $m8_spacing) / 2.0, \
  $m8_pitch)}]]
puts "pdn: M8 pairs on tile middles $middle(south) and $middle(north) um,\
  pitch $m8_pitch um, offset $m8_offset um"

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 5.4 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The stock via arrays break the cut spacing above M6, so the stacks to
# the mesh and the mesh vias get explicit cut pitches. A full stack under a
# 1.6 um strap leaves an M6 bar 1.536 um tall, over the 640 nm that M6
# allows across its direction, so the stacks to M8 keep to six rows of
# cuts (an M6 bar of 624 nm). Split cuts, which would keep all fourteen,
# break the M6 spacing and M7 end-of-line rules in detailed routing.
set stack_rows 6
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Each tile brings its supply to M5 pins, joined to the M8 straps above it
# by via stacks through M6 and M7.
#
# The core's M5 straps and their stacks stop at the row halo around each
# tile. Run up to the tile edge, a strap takes the M5 tracks under the tile
# pins above it, and those pins are left one M6 track for their access.
define_pdn_grid -name tiles -macro -cells {djd_tile} -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.114 -max_rows $stack_rows

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the macro. M5 straps over each
# macro take them up to the mesh.
define_pdn_grid -name srams -macro -cells {fakeram_.*} -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_stripe -grid srams -layer M5 -width 0.12 -pitch 2.16 -offset 0.54
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.114 -max_rows $stack_rows
