# ============================================================================
# global_place.tcl: scan stitching and supply hookup after global placement
# ============================================================================

source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# Buffers added by timing-driven placement join the supply nets here, so
# that the database is complete at every stage.
global_connect
