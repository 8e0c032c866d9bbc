# ============================================================================
# final_report.tcl      Final threshold swaps and mesh layer resistance
# ============================================================================

source [file join [file dirname [info script]] eco_hold_vt.tcl]
source [file join [file dirname [info script]] eco_setup_vt.tcl]

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of a mesh on them. The values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
