# =============================================================================
# sge_top_func.sdc: sge_top functional sign-off mode
# =============================================================================

set sge_mode func

# Functional mode holds the test ports low, so the scan muxes, the clock-gate
# test enables and the reset-synchronizer bypasses are inactive.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] sge_top.sdc]

# With scan_en held at 0 no scan input reaches a flop, and the scan outputs
# are observed by the tester only in shift, where they are timed at 4 ns. The
# chain ports are therefore not timed in this mode.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to   [get_ports {scan_out[*]}]
