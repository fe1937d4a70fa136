# =============================================================================
# r28_bitmap_partition.tcl: how local the landed bitmap's logic is (r28)
# =============================================================================

# Reads CHECK_ODB (a top placed or before global placement) and finds each
# u_emit/landed flop's high index, low index and lane by connectivity from
# the landing ports' one-hot flops. For a grouping of the flops by one of
# these, every emitter cell whose fan-out up to the next flops reaches one
# group alone joins that group, as a placement region would take it. It
# prints the nets that reach two groups or more, those that reach groups on
# both sides of the middle group, and those between the groups and the rest.
if {![info exists ::env(CHECK_ODB)]} {
  puts stderr "r28_bitmap_partition: CHECK_ODB is not set"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
proc seq {inst} { return [expr {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]}] }
# For every landed flop: high (from landing_stage_high) and low (from landing_stage_low k and port parity)
proc trace_from {pattern depth} {
  global block
  set res [dict create]
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName] -> a b]} continue
    set frontier {}
    foreach o [$inst getITerms] { if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { lappend frontier [$o getNet] } }
    set seen [dict create]
    for {set d 0} {$d < $depth && [llength $frontier]} {incr d} {
      set next {}
      foreach n $frontier {
        foreach it [$n getITerms] {
          if {[$it isOutputSignal]} continue
          set s [$it getInst]
          if {[seq $s]} { if {[string match {u_emit/landed*} [$s getName]]} { dict lappend res [$s getName] [list $a $b] }; continue }
          foreach o [$s getITerms] { if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { set on [$o getNet]; if {![dict exists $seen [$on getId]]} { dict set seen [$on getId] 1; lappend next $on } } }
        }
      }
      set frontier $next
    }
  }
  return $res
}
set H [trace_from {^u_emit/landing_stage_high\\\[(\d+)\\\]\\\[(\d+)\\\]} 12]
set L [trace_from {^u_emit/landing_stage_low\\\[(\d+)\\\]\\\[(\d+)\\\]} 12]
set info [dict create]
set bad 0
dict for {f v} $H {
  set v [lsort -unique $v]; set w [lsort -unique [dict get $L $f]]
  if {[llength $v] != 1 || [llength $w] != 1} { incr bad; continue }
  lassign [lindex $v 0] p h; lassign [lindex $w 0] p2 k
  if {$p != $p2} { incr bad; continue }
  dict set info $f [list $h [expr {2*$k + $p%2}] [expr {$p/2}]]
}
puts "flops [dict size $info] without one high and low $bad"
if {[dict size $info] != 1024 || $bad != 0} {
  puts stderr "r28_bitmap_partition: expected 1024 landed flops, each with one high and one low"
  exit 1
}
proc r {inst} {
  set k [$inst getName]
  if {[info exists ::R($k)]} { return $::R($k) }
  set ::R($k) X; set found {}
  foreach o [$inst getITerms] {
    if {![$o isOutputSignal] || [$o getNet] eq "NULL"} continue
    set n [$o getNet]; if {[llength [$n getBTerms]]} { lappend found X }
    foreach it [$n getITerms] {
      if {[$it isOutputSignal]} continue
      set s [$it getInst]
      if {[seq $s]} { if {[dict exists $::COL [$s getName]] && [[$it getMTerm] getName] eq "D"} { lappend found [dict get $::COL [$s getName]] } else { lappend found X } } else { lappend found {*}[r $s] }
    }
  }
  set ::R($k) [lsort -unique $found]; return $::R($k)
}
proc evaluate {label keyexpr ncol} {
  global block info
  array unset ::R
  set ::COL [dict create]
  dict for {f v} $info { lassign $v h l lane; dict set ::COL $f [expr $keyexpr] }
  set member [dict create]
  foreach inst [$block getInsts] {
    set n [$inst getName]
    if {![string match u_emit/* $n]} continue
    if {[dict exists $::COL $n]} { dict set member $n [dict get $::COL $n]; continue }
    set c [r $inst]
    if {[llength $c] == 1 && $c ne "X"} { dict set member $n $c }
  }
  set both 0; set withN 0; set span 0
  set half [expr {$ncol/2}]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set cols {}; set hasN 0
    foreach it [$net getITerms] { set n [[$it getInst] getName]; if {[dict exists $member $n]} { lappend cols [dict get $member $n] } else { set hasN 1 } }
    if {[llength [$net getBTerms]]} { set hasN 1 }
    set cols [lsort -unique -integer $cols]
    if {[llength $cols] == 0} continue
    if {[llength $cols] > 1} { incr span }
    if {[lindex $cols 0] < $half && [lindex $cols end] >= $half} { incr both }
    if {$hasN} { incr withN }
  }
  puts "$label: members [dict size $member] nets spanning >1 column $span, crossing the middle $both, nets between members and outside $withN"
}
evaluate by_high {$h} 8
evaluate by_low {$l} 16
evaluate by_lowpair {$l/2} 8
evaluate by_lane {$lane} 8
