# ============================================================================
# place_result.tcl      Repaired placement as the placement result
# ============================================================================

# The flow's clock tree step reads 3_place.odb, which the flow copies from
# the detailed placement, so its timing repair after placement would be a
# side branch. The repaired database is written under that name too, and
# the tree, routing and the placed reports all start from it.
write_db $::env(RESULTS_DIR)/3_place.odb
