# =============================================================================
# strip_crossings.tcl: nets that cross vertical cut lines of a placed top
# =============================================================================

# Reads CHECK_ODB and prints, for every cut line x = 0, STEP, 2 x STEP, ...
# um, the number of signal nets whose pins lie on both sides of it, in all
# and inside each unit (nets named under one instance), as
#   crossings: x=<um> all=<n> <unit>=<n> ...
# A net's pins are taken at their instance's centre, and a slice's pins at
# the pin itself. This is the demand that the strip's horizontal tracks
# must carry at each cut (design review C8).

foreach var {CHECK_ODB} {
  if {![info exists ::env($var)]} {
    puts stderr "strip_crossings: $var is not set"
    exit 1
  }
}
set step [expr {[info exists ::env(CUT_STEP)] ? $::env(CUT_STEP) : 25.0}]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts stderr "strip_crossings: no block in $::env(CHECK_ODB)"
  exit 1
}
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set cuts {}
for {set x 0.0} {$x * $dbu < [$die xMax]} {set x [expr {$x + $step}]} {
  lappend cuts $x
}

set spans {}
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set xs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
    } else {
      set box [$inst getBBox]
    }
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  if {[llength $xs] < 2} continue
  set unit [expr {[regexp {^([^/]+)/} [$net getName] -> u] ? $u : "top"}]
  lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $unit]
  incr nets
}
if {$nets == 0} {
  puts stderr "strip_crossings: no signal nets with two pins or more"
  exit 1
}
puts "strip_crossings: $nets nets, cuts every $step um"
foreach x $cuts {
  set all 0
  set per [dict create]
  foreach span $spans {
    lassign $span lo hi unit
    if {$lo < $x && $hi > $x} {
      incr all
      dict incr per $unit
    }
  }
  set line "crossings: x=$x all=$all"
  foreach unit [lsort [dict keys $per]] {
    if {[dict get $per $unit] >= 50} {
      append line " $unit=[dict get $per $unit]"
    }
  }
  puts $line
}
