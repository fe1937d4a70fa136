# ============================================================================
# sge_slice_func.sdc: functional mode of the slice
# ============================================================================

# Scan shift and the clock-gate test enable are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set slice_period 1176
source [file join [file dirname [info script]] sge_slice.sdc]
