# =============================================================================
# pdn.tcl: sge_top power grid, M1 to M9
# =============================================================================

# -----------------------------------------------------------------------------
# Global connections
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# Rows exist only in the north strip and the south gap, so the rails and the
# M5 and M6 straps feed those. M7 straps run over the whole die and join the
# slices. M8 and M9 carry power only and form the mesh under the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch 5.4   -offset 0.3   -spacing 0.072
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8  -offset 1.6   -spacing 0.096
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8  -offset 2.0   -spacing 0.32
add_pdn_stripe -grid core -layer M8 -width 1.6   -pitch 8.64  -offset 1.0   -spacing 1.6 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6   -pitch 8.64  -offset 1.0   -spacing 1.6 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own V6 arrays stand 34 nm apart against a 45 nm rule, and its V8
# arrays break the wire checks of the GDS, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------

# Each slice has its own grid up to M6 with its supply pins there. The core
# grid's M7 straps cross every slice and drop onto those pins.
define_pdn_grid -name slices -macro -cells sge_slice -voltage_domains CORE \
  -grid_over_boundary -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
