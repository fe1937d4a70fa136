# ============================================================================
# eco.tcl: timing and electrical ECO round on the routed slice
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set objects $::env(OBJECTS_DIR)
file mkdir $reports $objects

# ----------------------------------------------------------------------------
# Slack figures
# ----------------------------------------------------------------------------

proc slack_summary {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "eco: %-12s %-4s setup_wns_ps %8.1f  setup_tns_ps %9.1f  hold_wns_ps %8.1f  hold_tns_ps %9.1f" \
            $label $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    puts [format "eco: %-12s slew_violations %d  capacitance_violations %d" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# ASAP7 has one set of extraction rules, so one SPEF serves both corners. It
# is read once per corner, because a single read_spef annotates only the
# first.
proc read_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# ----------------------------------------------------------------------------
# Mode report
# ----------------------------------------------------------------------------

# A session holds one SDC, since the port-budget helper refuses a second
# mode's input delays. With ECO_REPORT_SDC set, the script only times a
# finished database in that sign-off mode, with the SPEF written beside it.
if {[info exists ::env(ECO_REPORT_SDC)] && $::env(ECO_REPORT_SDC) ne ""} {
    set database $::env(ECO_REPORT_ODB)
    read_db $database
    set ::clock_tree_built 1
    read_sdc $::env(ECO_REPORT_SDC)
    set_propagated_clock [all_clocks]
    read_parasitics [file rootname $database].spef
    set mode [lindex [split [file rootname [file tail $::env(ECO_REPORT_SDC)]] _] end]
    set variant [file tail [file dirname $database]]
    slack_summary "$variant/$mode"
    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
        > $reports/eco_${variant}_${mode}_setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
        > $reports/eco_${variant}_${mode}_hold.rpt
    exit
}

# ----------------------------------------------------------------------------
# Routed slice
# ----------------------------------------------------------------------------

read_db $::env(ECO_SOURCE)
remove_fillers

# The flow's SDC leaves scan_en and test_mode free, so it holds the paths of
# both sign-off modes at the functional period. Repair reads it in place of
# the mode files, which cannot share a session.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The routed slice's own SPEF, which the final report extracted with the
# platform's rules, the same rules as sign-off. Extracting in this session
# instead left the detailed router below with about 947,000 violations in
# its first pass over the untouched wires, so extraction waits until the
# routed result is written.
read_parasitics [file rootname $::env(ECO_SOURCE)].spef
slack_summary before
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -format end \
    > $reports/eco_before_setup_ends.rpt

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { $iterm getName }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    return [lsort $pins]
}

set masters   [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
    dict set masters   [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
}
set connections [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set connections [$net getName] [net_pins $net]
}

# ----------------------------------------------------------------------------
# Incremental global routing
# ----------------------------------------------------------------------------

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock leaf splits
# ----------------------------------------------------------------------------

# The tree stage cuts leaves that span more than 60 um. A leaf that repair
# or legalization stretched since then is cut here.
source [file join [file dirname [file normalize [info script]]] .. common clock_leaves.tcl]
set split_count [clock_leaves::split_leaves eco: 60 BUFx12f_ASAP7_75t_SL eco_clock_leaf_split]

# ----------------------------------------------------------------------------
# Slew, setup and hold repair
# ----------------------------------------------------------------------------

# The slew margin keeps repaired nets under the 0.32 ns limit once their
# estimated wires are routed. On r33's slice the routed round read 13 ps
# worse than its estimate in setup (hazard loop, SS), so setup repair keeps
# 20 ps. Registers behind a leaf cut by this round sit on estimated clock
# wires and get 25 ps of extra hold uncertainty for the repair alone (r35's
# routed round still read 17 ps short behind such cuts, which is why the
# tree stage now makes them). A 20 ps hold margin everywhere added 7,389
# buffers. Setup repair clones no gate: a
# clone placed by the round drove 14.5 fF at 224 ps of slew once routed
# and left the hazard loop at -44 ps.
# Routed slew violations

# Long nets that the routed wires put over the slew limit read about 2.5
# times less capacitance once repaired on estimated wires (r36: ret_data[17]
# from the bank port, 135 um up the slice, came back at 575 ps after the
# round's repair). Each load pin within 10% of the limit on the routed
# wires gets a buffer halfway along its wire first, and repair goes on from
# there. The slice's own limit is the library's 320 ps, which the design
# limit below is set back to.
set_max_transition 288 [current_design]
report_check_types -max_slew -violators > $reports/eco_before_electrical.rpt
set_max_transition 320 [current_design]
set report [open $reports/eco_before_electrical.rpt]
set slew_pins {}
foreach line [split [read $report] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        lappend slew_pins $pin_name
    }
}
close $report
set slew_splits 0
foreach pin_name [lsort -unique $slew_pins] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
    set x [expr {($driver_x + $load_x) / 2.0 / $dbu}]
    set y [expr {($driver_y + $load_y) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins $pin -location [list $x $y] \
        -buffer_name slew_split -net_name slew_split_net
    puts [format "eco: slew buffer halfway to %s at (%.1f, %.1f) um" $pin_name $x $y]
    incr slew_splits
}
puts "eco: $slew_splits slew buffers on routed wires"

repair_design -slew_margin 10 -verbose
repair_timing -setup -setup_margin 20 -skip_gate_cloning -verbose

if {$split_count > 0} {
    set split_sinks [get_pins -of_objects [get_nets eco_clock_leaf_split_*_net] -filter "direction == input"]
    puts "eco: [llength $split_sinks] clock pins behind split leaves"
    set_clock_uncertainty -hold 25 $split_sinks
}
repair_timing -hold -setup_margin 20 -hold_margin 5 -verbose
if {$split_count > 0} {
    unset_clock_uncertainty -hold $split_sinks
}

# An endpoint that hold repair leaves behind gets a buffer of its own ahead
# of its pin.
set stubborn [find_timing_paths -path_delay min -scenes fast -slack_max 0 -group_path_count 100 -endpoint_path_count 1]
set index 0
foreach path $stubborn {
    set pin [$path pin]
    if {[$path slack] >= 0 || [$pin is_top_level_port]} continue
    set name [get_full_name $pin]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
        -buffer_name hold_endpoint_buffer_$index -net_name hold_endpoint_$index
    puts "eco: hold buffer ahead of $name"
    incr index
}
slack_summary repaired

# ----------------------------------------------------------------------------
# Changed cells
# ----------------------------------------------------------------------------

set added   {}
set resized {}
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend added $inst
        dict set touched $name 1
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend resized $inst
        dict set touched $name 1
    }
}
set removed 0
dict for {name master} $masters {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
set buffers 0
foreach inst $added {
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        incr buffers
    }
}
puts "eco: [llength $added] cells added ($buffers buffers and inverters), [llength $resized] resized, $removed removed"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Only added and resized cells may move. Every other placed cell is locked
# for the legalizer and released after it.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $touched [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# A net is rerouted when its pins changed or one of its cells is new,
# resized or moved.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} {
        dict set touched $name 1
    }
}

# DRT-1231 (a pin without an access point) stopped an earlier route of this
# round on these pins of untouched nets, so their nets are routed afresh.
set blocked_pins {
    {u_lane_fifos/g_fifo\[2\].g_slot\[0\].stored\[41\]$_DFF_P_/D}
    {u_insert/g_entry\[22\].stored\[29\]$_DFF_P_/SE}
    {u_bank_port/served\[503\]$_SDFF_PN0_/SE}
}

proc pin_net {block pin_name} {
    set split [string last / $pin_name]
    set inst  [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "eco: no instance for pin $pin_name"
    }
    return [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
}

set rerouted 0
set created 0
foreach pin_name $blocked_pins {
    set net [pin_net $block $pin_name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $touched [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    } elseif {![dict exists $connections $name]} {
        incr created
    }
}
puts "eco: wires of $rerouted nets removed for rerouting, $created nets new"

# Without -allow_congestion the incremental router also removes the wires of
# every routed net that crosses a gcell over its derated capacity, and the
# detailed router then rebuilds most of the slice around them.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "eco: $unrouted nets to route"
if {$unrouted > 2 * ($rerouted + $created)} {
    error "eco: global routing left $unrouted nets without wires, against $rerouted removed and $created made by the round"
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The router can stop with DRT-1231 on a pin of another untouched net. The
# error carries only its number, so the pin is read from the router's own
# output, its net loses its wires too, and the route is run again. A round
# that changed no net keeps the routed wires as they are.
set attempts 0
if {$rerouted == 0 && $created == 0 && $unrouted == 0} {
    puts "eco: no net changed, detailed routing not run"
}
while {$rerouted > 0 || $created > 0 || $unrouted > 0} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $reports/eco_route_drc.rpt -output_maze $results/eco_maze.log \
            -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    incr attempts
    if {$attempts > 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name]} {
        error $message
    }
    set net [pin_net $block $pin_name]
    puts "eco: DRT-1231 on $pin_name, net [$net getName] routed afresh"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {![design_is_routed]} {
    error "eco: nets are left unrouted"
}

# A route after a DRT-1231 retry once ended with 641 violations that no
# later iteration touched, so the round stops on any violation left.
if {$rerouted > 0 || $created > 0 || $unrouted > 0} {
    set report [open $reports/eco_route_drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $report]]
    close $report
    if {$violations > 0} {
        error "eco: detailed routing left $violations violations ($reports/eco_route_drc.rpt)"
    }
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# ORFS's 6_final.sdc step copies 5_route.sdc, so the SDC goes under both names.
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
file copy -force $results/6_1_fill.sdc $results/5_route.sdc

# ----------------------------------------------------------------------------
# Routed figures
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $objects/6_eco_after.spef
read_parasitics $objects/6_eco_after.spef
slack_summary routed

# ----------------------------------------------------------------------------
# Threshold-voltage swap on the routed wires
# ----------------------------------------------------------------------------

# Repair above works on estimated wires, and r33's routed round read 24 ps
# short of its estimate: -2.7 ps at SS on two register-to-register paths of
# the bucket table's store pick. Paths under 10 ps at SS get faster
# threshold-voltage twins (flow/common/vt_swap.tcl), leaving cells with
# under 15 ps of hold slack and the ports' cones, so that the slice's timing
# views for the top stay as they are. The swaps may not cost hold or add
# electrical violations, and go into 6_1_fill.odb as the last step.
source [file join [file dirname [file normalize [info script]]] .. common vt_swap.tcl]
set vt_swaps [vt_swap::round eco: 10.0 15.0 20 1]
slack_summary after
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $reports/eco_after_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $reports/eco_after_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_after_electrical.rpt
if {[llength $vt_swaps] > 0} {
    vt_swap::write eco: $vt_swaps $results/6_1_fill.odb
}
