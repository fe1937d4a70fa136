# =============================================================================
# eco_cell_changes.tcl: cells added or moved by the late change
# =============================================================================

set start_time [clock seconds]
set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set base_odb [setting ECO_BASE_ODB $root/build/flow/sge_top/results/asap7/sge_top/eco/6_final.odb]
set eco_odb  [setting ECO_ODB      $root/build/flow/sge_top/results/asap7/sge_top/eco_late/6_final.odb]
set out      [setting CHECK_DIR    $root/build/eco_checks]
set limit    [setting ECO_CHANGE_LIMIT_PCT 4]

file mkdir $out
file delete -force $out/cell_changes.ok
set summary [open $out/cell_changes.txt w]

proc say {line} {
  puts $line
  puts $::summary $line
}

proc stop {message} {
  say "cell_changes: FAIL $message"
  say "ECO_CELLS verdict=FAIL cannot_run=1"
  exit 1
}

# The limit may be tightened from the environment, never relaxed
if {![string is double -strict $limit] || $limit > 4 || $limit < 0} {
  stop "ECO_CHANGE_LIMIT_PCT $limit must be a number from 0 to 4"
}
foreach file [list $base_odb $eco_odb] {
  if {![file readable $file]} {
    stop "missing database $file"
  }
}
if {[file normalize $base_odb] eq [file normalize $eco_odb]} {
  stop "the base and the ECO database are the same file"
}

# -----------------------------------------------------------------------------
# Cells of each database
# -----------------------------------------------------------------------------

# Fill, decap and tap cells carry no logic and the ECO rewrites the fill, so
# they are not counted. The slices are counted like any other cell.
proc is_counted {master} {
  if {[$master isFiller]} {
    return 0
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    return 0
  }
  return [expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc cells_of {path} {
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message]} {
    stop "reading $path: $message"
  }
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    stop "$path holds no block"
  }
  set block [$chip getBlock]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_counted $master]} continue
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  set name [$block getName]
  odb::dbDatabase_destroy $database
  return [list $name $cells]
}

lassign [cells_of $base_odb] base_name base
lassign [cells_of $eco_odb]  eco_name  eco
if {$base_name ne $eco_name} {
  stop "the base holds $base_name and the ECO database $eco_name"
}
if {![dict size $base]} {
  stop "$base_odb holds no counted cell"
}
foreach {name cells} [list base $base eco $eco] {
  dict for {cell fields} $cells {
    if {[lindex $fields 3] ni {PLACED FIRM LOCKED COVER}} {
      stop "$name cell $cell is [lindex $fields 3], not placed"
    }
  }
}

# -----------------------------------------------------------------------------
# Changes
# -----------------------------------------------------------------------------

set added {}
set moved {}
set resized {}
set removed {}
dict for {cell fields} $eco {
  if {![dict exists $base $cell]} {
    lappend added $cell
    continue
  }
  lassign [dict get $base $cell] master location orient
  lassign $fields new_master new_location new_orient
  if {$location ne $new_location || $orient ne $new_orient} {
    lappend moved $cell
  }
  if {$master ne $new_master} {
    lappend resized $cell
  }
}
dict for {cell fields} $base {
  if {![dict exists $eco $cell]} {
    lappend removed $cell
  }
}

set listing [open $out/cell_changes_list.txt w]
foreach {kind cells} [list added $added moved $moved resized $resized removed $removed] {
  foreach cell [lsort $cells] {
    puts $listing "$kind $cell"
  }
}
close $listing

set count [dict size $base]
set changed [expr {[llength $added] + [llength $moved]}]
set share [expr {100.0 * $changed / $count}]

say "cell_changes: base $base_odb, ECO $eco_odb"
say [format "cell_changes: %d cells in the base (fill, decap and taps aside), %d added, %d moved, %d resized, %d removed" \
  $count [llength $added] [llength $moved] [llength $resized] [llength $removed]]
say [format "cell_changes: added or moved %d, %.2f%% of the base, limit %s%%" $changed $share $limit]

set verdict PASS
if {$share > $limit} {
  set verdict FAIL
  say [format "cell_changes: FAIL %.2f%% of the cells added or moved, over %s%%" $share $limit]
}
say [format "ECO_CELLS base_cells=%d added=%d moved=%d resized=%d removed=%d share_pct=%.3f limit_pct=%s runtime_s=%d verdict=%s" \
  $count [llength $added] [llength $moved] [llength $resized] [llength $removed] $share $limit \
  [expr {[clock seconds] - $start_time}] $verdict]
close $summary
if {$verdict ne "PASS"} {
  exit 1
}
close [open $out/cell_changes.ok w]
