# =============================================================================
# global_route.tcl: the top's global-route stage (replaces the flow's script)
# =============================================================================
#
# The flow's script routes once more around its power recovery, and that
# call stops on GRT-0116 while any gcell overflows, even after a first call
# with -allow_congestion. This stage keeps the flow's steps up to the
# guides, passes a few overflowing gcells on to the detailed router, and
# stops above a limit, then repairs on global-route parasitics. Writes grt.ok
# in the reports once done.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

set ok_file $::env(REPORTS_DIR)/grt.ok
file delete -force $ok_file

source $::env(SGE_TOP_FLOW)/fastroute.tcl

set pin_args {}
if { [env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER] } {
    lappend pin_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if { [env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER] } {
    lappend pin_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
log_cmd pin_access {*}$pin_args

set report $::global_route_congestion_report
file delete -force $report
utl::teeStringBegin
log_cmd global_route -congestion_report_file $report {*}$::env(GLOBAL_ROUTE_ARGS) \
    -allow_congestion
set grt_log [utl::teeStringEnd]

source $::env(SGE_TOP_FLOW)/grt_overflow.tcl
lassign [grt_overflow $grt_log $report] overflow entries
puts "grt: overflowing gcells $entries, total overflow $overflow"
# A few overflowing gcells go to the detailed router: 30 rounds left 3 at the
# strip's centre (r11). More than 10 means the placement no longer routes.
set limit 10
if { $overflow > $limit } {
    orfs_write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
    error "global_route.tcl: total overflow $overflow above the limit of $limit"
}

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
    set_dont_use $::env(DONT_USE_CELLS)
}

# Repair on global-route parasitics
#
# The repair after the tree reads placement parasitics, and the routed top of
# r16, which had no other, carried two to three times that wire capacitance:
# 10,953 slew pins and -886 ps of setup at SS. Each repair is followed by
# legalization and an incremental route of the nets it changed. The
# incremental route prints the congestion table that the overflow check reads
# only with -verbose: without it the run of r19 stopped at that check.
proc incremental_route { report } {
    log_cmd global_route -start_incremental
    log_cmd detailed_placement
    utl::teeStringBegin
    log_cmd global_route -end_incremental -allow_congestion -verbose \
        -congestion_report_file $report
    return [utl::teeStringEnd]
}

repair_design_helper
incremental_route $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
log_cmd estimate_parasitics -global_routing

# Hold is repaired at the tree stage on placement parasitics and again in
# the ECO round on extracted ones, not here. On global-route parasitics each
# hold buffer is routed incrementally, and the hold repair of r19 (2,215
# buffers) took most of that stage's 8,929 s.
repair_timing_helper -setup
set grt_log [incremental_route $report]
lassign [grt_overflow $grt_log $report] overflow entries
puts "grt: after repair, overflowing gcells $entries, total overflow $overflow"
if { $overflow > $limit } {
    orfs_write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
    error "global_route.tcl: total overflow $overflow after repair, above the limit of $limit"
}

log_cmd estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
source [file join $::env(SCRIPTS_DIR) "write_ref_sdc.tcl"]

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

set fh [open $ok_file w]
puts $fh "overflow $overflow"
close $fh
