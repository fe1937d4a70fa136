# =============================================================================
# sge_top_shift.sdc: sge_top scan shift sign-off mode
# =============================================================================

set sge_mode shift

# Scan shift holds both test ports high, so every flop takes its scan input and
# every clock gate is open. Both clocks run at 100 MHz in this mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] sge_top.sdc]
