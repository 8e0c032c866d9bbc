# ============================================================================
# pdn.tcl               Tile power grid, rails to M5 pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rails and straps
# ----------------------------------------------------------------------------

# The M5 straps are the tile's supply pins, which the top joins from above.
# A strap pair every 5.4 um leaves at most 2.7 um of M1 and M2 rail between
# a cell and its strap, well under the 1.0% drop that the tile may take.
# At the top each pin carries its share of the tile's current to the via
# stacks over it. A pin of 0.216 um, the width table's third step, has half
# the resistance of one of 0.12 um and takes two columns of cuts.
define_pdn_grid -name tile -voltage_domains CORE -pins M5

add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
