# ============================================================================
# ci_checks.tcl: constraint, macro and supply checks for CI
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb

set sdc_name [file rootname [file tail $::env(CHECK_SDC)]]
set failures 0

proc fail {message {objects {}}} {
    global failures
    incr failures
    puts "ci_checks: FAIL $message"
    foreach object [lrange $objects 0 19] {
        puts "ci_checks:     $object"
    }
    if {[llength $objects] > 20} {
        puts "ci_checks:     ... [expr {[llength $objects] - 20}] more"
    }
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Every pattern of every get_* command must match on its own. A list of
# patterns is split, because OpenSTA only warns about a pattern that matches
# nothing while others do.
proc split_patterns {args} {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects}} {
            return [list {} {}]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    return [list $options $patterns]
}

# The global commands are imports of the sta namespace, so both names are
# replaced.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::sta::$command ::sta::${command}_unchecked
    rename ::$command {}
    proc ::sta::$command {args} [string map [list COMMAND $command] {
        lassign [split_patterns {*}$args] options patterns
        foreach pattern $patterns {
            if {![llength [::sta::COMMAND_unchecked {*}$options -quiet $pattern]]} {
                fail "COMMAND $pattern matches nothing"
            }
        }
        return [::sta::COMMAND_unchecked {*}$args]
    }]
    interp alias {} ::$command {} ::sta::$command
}

if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    fail "reading $::env(CHECK_SDC): $message"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints and other setup faults
# ----------------------------------------------------------------------------

# OpenSTA passes no clock edge through an ICG whose test enable is held
# high, so the registers behind it would read as unconstrained in shift
# mode. The ports in CHECK_FREE_PORTS are released from case analysis for
# this check. Sign-off times that mode as written.
foreach port [expr {[info exists ::env(CHECK_FREE_PORTS)] ? $::env(CHECK_FREE_PORTS) : {}}] {
    unset_case_analysis [get_ports $port]
    puts "ci_checks: $port released from case analysis for the endpoint check"
}

foreach fault [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    fail "[lindex $fault 0]" [lrange $fault 1 end]
}

# ----------------------------------------------------------------------------
# Macros and supplies (once, with the flow SDC)
# ----------------------------------------------------------------------------

if {$sdc_name eq $::env(DESIGN_NAME)} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
    set grid  [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set core  [$block getCoreArea]
    set macros {}

    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            fail "macro $name is off the manufacturing grid"
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getId] >= [$second getId]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                fail "macros [$first getName] and [$second getName] overlap"
            }
        }
    }
    puts "ci_checks: [llength $macros] macros checked"

    # Every supply pin of every cell is on its net.
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        fail "supply pins without their supply net" $open
    }

    # Every supply shape of every macro carries a via of its grid.
    foreach inst $macros {
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            set vias {}
            foreach swire [[$iterm getNet] getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire isVia] && [$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin] &&
                        [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]} {
                        lappend vias [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                    }
                }
            }
            set bare 0
            foreach shape [$iterm getGeometries] {
                set rect [lindex $shape 1]
                set fed 0
                foreach via $vias {
                    lassign $via x0 y0 x1 y1
                    if {$x0 < [$rect xMax] && $x1 > [$rect xMin] && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
                        set fed 1
                        break
                    }
                }
                if {!$fed} {
                    incr bare
                }
            }
            if {$bare} {
                fail "[$inst getName]/[[$iterm getMTerm] getName]: $bare supply shapes without a via"
            }
        }
    }

    # The grid itself is connected to its pins. Cells are not legal yet after
    # global placement, so their rail contact is left to detailed placement.
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(CHECK_DIR)/$net.grid.rpt} message] || !$message} {
            fail "check_power_grid -net $net: $message"
        }
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {$failures} {
    puts "ci_checks: $sdc_name: $failures failures"
    exit 1
}
close [open $::env(CHECK_DIR)/$sdc_name.ok w]
puts "ci_checks: $sdc_name: all checks passed"
