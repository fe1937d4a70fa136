# =============================================================================
# scan_reorder_top.tcl: top's own scan chains regrouped by clock leaf
# =============================================================================

# The top's chains are stitched by location before the tree exists, so
# neighbours in a chain hang on different leaves, and the direct QN-to-SI
# hops then fail hold at FF. Each chain is walked from its scan input, its
# flops are grouped by leaf in order of first appearance, and the chain is
# stitched again group by group. The last flop stays last, so the chain
# still ends where the stitch placed it.

set block [ord::get_db_block]

# Chains 0 to 15 pass through the slices and are wired in the RTL
set top_chains {16 17 18}

proc is_plain_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# Scan inputs reached from a net, through buffers only. Placement repair
# has put buffers on the long hops, and some of them also drive logic.
proc scan_sinks {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {$depth < 8 && [is_plain_buffer [$iterm getInst]]} {
      set out [[$iterm getInst] findITerm Y]
      if {[$out getNet] ne "NULL"} {
        lappend found {*}[scan_sinks [$out getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc reaches_port {net port {depth 0}} {
  if {[$port getNet] eq $net} { return 1 }
  if {$depth >= 8} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_plain_buffer [$iterm getInst]]} continue
    set out [[$iterm getInst] findITerm Y]
    if {[$out getNet] ne "NULL" && [reaches_port [$out getNet] $port [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

# Clock net of the leaf above a flop, past its own evening buffers
proc leaf_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_even_* [[$driver getInst] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# A repair buffer left without loads once its scan input moved
proc remove_unloaded {net} {
  set removed 0
  while {$net ne "NULL" && [$net getSigType] ne "CLOCK" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 0} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_plain_buffer [$driver getInst]]} break
    set buffer [$driver getInst]
    set upstream [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    set net $upstream
  }
  return $removed
}

set total_before 0
set total_after  0
set total_removed 0

foreach chain $top_chains {

  # ---------------------------------------------------------------------------
  # Walk the chain
  # ---------------------------------------------------------------------------

  set in_port  [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set first [scan_sinks [$in_port getNet]]
  if {[llength $first] != 1} {
    utl::error FLW 960 "scan_reorder_top: scan_in\[$chain\] reaches [llength $first] scan inputs"
  }
  set start [[lindex $first 0] getNet]
  set order {}
  set sink [lindex $first 0]
  while {1} {
    set inst [$sink getInst]
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
    set next [scan_sinks $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      utl::error FLW 961 "scan_reorder_top: [$inst getName] reaches [llength $next] scan inputs"
    }
    set sink [lindex $next 0]
    if {[llength $order] > 100000} {
      utl::error FLW 962 "scan_reorder_top: chain $chain does not end"
    }
  }
  if {![reaches_port $net $out_port]} {
    utl::error FLW 963 "scan_reorder_top: chain $chain ends at [$net getName], not at scan_out\[$chain\]"
  }

  # ---------------------------------------------------------------------------
  # Group by leaf
  # ---------------------------------------------------------------------------

  set last [lindex $order end]
  set groups [dict create]
  set before 0
  set previous_leaf ""
  foreach inst $order {
    set leaf [[leaf_net $inst] getName]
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

  # ---------------------------------------------------------------------------
  # Stitch again
  # ---------------------------------------------------------------------------

  set old_nets {}
  foreach inst [lrange $order 1 end] {
    set pin [$inst findITerm SI]
    lappend old_nets [[$pin getNet] getName]
    $pin disconnect
  }
  set first_pin [[lindex $order 0] findITerm SI]
  $first_pin disconnect
  set previous $start
  set after 0
  set previous_leaf ""
  foreach inst $reordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    set leaf [[leaf_net $inst] getName]
    if {$leaf ne $previous_leaf} { incr after }
    set previous_leaf $leaf
  }
  set removed 0
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { incr removed [remove_unloaded $net] }
  }
  if {![reaches_port $previous $out_port]} {
    utl::error FLW 964 "scan_reorder_top: chain $chain lost its scan output"
  }
  incr total_before $before
  incr total_after  $after
  incr total_removed $removed
  utl::info FLW 965 "scan_reorder_top: chain $chain, [llength $order] flops, leaf changes $before before and $after after, $removed hop buffers removed"
}

utl::info FLW 966 "scan_reorder_top: leaf changes along the chains $total_before before and $total_after after, $total_removed hop buffers removed"
