# =============================================================================
# clock_tree_check.tcl: clock insertion, skew and slew over both levels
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
set design [setting CHECK_DESIGN sge_top]
set failures 0

proc fail {message} {
  incr ::failures
  say "clock_check: FAIL $message"
}

proc stop {message} {
  say "clock_check: FAIL $message"
  say "CLOCK_CHECK design=$::design corner=$::corner verdict=FAIL cannot_run=1"
  exit 1
}

proc say {line} {
  puts $line
  if {[info exists ::summary]} {
    puts $::summary $line
  }
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set slice_results $root/build/flow/sge_slice/results/asap7/sge_slice/eco
set top_results   $root/build/flow/sge_top/results/asap7/sge_top/eco

set slice_netlist   [setting SLICE_NETLIST      $slice_results/6_final.v]
set slice_spef      [setting SLICE_SPEF         $slice_results/6_final.spef]
set top_netlist     [setting TOP_NETLIST        $top_results/6_final.v]
set top_spef        [setting TOP_SPEF           $top_results/6_final.spef]
set sdc             [setting CHECK_SDC          $root/constraints/${design}_func.sdc]
set out             [setting CHECK_DIR          $root/build/clockcheck]
set insertion_limit [setting INSERTION_LIMIT_PS 595]
set skew_limit      [setting SKEW_LIMIT_PS      100]
set judged_clock    clk
set slice_count     8

file mkdir $out
file delete -force $out/clock_${design}_$corner.ok
set summary [open $out/clock_${design}_$corner.txt w]

# The limits may be tightened from the environment, never relaxed.
if {!([string is double -strict $insertion_limit] && $insertion_limit <= 595
      && [string is double -strict $skew_limit] && $skew_limit <= 100)} {
  stop "INSERTION_LIMIT_PS $insertion_limit and SKEW_LIMIT_PS $skew_limit must be numbers within 595 and 100"
}

source [file join [file dirname [info script]] link_levels.tcl]

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    dict set unannotated [string map {\\ {}} $name] 1
  }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Clock-path slew limits are caught where set_max_transition hands them to
# the timer, so a limit set in any file that the SDC sources is seen.
set clock_slew_limits {}
proc note_slew_limit {command operation} {
  lassign $command name clock rise_fall path_type min_max slew
  if {$path_type eq "clk" && $min_max eq "max"} {
    dict lappend ::clock_slew_limits [get_name $clock] [sta::time_sta_ui $slew]
  }
}
trace add execution ::sta::set_slew_limit_clk enter note_slew_limit

# clock_tree_built stays unset: the port budgets then take the clock alone
# instead of a reference pin, which needs a search of every register and
# leaves clock arrivals unchanged.
if {[catch {read_sdc $sdc} message]} {
  stop "reading $sdc: $message"
}
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Clock network
# -----------------------------------------------------------------------------

proc level_of {name} {
  set head [lindex [split $name /] 0]
  if {$head in $::slices} {
    return $head
  }
  return $::design
}

set buffer_cells {}
proc is_buffer {instance} {
  set cell [get_property $instance ref_name]
  if {![dict exists $::buffer_cells $cell]} {
    set library_cell [get_lib_cells -quiet */$cell]
    dict set ::buffer_cells $cell [expr {$library_cell ne ""
      && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])}]
  }
  return [dict get $::buffer_cells $cell]
}

# Walks from the clock's port through wires and cell arcs that carry the
# clock. A pin with a register or check arc and no onward clock arc is a
# sink, so clock gates are passed and register and SRAM clock pins end the
# walk. Each pin keeps its level and the clock buffers passed in that level.
set sink_roles {{Reg Clk to Q} {Latch En to Q} setup hold recovery removal}
proc walk {clock} {
  set port_pin [lindex [get_property $clock sources] 0]
  set queue [list [list $port_pin $::design 0]]
  set tree {}
  set sinks {}
  set drivers {}
  set entry_pins {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] pin level buffers
    set name [get_full_name $pin]
    if {[dict exists $tree $name]} continue
    dict set tree $name $pin
    set clocked 0
    set onward 0
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      set next [$edge to_pin]
      if {$role in $::sink_roles} {
        set clocked 1
      } elseif {$role eq "wire"} {
        dict set drivers $name 1
        if {$index == 0} {
          lappend entry_pins $next
        }
        if {[sta::is_clock $next]} {
          lappend queue [list $next $level $buffers]
        }
      } elseif {$role eq "combinational" && [sta::is_clock $next]} {
        set onward 1
        set instance [$next instance]
        set next_level [level_of [get_full_name $instance]]
        set next_buffers [expr {($next_level eq $level ? $buffers : 0) + [is_buffer $instance]}]
        lappend queue [list $next $next_level $next_buffers]
      }
    }
    $edges finish
    if {$clocked && !$onward} {
      set sink_level [level_of $name]
      dict set sinks $name [list $pin $sink_level [expr {$sink_level eq $level ? $buffers : 0}]]
    }
  }
  return [list $port_pin $tree $sinks $drivers $entry_pins]
}

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set clocks [lsort $clocks]
if {$judged_clock ni $clocks} {
  stop "$sdc defines no clock $judged_clock"
}
set networks {}
set owner {}
foreach clock_name $clocks {
  set network [walk [get_clocks $clock_name]]
  dict set networks $clock_name $network
  dict for {name sink} [lindex $network 2] {
    if {[dict exists $owner $name]} {
      fail "$name is reached by both [dict get $owner $name] and $clock_name"
    }
    dict set owner $name $clock_name
  }
}

# Every register clock pin, and both clock pins of each register file, must
# be reached by one clock.
set expected {}
foreach pin [all_registers -clock_pins] {
  dict set expected [get_full_name $pin] 1
}
foreach instance [get_cells -hierarchical -quiet -filter "ref_name =~ fakeregfile_*"] {
  set cell [get_property $instance ref_name]
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    set library_pin [get_lib_pins */$cell/[get_property $pin lib_pin_name]]
    if {[get_property $library_pin is_clock]} {
      dict set expected [get_full_name $pin] 1
    }
  }
}

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

# Skew is taken late against late and early against early. The spread from
# the 5% late derate to the 5% early one is OCV margin, which the timing
# checks already hold, not a property of the tree.
set stats {}
proc tally {key name late early} {
  global stats
  if {![dict exists $stats $key]} {
    dict set stats $key [dict create sinks 0 unbuilt 0 late_max -1e30 late_min 1e30 \
      early_max -1e30 early_min 1e30 latest {} earliest {}]
  }
  set entry [dict get $stats $key]
  dict incr entry sinks
  if {$late > [dict get $entry late_max]} {
    dict set entry late_max $late
    dict set entry latest $name
  }
  if {$late < [dict get $entry late_min]} {
    dict set entry late_min $late
    dict set entry earliest $name
  }
  dict set entry early_max [expr {max([dict get $entry early_max], $early)}]
  dict set entry early_min [expr {min([dict get $entry early_min], $early)}]
  dict set stats $key $entry
}

set sink_file [open $out/clock_${design}_${corner}_sinks.txt w]
puts $sink_file [format "%-9s %-9s %9s %9s %7s  %s" clock level late_ps early_ps buffers pin]
set no_arrival {}
foreach clock_name $clocks {
  lassign [dict get $networks $clock_name] port_pin tree sinks
  set port_late  [get_property $port_pin arrival_max_rise]
  set port_early [get_property $port_pin arrival_min_rise]
  dict for {name sink} $sinks {
    lassign $sink pin level buffers
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set arriving {}
    foreach clock [get_property $pin clocks] {
      lappend arriving [get_name $clock]
    }
    if {![string is double -strict $late] || ![string is double -strict $early]
        || abs($late) > 1e6 || abs($early) > 1e6 || $arriving ne [list $clock_name]} {
      lappend no_arrival $name
      continue
    }
    set late  [expr {$late - $port_late}]
    set early [expr {$early - $port_early}]
    puts $sink_file [format "%-9s %-9s %9.1f %9.1f %7d  %s" $clock_name $level $late $early $buffers $name]
    set groups [list $level all]
    if {$level in $slices} {
      lappend groups slices
    }
    if {[string match fakeregfile_* [get_property [$pin instance] ref_name]]} {
      lappend groups srams
    }
    foreach group $groups {
      tally [list $clock_name $group] $name $late $early
      if {$buffers == 0} {
        dict update stats [list $clock_name $group] entry {
          dict incr entry unbuilt
        }
      }
    }
  }
}
close $sink_file

dict for {name found} $expected {
  if {![dict exists $owner $name]} {
    lappend no_arrival $name
  }
}

# -----------------------------------------------------------------------------
# Clock-tree slew
# -----------------------------------------------------------------------------

set slew_worst {}
set slew_over {}
set unannotated_tree {}
foreach clock_name $clocks {
  lassign [dict get $networks $clock_name] port_pin tree sinks drivers
  set limit {}
  if {[dict exists $clock_slew_limits $clock_name]} {
    set limit [tcl::mathfunc::min {*}[dict get $clock_slew_limits $clock_name]]
  }
  set worst [list -1 {}]
  dict for {name pin} $tree {
    if {[dict exists $unannotated $name] && [dict exists $drivers $name]} {
      lappend unannotated_tree $name
    }
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew $name]
    }
    if {$limit ne "" && $slew > $limit} {
      lappend slew_over [list $slew $name $limit]
    }
  }
  dict set slew_worst $clock_name [concat $worst [list $limit [dict size $tree]]]
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

say "clock_check: $design at $corner ($tag Liberty), $sdc, propagated clocks, rise edge, ps from the clock edge at the port with the SDC driving cell"
say "clock_check: netlists [join $netlists {, }]"
say "clock_check: parasitics [join $spefs {, }][expr {[llength $slices] ? " (slice SPEF on each of [join $slices {, }])" : ""}]"

set groups [concat [list $design] $slices [expr {[llength $slices] ? "slices" : ""}] srams all]
foreach clock_name $clocks {
  say ""
  say "clock $clock_name[expr {$clock_name eq $judged_clock ? "" : " (reported, not judged)"}]"
  say [format "%-9s %7s %8s %10s %10s %10s %10s %10s %10s" \
    level sinks unbuilt "late max" "late min" "late skew" "early max" "early min" "early skew"]
  foreach group $groups {
    set key [list $clock_name $group]
    if {![dict exists $stats $key]} {
      if {$clock_name eq $judged_clock} {
        say [format "%-9s %7d" $group 0]
      }
      continue
    }
    set entry [dict get $stats $key]
    dict with entry {
      say [format "%-9s %7d %8d %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" $group $sinks $unbuilt \
        $late_max $late_min [expr {$late_max - $late_min}] \
        $early_max $early_min [expr {$early_max - $early_min}]]
    }
  }
  if {[dict exists $stats [list $clock_name all]]} {
    set entry [dict get $stats [list $clock_name all]]
    say [format "latest    %9.1f  %s" [dict get $entry late_max] [dict get $entry latest]]
    say [format "earliest  %9.1f  %s" [dict get $entry late_min] [dict get $entry earliest]]
  }
  lassign [dict get $slew_worst $clock_name] slew pin limit pins
  say [format "slew      %9.1f  %s (worst of %d clock-tree pins)" $slew $pin $pins]
  lassign [dict get $networks $clock_name] port_pin tree sinks drivers entry_pins
  set port_net 0
  foreach pin $entry_pins {
    set port_net [expr {max($port_net, [get_property $pin arrival_max_rise] - [get_property $port_pin arrival_max_rise])}]
  }
  say [format "port net  %9.1f  late, from %s to its first cells, SDC driving cell included" $port_net [get_full_name $port_pin]]
}
say ""

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {[llength $no_arrival]} {
  fail "[llength $no_arrival] register or SRAM clock pins have no arrival of one clock, first: [join [lrange [lsort $no_arrival] 0 9] {, }]"
}
if {[llength $unannotated_tree]} {
  fail "[llength $unannotated_tree] clock-tree pins drive nets without parasitics, first: [join [lrange [lsort $unannotated_tree] 0 9] {, }]"
}

foreach clock_name $clocks {
  foreach group [concat [list $design] $slices] {
    set key [list $clock_name $group]
    if {![dict exists $stats $key]} continue
    set unbuilt [dict get $stats $key unbuilt]
    if {$unbuilt} {
      fail "$group has no $clock_name tree: $unbuilt of [dict get $stats $key sinks] sinks pass no clock buffer of $group"
    }
  }
}

foreach group [concat [list $design] $slices] {
  if {![dict exists $stats [list $judged_clock $group]]} {
    fail "$group has no $judged_clock sink"
  }
}

set verdict_fields ""
if {[dict exists $stats [list $judged_clock all]]} {
  set entry [dict get $stats [list $judged_clock all]]
  set insertion  [dict get $entry late_max]
  set late_skew  [expr {$insertion - [dict get $entry late_min]}]
  set early_skew [expr {[dict get $entry early_max] - [dict get $entry early_min]}]
  set skew       [expr {max($late_skew, $early_skew)}]
  if {$insertion > $insertion_limit} {
    fail [format "%s insertion %.1f ps at %s, limit %s ps" $judged_clock $insertion [dict get $entry latest] $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fail [format "%s skew %.1f ps (late %.1f, early %.1f), limit %s ps" $judged_clock $skew $late_skew $early_skew $skew_limit]
  }
  set verdict_fields [format "sinks=%d insertion_ps=%.1f min_arrival_ps=%.1f skew_ps=%.1f late_skew_ps=%.1f early_skew_ps=%.1f" \
    [dict get $entry sinks] $insertion [dict get $entry late_min] $skew $late_skew $early_skew]
  if {[dict exists $stats [list $judged_clock $design]]} {
    append verdict_fields " own_sinks=[dict get $stats [list $judged_clock $design] sinks]"
  }
  if {[dict exists $stats [list $judged_clock slices]]} {
    append verdict_fields " slice_sinks=[dict get $stats [list $judged_clock slices] sinks]"
  }
} else {
  fail "$judged_clock reaches no sink"
}

foreach clock_name $clocks {
  lassign [dict get $slew_worst $clock_name] slew pin limit pins
  if {$limit eq ""} {
    say "clock_check: $sdc sets no clock-path slew limit on $clock_name, so its clock-tree slew is not judged"
    append verdict_fields [format " %s_slew_ps=%.1f %s_slew_limit=none" $clock_name $slew $clock_name]
  } else {
    append verdict_fields [format " %s_slew_ps=%.1f %s_slew_limit_ps=%.1f" $clock_name $slew $clock_name $limit]
  }
  if {$clock_name ne $judged_clock && [dict exists $stats [list $clock_name all]]} {
    set entry [dict get $stats [list $clock_name all]]
    append verdict_fields [format " %s_sinks=%d %s_insertion_ps=%.1f %s_skew_ps=%.1f" \
      $clock_name [dict get $entry sinks] $clock_name [dict get $entry late_max] \
      $clock_name [expr {max([dict get $entry late_max] - [dict get $entry late_min],
                             [dict get $entry early_max] - [dict get $entry early_min])}]]
  }
}
if {[llength $slew_over]} {
  set worst {}
  foreach over [lrange [lsort -real -decreasing -index 0 $slew_over] 0 9] {
    lappend worst [format "%s %.1f ps (limit %.1f)" [lindex $over 1] [lindex $over 0] [lindex $over 2]]
  }
  fail "[llength $slew_over] clock-tree pins over their clock-path slew limit, worst: [join $worst {, }]"
}

set verdict [expr {$failures ? "FAIL" : "PASS"}]
say "CLOCK_CHECK design=$design corner=$corner clock=$judged_clock $verdict_fields runtime_s=[expr {[clock seconds] - $start_time}] verdict=$verdict"
close $summary
if {$failures} {
  exit 1
}
close [open $out/clock_${design}_$corner.ok w]
