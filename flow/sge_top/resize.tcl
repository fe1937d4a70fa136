# =============================================================================
# resize.tcl: supplies of the repair buffers after resizing
# =============================================================================

# Buffers added by repair_design join the supply nets here
global_connect
