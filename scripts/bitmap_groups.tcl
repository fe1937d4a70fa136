# =============================================================================
# bitmap_groups.tcl: nets between the landed bitmap's row groups
# =============================================================================

# Reads CHECK_ODB (a synthesized or placed top) and takes each instance under
# u_emit/g_high[N].u_rows as a member of group N. It prints the nets that
# reach two groups or more, those that reach groups on both sides of the
# middle, and those between the groups and the rest. A second count adds to
# each group every other emitter cell whose fan-out up to the next flops
# reaches that group alone, as a placement region would take it.
if {![info exists ::env(CHECK_ODB)]} {
  puts stderr "bitmap_groups: CHECK_ODB is not set"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts stderr "bitmap_groups: no block in $::env(CHECK_ODB)"
  exit 1
}

# Group members by name
set group_pattern {^u_emit/g_high\\?\[([0-9]+)\\?\]\.u_rows/}
set ::GROUP [dict create]
foreach inst [$block getInsts] {
  if {[regexp $group_pattern [$inst getName] -> high]} {
    dict set ::GROUP [$inst getName] $high
  }
}
set groups [lsort -unique -integer [dict values $::GROUP]]
if {[llength $groups] < 2} {
  puts stderr "bitmap_groups: [llength $groups] row groups under u_emit, two or more expected"
  exit 1
}
set flops 0
dict for {name high} $::GROUP {
  if {[regexp {^(SDF|DFF)} [[[$block findInst $name] getMaster] getName]]} {
    incr flops
  }
}
puts "bitmap_groups: [llength $groups] groups, [dict size $::GROUP] cells, $flops flops"

proc sequential {inst} {
  return [expr {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]}]
}

# Groups reached by an emitter cell's fan-out up to the next flops, X for
# anything else
proc reach {inst} {
  set name [$inst getName]
  if {[info exists ::REACH($name)]} {
    return $::REACH($name)
  }
  set ::REACH($name) X
  set found {}
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
    set net [$out getNet]
    if {[llength [$net getBTerms]]} {
      lappend found X
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      set sink_name [$sink getName]
      if {[dict exists $::GROUP $sink_name]} {
        lappend found [dict get $::GROUP $sink_name]
      } elseif {[sequential $sink]} {
        lappend found X
      } else {
        lappend found {*}[reach $sink]
      }
    }
  }
  set ::REACH($name) [lsort -unique $found]
  return $::REACH($name)
}

proc count {label member half} {
  global block
  set several 0
  set both 0
  set outside 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set reached {}
    set other [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[dict exists $member $name]} {
        lappend reached [dict get $member $name]
      } else {
        set other 1
      }
    }
    set reached [lsort -unique -integer $reached]
    if {[llength $reached] == 0} continue
    if {[llength $reached] > 1} {
      incr several
    }
    if {[lindex $reached 0] < $half && [lindex $reached end] >= $half} {
      incr both
    }
    if {$other} {
      incr outside
    }
  }
  puts "$label: members [dict size $member] nets reaching two groups or more $several,\
        both halves $both, between groups and rest $outside"
}

set half [expr {([lindex $groups end] + 1) / 2}]
count by_instance $::GROUP $half

set widened $::GROUP
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_emit/* $name] || [dict exists $::GROUP $name]} continue
  set reached [reach $inst]
  if {[llength $reached] == 1 && $reached ne "X"} {
    dict set widened $name $reached
  }
}
count with_fan_in $widened $half
