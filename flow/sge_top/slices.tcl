# =============================================================================
# slices.tcl: eight slices in a row along the south edge
# =============================================================================

source [file join $::env(SGE_TOP_FLOW) outline.tcl]

set outline [sge_outline $::env(SGE_SLICE_LEF) $::env(SGE_CHANNEL) \
  $::env(SGE_SOUTH_GAP) $::env(SGE_STRIP) $::env(SGE_MARGIN)]
set block [ord::get_db_block]

# The die in config.mk and the slice LEF must agree
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
lassign [dict get $outline die] - - die_width die_height
if {abs([$die xMax] - round($die_width * $dbu)) > 1 || abs([$die yMax] - round($die_height * $dbu)) > 1} {
  utl::error FLW 901 "die [expr {[$die xMax] / double($dbu)}] x [expr {[$die yMax] / double($dbu)}] um does not match the slice outline ($die_width x $die_height um)"
}

# Slices by master
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sge_slice"} {
    lappend slices [$inst getName]
  }
}
if {[llength $slices] != 8} {
  utl::error FLW 902 "expected 8 sge_slice instances, found [llength $slices]: $slices"
}

# u_slice0 west to u_slice7 east, every copy R0, so each slice stands over its
# own bank pins and the vid order runs west to east
set slice 0
foreach site [dict get $outline sites] {
  set name u_slice$slice
  if {$name ni $slices} {
    utl::error FLW 903 "no sge_slice instance named $name"
  }
  place_macro -macro_name $name -location $site -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr slice
}

utl::info FLW 904 "slices placed: pitch [dict get $outline pitch] um, channel [dict get $outline channel] um, strip from [dict get $outline strip_bottom] um"
