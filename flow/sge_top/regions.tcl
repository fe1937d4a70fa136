# =============================================================================
# regions.tcl: placement region of the store capture registers
# =============================================================================

# Only the store capture registers get a region. They must stay in the
# north-east corner, between the east store pins of the base revision and the
# north-east pins of the late change. Every other unit follows its pins and
# the slices without help.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Strip bottom: the lowest row above the slices
set slice_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sge_slice"} {
    set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
  }
}
set strip_bottom [$core yMax]
foreach row [$block getRows] {
  set bottom [[$row getBBox] yMin]
  if {$bottom >= $slice_top} {
    set strip_bottom [expr {min($strip_bottom, $bottom)}]
  }
}

# North-east corner of the strip, 40 um wide
set corner_width [expr {round(40.0 * $dbu)}]
set region [odb::dbRegion_create $block store_capture]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {[$core xMax] - $corner_width}] $strip_bottom [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region store_capture]

# Capture registers by query: the flops of u_store_sort
set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_store_sort/* $name]} continue
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  $group addInst $inst
  incr members
}
if {$members != 62} {
  utl::error FLW 921 "store capture region: found $members u_store_sort flops, expected 62"
}
utl::info FLW 922 "store capture region: $members flops in the north-east corner"
