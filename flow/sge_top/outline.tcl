# =============================================================================
# outline.tcl: sge_top die, core and slice sites from the slice outline
# =============================================================================

# Sourced by the floorplan hooks, and run by tclsh from config.mk:
#   tclsh outline.tcl die|core|sites SLICE_LEF CHANNEL SOUTH_GAP STRIP MARGIN

# Slice origins sit on a 0.432 um step in x, the least common multiple of the
# site (0.054) and the M3 and M5 pitches (0.036, 0.048), so the pins and tracks
# of every copy fall on the top's own tracks.
set sge_grid_x   0.432
set sge_row      0.270
set sge_core_gap 0.540

proc sge_snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc sge_slice_size {lef} {
  set handle [open $lef]
  set text [read $handle]
  close $handle
  if {![regexp {MACRO\s+sge_slice\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "outline: no SIZE for MACRO sge_slice in $lef"
  }
  return [list $width $height]
}

# Returns a dict: width, height, pitch, channel, die, core, sites.
proc sge_outline {lef channel south_gap strip margin} {
  global sge_grid_x sge_row sge_core_gap
  lassign [sge_slice_size $lef] width height

  set pitch [sge_snap_up [expr {$width + $channel}] $sge_grid_x]
  set margin [sge_snap_up $margin $sge_grid_x]
  set south_gap [sge_snap_up $south_gap $sge_row]

  set die_width  [expr {2 * $margin + 7 * $pitch + $width}]
  set die_width  [sge_snap_up $die_width 0.054]
  set die_height [sge_snap_up [expr {$south_gap + $height + $strip}] $sge_row]

  set sites {}
  for {set slice 0} {$slice < 8} {incr slice} {
    lappend sites [list [format %.3f [expr {$margin + $slice * $pitch}]] [format %.3f $south_gap]]
  }

  set die  [list 0 0 [format %.3f $die_width] [format %.3f $die_height]]
  set core [list $sge_core_gap $sge_core_gap \
    [format %.3f [expr {$die_width - $sge_core_gap}]] \
    [format %.3f [expr {$die_height - $sge_core_gap}]]]

  return [dict create width $width height $height pitch $pitch \
    channel [format %.3f [expr {$pitch - $width}]] \
    south_gap $south_gap strip_bottom [format %.3f [expr {$south_gap + $height}]] \
    die $die core $core sites $sites]
}

if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  lassign $argv what lef channel south_gap strip margin
  set outline [sge_outline $lef $channel $south_gap $strip $margin]
  puts [dict get $outline $what]
}
