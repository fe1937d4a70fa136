# =============================================================================
# clock_wire.tcl: top clock wire estimate for the tree builder
# =============================================================================

# The top's clock routes on M6 and M7 (MIN_CLK_ROUTING_LAYER), whose
# resistance is 12 mohm/um against 19 on M5, so the tree is sized and
# balanced on their estimate.
set_wire_rc -clock -layers {M6 M7}
