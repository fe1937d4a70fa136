# ============================================================================
# sge_slice_shift.sdc: scan shift mode of the slice
# ============================================================================

# Scan shift holds the scan enable and the clock-gate test enable high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set slice_period 10000
source [file join [file dirname [info script]] sge_slice.sdc]
