# =============================================================================
# scan_stitch.tcl: top's own scan chains by clock and location
# =============================================================================

# Chains 0 to 15 run through the slices and are wired in the RTL. The top's
# own scan flops form chains 16 and 17 on clk and chain 18 on ring_clk. Each
# chain is walked east along its upper band and back west along its lower
# band, so it starts and ends near its west-edge pins without a long return
# wire. SDFH shifts SI into QN inverted, so every chain inverts once a flop.

namespace eval sge_scan {
  variable block [ord::get_db_block]
}

# Clock port behind a flop, through buffers, inverters and clock gates
proc sge_scan::clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  utl::error FLW 931 "scan_stitch: no clock port found behind [$inst getName]"
}

proc sge_scan::port_net {name} {
  variable block
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 932 "scan_stitch: the design has no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc sge_scan::loads {net} {
  return [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
}

# The chain starts behind the port buffer of its scan_in, which drives
# nothing yet.
proc sge_scan::chain_head {name} {
  set net [port_net $name]
  set loads [loads $net]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![llength [loads $output]]} {
        return $output
      }
    }
  } elseif {[llength $loads]} {
    utl::error FLW 933 "scan_stitch: $name already drives [llength $loads] pins"
  }
  return $net
}

# The RTL ties the top's scan outputs low. The tie cell goes, and the port
# buffer (if any) is kept and fed from the chain.
proc sge_scan::chain_tail {name} {
  variable block
  set port [$block findBTerm $name]
  set net [$port getNet]
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set net [$input getNet]
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set sink $input
  } else {
    set sink ""
  }
  if {$driver eq "NULL" || ![string match TIE* [[$driver getMaster] getName]]} {
    utl::error FLW 934 "scan_stitch: $name is not tied off as the RTL leaves it"
  }
  set sink [expr {$sink eq "" ? $port : $sink}]
  $sink disconnect
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  if {$sink ne $port} {
    return $sink
  }

  # A port driven straight from its tie gets a port buffer of its own, placed
  # at the pin for the detailed placer to legalize.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "[string map {\[ _ \] {}} $name]_buffer"]
  set output [odb::dbNet_create $block "[string map {\[ _ \] {}} $name]_buffered"]
  [$buffer findITerm Y] connect $output
  $port connect $output
  set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax], [$pin yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# -----------------------------------------------------------------------------
# Scan flops by clock
# -----------------------------------------------------------------------------

set dbu [$sge_scan::block getDbUnitsPerMicron]
set domains [dict create clk {} ring_clk {}]
foreach inst [$sge_scan::block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 935 "scan_stitch: [$inst getName] is already stitched"
  }
  set root [sge_scan::clock_root $inst]
  if {![dict exists $domains $root]} {
    utl::error FLW 936 "scan_stitch: [$inst getName] is clocked from $root"
  }
  set box [$inst getBBox]
  dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clk flops split north and south into chains 16 and 17
set clk_flops [lsort -integer -decreasing -index 2 [dict get $domains clk]]
set half [expr {[llength $clk_flops] / 2}]
set chains [dict create \
  16 [lrange $clk_flops 0 [expr {$half - 1}]] \
  17 [lrange $clk_flops $half end] \
  18 [dict get $domains ring_clk]]

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

dict for {chain flops} $chains {
  if {![llength $flops]} {
    utl::error FLW 937 "scan_stitch: chain $chain has no flops"
  }

  # Upper band eastward, lower band westward
  set flops [lsort -integer -decreasing -index 2 $flops]
  set split [expr {([llength $flops] + 1) / 2}]
  set order [concat \
    [lsort -integer -increasing -index 1 [lrange $flops 0 [expr {$split - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $flops $split end]]]
  set order [lmap flop $order {lindex $flop 0}]

  # A chain must not end on a synchronizer's first stage, so the last plain
  # flop moves to the end.
  set plain [lsearch -all -not [lmap inst $order {string match *first_stage* [$inst getName]}] 1]
  if {![llength $plain]} {
    utl::error FLW 938 "scan_stitch: chain $chain holds only synchronizer first stages"
  }
  set index [lindex $plain end]
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  set previous [sge_scan::chain_head "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $sge_scan::block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  [sge_scan::chain_tail "scan_out\[$chain\]"] connect $previous

  utl::info FLW 939 "scan_stitch: chain $chain has [llength $order] flops, from scan_in\[$chain\] to scan_out\[$chain\]"
}
