# =============================================================================
# global_place.tcl: port buffers freed, scan chains, supplies after placement
# =============================================================================

# The bank and store port buffers were held through global placement
# (regions.tcl). Repair may size them from here on.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 0
  }
}

# The regions have done their work once global placement has put every
# member in place. The detailed placer's optimizer (DPL-0400) and
# check_placement (a range error) stop on region members, so they go here.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

source [file join $::env(SGE_TOP_FLOW) scan_stitch.tcl]

# Buffers added by timing-driven placement join the supply nets here
global_connect
