# ============================================================================
# resize.tcl: setup repair on placed wires
# ============================================================================

# The grant select and the mark update fan out to thousands of cells, so
# after their buffer trees are built the worst paths get one setup pass
# here, ahead of detailed placement.
repair_timing_helper -setup -skip_last_gasp
global_connect
