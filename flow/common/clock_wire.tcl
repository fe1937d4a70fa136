# ============================================================================
# clock_wire.tcl: clock wire estimate for the tree builder
# ============================================================================

# The platform estimates clock wires at the signal average of 51 mohm/um.
# The tree's trunk runs on M5 (19 mohm/um), so the builder sizes its
# buffers to that layer's resistance and capacitance.
set_wire_rc -clock -layer M5
