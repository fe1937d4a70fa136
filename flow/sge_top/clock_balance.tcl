# =============================================================================
# clock_balance.tcl: slice flops aligned with the top's registers
# =============================================================================

# The tree builder converts a slice's clock tree delay into an equivalent
# wire length with the signal wire's resistance, and balanced the slice
# clock pins about 140 ps late at SS against the top's own registers
# (R10). Every top-to-slice path then needed hold buffers. The register
# tree's root chain is lengthened or shortened here, one delay buffer at a
# time, until the mean slice flop (clock pin arrival plus the middle of the
# view's clock tree path) and the mean top register agree within half a
# buffer.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# Clock tree path of the slice's slow view
set view [open [file join $::env(SGE_SLICE_VIEWS) sge_slice_slow.lib]]
set text [read $view]
close $view
set paths {}
foreach type {min_clock_tree_path max_clock_tree_path} {
  set pattern "timing_type : $type;"
  append pattern {\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 940 "clock balance: no $type in the slice's slow view"
  }
  lappend paths $value
}
set slice_tree [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]

proc clock_means {block slice_tree} {
  estimate_parasitics -placement
  set top_sum 0.0
  set top_count 0
  set slice_sum 0.0
  set slice_count 0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[regexp {^u_slice[0-9]+/} [get_full_name $pin]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set top_sum [expr {$top_sum + $arrival}]
    incr top_count
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sge_slice"} continue
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    set slice_sum [expr {$slice_sum + $arrival + $slice_tree}]
    incr slice_count
  }
  if {$top_count == 0 || $slice_count != 8} {
    utl::error FLW 941 "clock balance: found $top_count top registers and $slice_count slices"
  }
  return [list [expr {$top_sum / $top_count}] [expr {$slice_sum / $slice_count}] $top_count]
}

# Clock gates onto the register tree
#
# The builder counts a clock gate as a macro sink with no delay of its own,
# so the gates hang on the slices' tree and their registers came out 93 ps
# after the ungated ones at SS (R11). Each gate is moved onto the register
# tree, one level fewer above its nearest leaf buffer than its own subtree
# is deep. Moved as many levels as its subtree, the gated registers came
# out 74 ps early.
proc gate_depth {inst} {
  set depth 0
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || ![string match BUF* [[$cell getMaster] getName]]} continue
        lappend next [[$cell findITerm Y] getNet]
      }
    }
    if {[llength $next]} { incr depth }
    set nets $next
  }
  return $depth
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_clk_regs [$inst getName]]} {
    lappend leaves $inst
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 947 "clock balance: no register tree leaf buffers"
}

proc clock_root {net} {
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set port [$net get1stBTerm]
      return [expr {$port eq "NULL" ? "" : [$port getName]}]
    }
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} {
      return ""
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[clock_root [[$inst findITerm CLK] getNet]] ne "clk"} continue
  if {[[$inst findITerm GCLK] getNet] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set nearest ""
  set best 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set net [[$nearest findITerm A] getNet]
  if {$net eq "NULL"} continue
  for {set level [expr {[gate_depth $inst] - 1}]} {$level > 0} {incr level -1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set upper [[[$driver getInst] findITerm A] getNet]
    if {$upper eq "NULL"} break
    set net $upper
  }
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $net
  incr moved
}

# Buffers left driving nothing
set removed_stubs 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed_stubs
      set found 1
    }
  }
}
utl::info FLW 948 "clock balance: $moved clock gates moved to the register tree, $removed_stubs idle clock buffers removed"

# Delay chain ahead of the register tree's root buffer
proc root_chain {block} {
  set root [$block findInst clkbuf_regs_0_clk]
  if {$root eq "NULL"} {
    utl::error FLW 942 "clock balance: no register tree root clkbuf_regs_0_clk"
  }
  set chain {}
  set net [[$root findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match delaybuf_* [$inst getName]] && ![string match clock_balance_* [$inst getName]]} break
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

lassign [clock_means $block $slice_tree] top_mean slice_mean top_count
if {$top_mean < 50.0} {
  utl::error FLW 946 "clock balance: top register arrival $top_mean is not in ps"
}
set step 25.0
utl::info FLW 943 [format "clock balance: top registers %.1f ps (%d), slice flops %.1f ps, root chain %d buffers" \
  $top_mean $top_count $slice_mean [llength [root_chain $block]]]

set added 0
set removed 0
for {set round 0} {$round < 20} {incr round} {
  set offset [expr {$slice_mean - $top_mean}]
  if {abs($offset) < $step / 2} break
  if {$offset > 0} {
    set root [$block findInst clkbuf_regs_0_clk]
    set net [[$root findITerm A] getNet]
    set name clock_balance_$added
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set location [$root getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    [$root findITerm A] disconnect
    [$root findITerm A] connect $new_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    incr added
  } else {
    set chain [root_chain $block]
    if {[llength $chain] == 0} {
      utl::warn FLW 944 "clock balance: slice flops still [format %.1f [expr {-$offset}]] ps early with no delay buffer left"
      break
    }
    set buffer [lindex $chain 0]
    set in_net [[$buffer findITerm A] getNet]
    set out_net [[$buffer findITerm Y] getNet]
    foreach load [$out_net getITerms] {
      if {[$load getInst] eq $buffer} continue
      $load disconnect
      $load connect $in_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
    incr removed
  }
  lassign [clock_means $block $slice_tree] top_mean slice_mean top_count
}

utl::info FLW 945 [format "clock balance: %d buffers added, %d removed, top registers %.1f ps, slice flops %.1f ps" \
  $added $removed $top_mean $slice_mean]
