# ============================================================================
# eco.tcl: timing ECO round on the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set objects $::env(OBJECTS_DIR)
file mkdir $reports $objects

proc report_slack {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach {kind path} {setup max hold min} {
            lappend figures ${kind}_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $path]]]
            lappend figures ${kind}_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $path]]]
        }
        puts "top_eco: $label $corner $figures"
    }
    puts "top_eco: $label slew_violations [sta::max_slew_violation_count] capacitance_violations [sta::max_capacitance_violation_count]"
}

# One SPEF serves both corners (ASAP7 has one set of extraction rules), but
# read_spef annotates only the corner that it names.
proc read_corner_spef {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc routed_net {net} {
    expr {[$net getSigType] ni {POWER GROUND}
          && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}

# ----------------------------------------------------------------------------
# Mode report
# ----------------------------------------------------------------------------

# The sign-off modes cannot share a session (their port budgets clash), so
# with ECO_REPORT_SDC set the script times one finished database in one
# mode and stops.
if {[env_var_exists_and_non_empty ECO_REPORT_SDC]} {
    set database $::env(ECO_REPORT_ODB)
    read_db $database
    set ::clock_tree_built 1
    read_sdc $::env(ECO_REPORT_SDC)
    set_propagated_clock [all_clocks]
    read_corner_spef [file rootname $database].spef
    set mode    [lindex [split [file rootname [file tail $::env(ECO_REPORT_SDC)]] _] end]
    set variant [file tail [file dirname $database]]
    report_slack "$variant/$mode"
    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
        > $reports/top_eco_${variant}_${mode}_setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
        > $reports/top_eco_${variant}_${mode}_hold.rpt
    exit
}

# ----------------------------------------------------------------------------
# Routed top
# ----------------------------------------------------------------------------

# The round runs in two sessions. The first repairs and legalizes the top,
# gives the changed nets their guides by an incremental global route and
# writes 6_eco_legalized.odb. The second (ECO_ROUTE_ONLY) reads it and routes
# in detail. Every DRT-1231 stop (a pin without an access point, after pin
# access had found one for every pin) came in a session that had run the
# incremental global route with new cells: r35's, r36's and r37's rounds, on
# scan pins of nets the round had not touched. The base route, in a session
# of its own, never met it.
set route_only [env_var_exists_and_non_empty ECO_ROUTE_ONLY]

if {$route_only} {
    read_db $results/6_eco_legalized.odb
} else {
    file delete $results/6_eco_legalized.odb
    read_db $::env(ECO_SOURCE)
    remove_fillers
}

# The flow's SDC leaves scan_en free, so one session holds the paths of both
# sign-off modes at the functional period.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

if {!$route_only} {

    # Extraction waits until the new wires are written: extracting in this
    # session first left the slice's round with about 947,000 violations in
    # the router's first pass over untouched wires.
    read_corner_spef [file rootname $::env(ECO_SOURCE)].spef
    report_slack before
    report_checks -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 -format end \
        > $reports/top_eco_before_setup_ends.rpt
    report_checks -path_delay min -scenes fast -group_path_count 50 -endpoint_path_count 1 -format end \
        > $reports/top_eco_before_hold_ends.rpt

    # Snapshot
    proc net_pins {net} {
        set pins [lmap iterm [$net getITerms] { $iterm getName }]
        lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
        lsort $pins
    }

    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set connections [dict create]
    foreach net [$block getNets] {
        if {[routed_net $net]} {
            dict set connections [$net getName] [net_pins $net]
        }
    }

    # Repair
    source $::env(SGE_TOP_FLOW)/fastroute.tcl
    global_route -start_incremental

    # The slew margin keeps repaired nets under the limit once their estimated
    # wires are routed. The slices are fixed macros, so only the top's cells
    # change.
    repair_design -slew_margin 10 -verbose
    repair_timing -setup -setup_margin 5 -verbose
    repair_timing -hold -setup_margin 5 -hold_margin 5 -verbose

    # Hold repair can leave a few endpoints (RSZ-0064). Each gets a delay
    # buffer of its own ahead of its pin.
    set index 0
    foreach path [find_timing_paths -path_delay min -scenes fast -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
        set pin [$path pin]
        if {[$path slack] >= 0 || [$pin is_top_level_port]} continue
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
            -buffer_name hold_endpoint_buffer_$index -net_name hold_endpoint_$index
        puts "top_eco: hold buffer ahead of [get_full_name $pin]"
        incr index
    }
    report_slack repaired

    # Legalization
    set touched [dict create]
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            dict set touched $name 1
            incr added
        } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            dict set touched $name 1
            incr resized
        }
    }
    set removed 0
    foreach name [dict keys $before] {
        if {[$block findInst $name] eq "NULL"} {
            incr removed
        }
    }
    puts "top_eco: $added cells added, $resized resized, $removed removed"

    # Only new and resized cells may move: the rest are locked for the
    # legalizer and released after it.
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

    # Rerouting
    # A net is rerouted when its pins changed or one of its cells is new,
    # resized or moved.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
            dict set touched $name 1
        }
    }

    set rerouted 0
    foreach net [$block getNets] {
        if {![routed_net $net] || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {$changed} break
            set changed [dict exists $touched [[$iterm getInst] getName]]
        }
        if {$changed} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "top_eco: wires of $rerouted nets removed"

    # Without -allow_congestion the incremental router would also strip every
    # routed net through a gcell over its derated capacity.
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/top_eco_congestion.rpt

    set unrouted 0
    foreach net [$block getNets] {
        if {[routed_net $net] && [$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    puts "top_eco: $unrouted nets to route"
    if {$unrouted > 2 * ($rerouted + $added)} {
        error "top_eco: $unrouted nets without wires, against $rerouted stripped and $added cells added"
    }

    # The repaired and legalized top, which the route session reads
    write_db $results/6_eco_legalized.odb
    puts "top_eco: legalized top written, the route runs in a new session"
    exit
}

# Every signal net is routed afresh from its guides. Routes that kept the
# untouched wires stalled in the strip's centre (1,277 violations in r34's
# round, 1,477 in r37's, most of them where the new wires met old ones of
# the emitter and the output crossbar), while the base route from the same
# kind of guides converged in seven passes.
set stripped 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr stripped
    }
}
puts "top_eco: wires of $stripped signal nets removed before the route"

detailed_route -output_drc $reports/top_eco_route_drc.rpt -droute_end_iter 30 -verbose 1 \
    -drc_report_iter_step 5
if {![design_is_routed]} {
    error "top_eco: nets are left unrouted"
}

# The round stops on any violation left.
set report [open $reports/top_eco_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations > 0} {
    error "top_eco: detailed routing left $violations violations ($reports/top_eco_route_drc.rpt)"
}

# ----------------------------------------------------------------------------
# Fill and results
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The flow's 6_final.sdc step copies 5_route.sdc
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
file copy -force $results/6_1_fill.sdc $results/5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $objects/6_top_eco_after.spef
read_corner_spef $objects/6_top_eco_after.spef
report_slack routed

# ----------------------------------------------------------------------------
# Threshold-voltage swap on the routed wires
# ----------------------------------------------------------------------------

# Paths that the routed wires leave under 10 ps at SS get faster
# threshold-voltage twins (flow/common/vt_swap.tcl), leaving cells with
# under 15 ps of hold slack. The top has no level above it, so cells on
# port paths may be swapped too. The swaps may not cost hold or add
# electrical violations, and go into 6_1_fill.odb as the last step.
source [file join [file dirname [file normalize [info script]]] .. common vt_swap.tcl]
set vt_swaps [vt_swap::round top_eco: 10.0 15.0 20 0]
report_slack after
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $reports/top_eco_after_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $reports/top_eco_after_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/top_eco_after_electrical.rpt
if {[llength $vt_swaps] > 0} {
    vt_swap::write top_eco: $vt_swaps $results/6_1_fill.odb
}
