# =============================================================================
# sge_top_func.sdc: sge_top functional sign-off mode
# =============================================================================

set sge_mode func

# Functional mode holds the test ports low, so the scan muxes, the clock-gate
# test enables and the reset-synchronizer bypasses are inactive.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] sge_top.sdc]
