# ============================================================================
# scan_reorder.tcl: reorder scan chains by clock-tree leaf
# ============================================================================

# Chains are stitched by location before the tree exists, so neighbours in a
# chain often hang on different leaves, up to 40 ps apart at the fast
# corner, and the direct QN-to-SI hops then fail hold by thousands. Each
# chain is walked from its scan input, its flops are grouped by the net on
# their clock pin in order of first appearance, and the chain is stitched
# again group by group. The last flop stays last, so the chain still ends
# where the stitch placed it.

set block [ord::get_db_block]

set chain_list {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    lappend chain_list $chain
}

proc scan_sink {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        }
    }
    return $found
}

proc input_start {block name} {
    set net [[$block findBTerm $name] getNet]
    while {![llength [scan_sink $net]]} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { set next [$out getNet] }
                }
            }
        }
        if {$next eq "NULL"} {
            error "scan_reorder: no scan flop behind $name"
        }
        set net $next
    }
    return $net
}

# The output port may sit behind a string of port and repair buffers
proc reaches_port {net port {depth 0}} {
    if {[$port getNet] eq $net} { return 1 }
    if {$depth >= 8} { return 0 }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

set total_before 0
set total_after  0

foreach chain $chain_list {

    # ------------------------------------------------------------------------
    # Walk the chain
    # ------------------------------------------------------------------------

    set start [input_start $block "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set net $start
    set order {}
    while {1} {
        set sinks [scan_sink $net]
        if {[llength $sinks] == 0} break
        if {[llength $sinks] > 1} {
            error "scan_reorder: net [$net getName] feeds [llength $sinks] scan inputs"
        }
        set inst [[lindex $sinks 0] getInst]
        lappend order $inst
        set net [[$inst findITerm QN] getNet]
        if {[llength $order] > 200000} {
            error "scan_reorder: chain $chain does not end"
        }
    }
    if {![reaches_port $net $out_port]} {
        error "scan_reorder: chain $chain ends at [$net getName], not at scan_out\[$chain\]"
    }

    # ------------------------------------------------------------------------
    # Group by leaf
    # ------------------------------------------------------------------------

    set last [lindex $order end]
    set groups [dict create]
    set before 0
    set previous_leaf ""
    foreach inst $order {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$leaf ne $previous_leaf} { incr before }
        set previous_leaf $leaf
        if {$inst eq $last} continue
        dict lappend groups $leaf $inst
    }
    set reordered {}
    dict for {leaf members} $groups {
        lappend reordered {*}$members
    }
    lappend reordered $last

    # ------------------------------------------------------------------------
    # Stitch again
    # ------------------------------------------------------------------------

    foreach inst $order {
        [$inst findITerm SI] disconnect
    }
    set previous $start
    set after 0
    set previous_leaf ""
    foreach inst $reordered {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$leaf ne $previous_leaf} { incr after }
        set previous_leaf $leaf
    }
    if {![reaches_port $previous $out_port]} {
        error "scan_reorder: chain $chain lost its scan output"
    }
    incr total_before $before
    incr total_after  $after
    puts "scan_reorder: chain $chain, [llength $order] flops, leaf changes $before before and $after after"
}

utl::info FLW 931 "scan_reorder: leaf changes along the chains $total_before before and $total_after after"
