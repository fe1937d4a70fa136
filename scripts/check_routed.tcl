# =============================================================================
# check_routed.tcl: slice utilization and slice channels after routing
# =============================================================================

# openroad -no_init -exit scripts/check_routed.tcl, with CHECK_ODB set to the
# routed database of sge_slice or sge_top (6_final.odb).

set failures 0
set checked  0

proc fail {check message} {
  global failures
  incr failures
  puts "check_routed: FAIL $check: $message"
}

proc pass {check message} {
  global checked
  incr checked
  puts "check_routed: pass $check: $message"
}

proc stop {message} {
  puts "check_routed: FAIL $message"
  puts "check_routed: cannot run, so the layout is not accepted"
  exit 1
}

if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  stop "CHECK_ODB is not set or not readable"
}
if {[catch {read_db $::env(CHECK_ODB)} message]} {
  stop "reading $::env(CHECK_ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$::env(CHECK_ODB) holds no block"
}
set design [$block getName]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
puts "check_routed: $design from $::env(CHECK_ODB)"

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# -----------------------------------------------------------------------------
# Stage
# -----------------------------------------------------------------------------

set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
if {$signal_nets == 0} {
  stop "no signal net in $design"
}
if {$routed_nets < $signal_nets} {
  fail stage "$routed_nets of $signal_nets signal nets carry routed wires, so the figures below are not final"
} else {
  pass stage "all $signal_nets signal nets carry routed wires"
}

# -----------------------------------------------------------------------------
# Slice utilization
# -----------------------------------------------------------------------------

# Standard cells, taps and SRAMs over the core. Fillers and decaps (class
# CORE SPACER) only close the rows, so they stay out.
if {$design eq "sge_slice"} {
  set low  50.0
  set high 54.0
  set areas [dict create cells 0.0 taps 0.0 macros 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {$type eq "CORE_WELLTAP"} {
      dict set areas taps [expr {[dict get $areas taps] + $area}]
    } else {
      dict set areas cells [expr {[dict get $areas cells] + $area}]
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
  if {$core_area <= 0 || [dict get $areas cells] == 0} {
    stop "no standard cells or no core in $design"
  }
  set utilization [expr {100.0 * $used / $core_area}]
  set figures [format "%.1f%% (cells %.0f, taps %.0f, SRAMs %.0f of %.0f um2)" $utilization \
    [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] $core_area]
  if {$utilization < $low || $utilization > $high} {
    fail utilization "$figures, band [format %.0f $low]% to [format %.0f $high]%"
  } else {
    pass utilization "$figures, band [format %.0f $low]% to [format %.0f $high]%"
  }
}

# -----------------------------------------------------------------------------
# Channels between slices
# -----------------------------------------------------------------------------

if {$design eq "sge_top"} {
  set limit 10.0
  set row {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sge_slice"} {
      lappend row [list [[$inst getBBox] xMin] $inst]
    }
  }
  if {[llength $row] != 8} {
    stop "[llength $row] sge_slice instances found, 8 expected"
  }
  set row [lsort -integer -index 0 $row]
  for {set index 1} {$index < [llength $row]} {incr index} {
    set west [lindex $row [expr {$index - 1}] 1]
    set east [lindex $row $index 1]
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set pair "[$west getName] to [$east getName]"
    set width [um [expr {[$east_box xMin] - [$west_box xMax]}]]
    set overlap_y [expr {min([$west_box yMax], [$east_box yMax]) - max([$west_box yMin], [$east_box yMin])}]
    if {$overlap_y <= 0} {
      fail channel "$pair do not face each other"
    } elseif {$width < 0 || $width > $limit} {
      fail channel [format "%s: %.3f um, limit %.0f um" $pair $width $limit]
    } else {
      pass channel [format "%s: %.3f um" $pair $width]
    }
  }
}

if {$design ni {sge_slice sge_top}} {
  stop "no routed targets for $design"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures} {
  puts "check_routed: $design: $failures of [expr {$failures + $checked}] checks FAILED"
  exit 1
}
puts "check_routed: $design: all $checked checks passed"
exit 0
