# =============================================================================
# flat_timing.tcl: setup and hold of both levels timed flat
# =============================================================================

set start_time [clock seconds]
set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting CHECK_CORNER slow]
set mode   [setting CHECK_MODE func]
set design [setting CHECK_DESIGN sge_top]

proc say {line} {
  puts $line
  if {[info exists ::summary]} {
    puts $::summary $line
  }
}

proc stop {message} {
  say "flat_timing: FAIL $message"
  say "FLAT_TIMING design=$::design mode=$::mode corner=$::corner status=cannot_run"
  exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set slice_results $root/build/flow/sge_slice/results/asap7/sge_slice/eco
set top_results   $root/build/flow/sge_top/results/asap7/sge_top/eco

set slice_netlist     [setting SLICE_NETLIST     $slice_results/6_final.v]
set slice_spef        [setting SLICE_SPEF        $slice_results/6_final.spef]
set top_netlist       [setting TOP_NETLIST       $top_results/6_final.v]
set top_spef          [setting TOP_SPEF          $top_results/6_final.spef]
set sdc               [setting CHECK_SDC         $root/constraints/${design}_$mode.sdc]
set out               [setting CHECK_DIR         $root/build/flattiming]
set unannotated_limit [setting UNANNOTATED_LIMIT 10]
set path_count        [setting PATH_COUNT        10]
set slice_count       8

file mkdir $out
set stem $out/flat_${design}_${mode}_$corner
file delete -force $stem.ok
set summary [open $stem.txt w]

source [file join [file dirname [info script]] link_levels.tcl]

# Outputs left open (dummy clock loads, unread SRAM bits) have no net to
# annotate, so only drivers with a load are counted.
proc drives_load {pin} {
  set loaded 0
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      set loaded 1
      break
    }
  }
  $edges finish
  return $loaded
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [drives_load $pin]} {
      lappend unannotated $name
    }
  }
}
if {[llength $unannotated] > $unannotated_limit} {
  stop "[llength $unannotated] loaded nets have no parasitics (limit $unannotated_limit), first: [join [lrange $unannotated 0 9] {, }]"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop "reading $sdc: $message"
}
set_propagated_clock [all_clocks]

# The top's SDC holds no register file of its own, so the slice's 10% derate
# on their single typical view is repeated here for the flat design.
if {$design eq "sge_top"} {
  set register_files [get_lib_cells */fakeregfile_*]
  set_timing_derate -early 0.90 -cell_delay $register_files
  set_timing_derate -late  1.10 -cell_delay $register_files
}

say "flat_timing: $design, mode $mode, $corner ($tag Liberty), $sdc, propagated clocks"
say "flat_timing: netlists [join $netlists {, }]"
say "flat_timing: parasitics [join $spefs {, }][expr {[llength $slices] ? " (slice SPEF on each of [join $slices {, }])" : ""}]"
say "flat_timing: [llength $unannotated] loaded nets without parasitics (limit $unannotated_limit)"

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

proc level_of {name} {
  set head [lindex [split $name /] 0]
  if {$head in $::slices} {
    return $head
  }
  return $::design
}

# The path's pins run back from the endpoint through the launch clock tree.
# The data path begins at the last register clock pin, or else at the port.
proc data_pins {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set first 0
  for {set index 0} {$index < [llength $pins]} {incr index} {
    if {[get_property [lindex $pins $index] is_register_clock]} {
      set first $index
    }
  }
  return [lrange $pins $first end]
}

# Levels that the data path passes, in order, such as u_slice3>sge_top
proc levels_of {pins} {
  set levels {}
  foreach pin $pins {
    set level [level_of [get_full_name $pin]]
    if {$level ne [lindex $levels end]} {
      lappend levels $level
    }
  }
  return $levels
}

set figures {}
set missed  {}
foreach {check side} {setup max hold min} {
  set wns        [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns        [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set violations [sta::endpoint_violation_count $side]
  if {$wns < 0.0} {
    lappend missed [format "%s %.1f ps (%d endpoints)" $check $wns $violations]
  }
  append figures [format " %s_wns_ps=%.1f %s_tns_ps=%.1f %s_violations=%d" \
    $check $wns $check $tns $check $violations]

  report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $stem.$check.txt

  set ends [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1]
  set ranked {}
  foreach path_end $ends {
    lappend ranked [list [sta::time_sta_ui [$path_end slack]] $path_end]
  }
  set crossing 0
  set shown 0
  say ""
  say "$check, $path_count worst endpoints (ps; levels that the data path passes)"
  say [format "%9s  %-24s %s" slack levels "startpoint -> endpoint"]
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$path_count - 1}]] {
    lassign $entry slack path_end
    set pins   [data_pins $path_end]
    set levels [levels_of $pins]
    if {[llength $levels] > 1} {
      incr crossing
    }
    incr shown
    say [format "%9.1f  %-24s %s -> %s" $slack [join $levels >] \
      [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
  }
  append figures [format " %s_crossing=%d/%d" $check $crossing $shown]
}
say ""

# A negative setup or hold slack fails the corner.
set status pass
if {[llength $missed]} {
  set status fail
  say "flat_timing: FAIL $design, mode $mode, $corner: [join $missed {, }]"
}

say "flat_timing: paths in $stem.setup.txt and $stem.hold.txt"
say "FLAT_TIMING design=$design mode=$mode corner=$corner$figures unannotated=[llength $unannotated] runtime_s=[expr {[clock seconds] - $start_time}] status=$status"
close $summary
if {$status ne "pass"} {
  exit 1
}
close [open $stem.ok w]
