# ============================================================================
# scan_stitch.tcl: stitch the scan flops into chains by location
# ============================================================================

# Flops are split into SCAN_CHAINS vertical strips from west to east, one
# chain each, and every strip is walked in rows of bands from north to
# south, alternating direction. SDFH shifts SI into QN inverted, so every
# chain inverts once per flop.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set band   [expr {round(1.08 * $dbu)}]

# ----------------------------------------------------------------------------
# Port nets
# ----------------------------------------------------------------------------

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan_stitch: the design has no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc drivers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# A port buffer with no load yet is kept, and the chain starts behind it.
proc behind_buffers {net} {
    while {[llength [sinks $net]] == 1} {
        set inst [[lindex [sinks $net] 0] getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} break
        set output [output_net $inst]
        if {$output eq "NULL" || [llength [sinks $output]] || [llength [$output getBTerms]]} break
        set net $output
    }
    return $net
}

# The tied-off scan output loses its tie cell and any buffer between.
proc release_output {block name} {
    set port [$block findBTerm $name]
    set net  [$port getNet]
    $port disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        if {[llength [sinks $net]] || [llength [drivers $net]] != 1} break
        set inst [[lindex [drivers $net] 0] getInst]
        if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} break
        set next "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
    return $port
}

# ----------------------------------------------------------------------------
# Flops by location
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "scan_stitch: [$inst getName] is already stitched"
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $flops] < $chains} {
    error "scan_stitch: [llength $flops] scan flops for $chains chains"
}

set flops [lsort -integer -index 1 $flops]
set share [expr {int(ceil([llength $flops] / double($chains)))}]

for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]

    set ordered {}
    foreach flop $strip {
        set row [expr {-([lindex $flop 2] / $band)}]
        set x   [lindex $flop 1]
        lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] [lindex $flop 0]]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]

    # ------------------------------------------------------------------------
    # Chain nets
    # ------------------------------------------------------------------------

    set previous [behind_buffers [port_net $block "scan_in\[$chain\]"]]
    foreach entry $ordered {
        set inst [lindex $entry 2]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }
    set port [release_output $block "scan_out\[$chain\]"]
    $port connect $previous

    puts "scan_stitch: chain $chain has [llength $ordered] flops, from scan_in\[$chain\] to scan_out\[$chain\]"
}
