# ============================================================================
# vt_swap.tcl: threshold-voltage swaps on a routed and extracted level
# ============================================================================

# The ECO rounds repair on estimated wires for the nets that they change,
# and the routed result can read a few picoseconds short of the estimate.
# Such paths get cells swapped for their faster threshold-voltage twin (RVT
# to LVT, then LVT to SLVT). A twin has the same outline and pin shapes,
# which is checked, so the routed wires stay as they are and the extracted
# parasitics stay true. On each path under the margin at the slow corner,
# the cell of the largest stage delay is swapped, one a path a pass. A cell
# is left when it drives a clock net, when its output has less hold slack
# than the floor, or, with keep_ports, when it lies in the combinational
# cone of a port.

namespace eval vt_swap {}

# The twin one flavour faster, with the same outline and pin shapes, or NULL
proc vt_swap::faster_twin {master} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem flavour]} {
        return NULL
    }
    set twin [[ord::get_db] findMaster ${stem}[dict get {R L L SL} $flavour]]
    if {$twin eq "NULL"} {
        return NULL
    }
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern [$twin getName]]} {
            return NULL
        }
    }
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        return NULL
    }
    foreach mterm [$master getMTerms] {
        set other [$twin findMTerm [$mterm getName]]
        if {$other eq "NULL" || [mterm_shapes $mterm] ne [mterm_shapes $other]} {
            return NULL
        }
    }
    return $twin
}

proc vt_swap::mterm_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

proc vt_swap::arrival {pin} {
    return [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
}

# The cells on a path from an input port or to an output port: the ports'
# combinational cones, traced through the database up to registers and
# macros. (A path search from the ports through a pin crashed the timer.)
proc vt_swap::port_cone {block} {
    set cone [dict create]
    set stack {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        lappend stack [list [$bterm getIoType] $net]
    }
    set seen [dict create]
    while {[llength $stack] > 0} {
        lassign [lindex $stack end] direction net
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen $direction,[$net getName]]} continue
        dict set seen $direction,[$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            # Forward from the inputs through loads, back from the outputs
            # through drivers
            if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            dict set cone [$inst getName] 1
            foreach other [$inst getITerms] {
                set other_net [$other getNet]
                if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} continue
                if {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend stack [list $direction $other_net]
                }
            }
        }
    }
    return $cone
}

# Swaps cells in the timer and returns the swaps as {instance from to}.
# prefix starts each line of the log.
proc vt_swap::run {prefix margin hold_floor max_passes keep_ports} {
    set port_cone [dict create]
    if {$keep_ports} {
        set port_cone [port_cone [ord::get_db_block]]
        puts "$prefix [dict size $port_cone] cells in the ports' cones are left"
    }
    set swaps {}
    set refused [dict create]
    for {set pass 0} {$pass < $max_passes} {incr pass} {
        set failing [find_timing_paths -path_delay max -scenes slow -slack_max $margin \
                         -group_path_count 200 -endpoint_path_count 1]
        if {[llength $failing] == 0} break
        # The pins are read off every path first: a later timing query frees
        # the search's path objects (the timer crashed on them).
        set path_pins [lmap path_end $failing { lreverse [[$path_end path] pins] }]
        set chosen [dict create]
        foreach pins $path_pins {
            # The data path begins at the launching register's clock pin,
            # or at the port
            set first 0
            for {set index 0} {$index < [llength $pins]} {incr index} {
                if {[get_property [lindex $pins $index] is_register_clock]} {
                    set first $index
                }
            }
            set best ""
            set best_delay -1
            set previous ""
            foreach pin [lrange $pins $first end] {
                if {$previous ne "" && [get_property $pin direction] eq "output"} {
                    set iterm [sta::sta_to_db_pin $pin]
                    if {$iterm ne "NULL"} {
                        set inst [$iterm getInst]
                        set name [$inst getName]
                        set delay [expr {[arrival $pin] - [arrival $previous]}]
                        if {$delay > $best_delay && ![dict exists $refused $name] && ![dict exists $chosen $name]} {
                            set reason ""
                            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                                set reason sequential
                            } elseif {[faster_twin [$inst getMaster]] eq "NULL"} {
                                set reason "no faster twin"
                            } elseif {[[$iterm getNet] getSigType] eq "CLOCK"} {
                                set reason clock
                            } elseif {[get_property $pin slack_min] < $hold_floor} {
                                set reason hold
                            } elseif {[dict exists $port_cone $name]} {
                                set reason port
                            }
                            if {$reason eq ""} {
                                set best $inst
                                set best_delay $delay
                            } elseif {$reason ne "sequential"} {
                                dict set refused $name $reason
                            }
                        }
                    }
                }
                set previous $pin
            }
            if {$best ne ""} {
                dict set chosen [$best getName] $best
            }
        }
        if {[dict size $chosen] == 0} break
        dict for {name inst} $chosen {
            set from [[$inst getMaster] getName]
            set twin [faster_twin [$inst getMaster]]
            # Each corner has its own library of the twin; the first stands
            # for all, as in the resizer.
            replace_cell [get_cells $name] [lindex [get_lib_cells */[$twin getName]] 0]
            lappend swaps [list $name $from [$twin getName]]
            puts "$prefix vt swap $name $from -> [$twin getName]"
        }
    }
    # The timer's worst-slack figures after several passes of swaps read
    # -537.5 ps on a slice whose worst path report read +11.1 ps, so every
    # delay is found afresh before the figures are read.
    sta::delays_invalid
    puts "$prefix [llength $swaps] cells swapped to a faster threshold voltage in $pass passes"
    dict for {name reason} $refused {
        puts "$prefix vt swap refused for $name ($reason)"
    }
    return $swaps
}

# Writes the swaps into the database file that the round wrote before its
# extraction. Extraction re-encodes the wires of the session's database and
# drops the router's patches (a slice written from it after extraction broke
# M2 minimum area 17,500 times and lost three shapes from its GDS), so the
# file is read afresh into a database of its own.
proc vt_swap::write {prefix swaps odb_file} {
    set written [odb::dbDatabase_create]
    odb::read_db $written $odb_file
    set block [[$written getChip] getBlock]
    foreach swap $swaps {
        lassign $swap name from to
        set inst   [$block findInst $name]
        set master [$written findMaster $to]
        if {$inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] getName] ne $from
            || ![$inst swapMaster $master]} {
            error "$prefix the swap of $name to $to could not be written"
        }
    }
    odb::write_db $written $odb_file
    odb::dbDatabase_destroy $written
    puts "$prefix [llength $swaps] swaps written to [file tail $odb_file]"
}

# The swaps with their checks: they may cost no hold and add no slew or
# capacitance violation. Returns the swaps, which vt_swap::write puts into
# the database file as the session's last step: after it the timer read
# setup -537.5 ps on a slice that had read -14.6 ps before 88 swaps.
proc vt_swap::round {prefix margin hold_floor max_passes keep_ports} {
    set fast [sta::find_scene fast]
    set hold_before [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
    set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set swaps [run $prefix $margin $hold_floor $max_passes $keep_ports]
    if {[llength $swaps] == 0} {
        return $swaps
    }
    set hold_after [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
    if {$hold_after < 0.0 && $hold_after < $hold_before} {
        error "$prefix the threshold-voltage swaps left hold at $hold_after ps at FF (was $hold_before ps)"
    }
    if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > $electrical_before} {
        error "$prefix the threshold-voltage swaps added slew or capacitance violations"
    }
    return $swaps
}
