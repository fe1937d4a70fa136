# =============================================================================
# post_cts.tcl: constraints on the built tree, then repair
# =============================================================================

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is read again here under the project's own
# variable, because the flow has unset SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# The balance moves the register tree's arrival, so the budgets are read
# once more from the new mean
source [file join $::env(SGE_TOP_FLOW) clock_balance.tcl]
read_sdc $::env(TOP_SDC)

# The top's own chains are regrouped by leaf once the leaves are final
source [file join $::env(SGE_TOP_FLOW) scan_reorder_top.tcl]
estimate_parasitics -placement

# Placement repair left 800 ps slews on the 900 um store address wires
repair_design -max_wire_length 150 -verbose

repair_timing_helper -setup
repair_timing_helper -hold

# Spare cells for the late change, legalized with the rest
source [file join $::env(SGE_TOP_FLOW) spares.tcl]
detailed_placement
global_connect
check_placement -verbose
