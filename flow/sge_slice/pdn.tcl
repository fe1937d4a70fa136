# ============================================================================
# pdn.tcl: slice power grid, M1 to M6
# ============================================================================

# Supply pins are the M6 straps. The top joins them from M7.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

lassign $::env(SLICE_M5_STRAPS) m5_width m5_spacing m5_pitch m5_offset
lassign $::env(SLICE_M6_STRAPS) m6_width m6_spacing m6_pitch m6_offset

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the whole macro. The core grid
# stops at the macro halo, so each SRAM gets its own M5 straps, joined to
# the bars below and to the core M6 straps above.
define_pdn_grid -name sram -macro -voltage_domains CORE \
    -cells {fakeregfile_64x64 fakeregfile_128x64} -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing $m5_spacing -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
