# =============================================================================
# whatif_late_change.tcl: top timing at the late change's port budgets
# =============================================================================

set start_time [clock seconds]
set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database   [setting WHATIF_ODB ""]
set spef       [setting WHATIF_SPEF ""]
set slice_lib  [setting WHATIF_SLICE_LIB ""]
set sdc        [setting WHATIF_SDC $root/constraints/sge_top_func.sdc]
set out        [setting WHATIF_DIR $root/build/whatif]
set label      [setting WHATIF_LABEL [file rootname [file tail $database]]]
set late_ps    [setting WHATIF_BUDGET_PS 590]
set path_limit 5000

file mkdir $out
file delete -force $out/whatif_$label.ok
set summary [open $out/whatif_$label.txt w]

proc say {line} {
  puts $line
  puts $::summary $line
}

proc stop {message} {
  say "whatif: FAIL $message"
  say "WHATIF_LATE_CHANGE label=$::label verdict=FAIL cannot_run=1"
  exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

if {$database eq "" || $slice_lib eq ""} {
  stop "WHATIF_ODB and WHATIF_SLICE_LIB must be given"
}
foreach file [concat [list $database $slice_lib $sdc] [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}
if {![string is double -strict $late_ps] || $late_ps < 590} {
  stop "WHATIF_BUDGET_PS $late_ps must be a number of at least 590"
}

# Slow corner only, since the budgets bound setup alone
set lib_dir [file join [setting FLOW_HOME /opt/orfs/flow] platforms/asap7/lib/NLDM]
set libraries {}
foreach vt {L R SL} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
}
lappend libraries $slice_lib
suppress_message STA 1212
foreach library $libraries {
  if {![file readable $library]} {
    stop "missing Liberty $library"
  }
  read_liberty $library
}

if {[catch {read_db $database} message]} {
  stop "reading $database: $message"
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------

proc read_parasitics {} {
  if {$::spef eq ""} {
    return
  }
  set divider [lindex [exec grep -m1 DIVIDER $::spef] 1]
  sta::set_path_divider $divider
  set failed [catch {read_spef $::spef} message]
  sta::set_path_divider /
  if {$failed} {
    stop "reading $::spef: $message"
  }
}

# A routed database is timed on its extracted wires and built tree. A placed
# one has an ideal clock and the placement estimate of every wire.
if {$spef ne ""} {
  set parasitics spef
  set ::clock_tree_built 1
  read_parasitics
} else {
  set parasitics placement
  set ::clock_tree_built 0
  source [file join [setting FLOW_HOME /opt/orfs/flow] platforms/asap7/setRC.tcl]
  estimate_parasitics -placement
}

if {[catch {read_sdc $sdc} message]} {
  stop "reading $sdc: $message"
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The SDC's set_load comes after the first read, and the timer keeps each
# net's reduced model until the SPEF is read again.
read_parasitics

if {![info exists ::on_clk]} {
  stop "$sdc leaves no on_clk (the port budgets' clock and reference pin)"
}

# The reference pin's own clock arrival, against which the budgets count
set reference "ideal clock"
set reference_index [lsearch -exact $::on_clk -reference_pin]
if {$reference_index >= 0} {
  set reference_pin [lindex $::on_clk [expr {$reference_index + 1}]]
  set reference [format "reference pin %s, clock at %.1f ps late and %.1f ps early" \
    [get_full_name $reference_pin] [get_property $reference_pin arrival_max_rise] \
    [get_property $reference_pin arrival_min_rise]]
}

# -----------------------------------------------------------------------------
# Port groups
# -----------------------------------------------------------------------------

# name, direction, base budget (ps), ports, expected count
set groups {
  cmd_in  input  470 {cmd_valid cmd_data[*]}           97
  cmd_out output 470 {cmd_ready}                       1
  idx_in  input  470 {idx_valid idx_data[*]}           257
  idx_out output 470 {idx_ready}                       1
  gv_in   input  470 {gv_ready}                        1
  gv_out  output 470 {gv_valid gv_data[*] gv_mask[*]}  265
  st_in   input  530 {st_valid[*] st_addr[*]}          66
}
foreach {group direction base patterns expected} $groups {
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] != $expected} {
    stop "group $group: [llength $ports] ports match $patterns, expected $expected"
  }
  dict set group_ports $group $ports
}

# Worst slack per endpoint of the paths from or to the group's ports
proc group_ends {group direction} {
  set ports [dict get $::group_ports $group]
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $ports -path_delay max -group_path_count $::path_limit \
      -endpoint_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to $ports -path_delay max -group_path_count $::path_limit \
      -endpoint_path_count 1 -sort_by_slack]
  }
  set ends {}
  foreach path $paths {
    set name  [get_full_name [$path pin]]
    set slack [sta::time_sta_ui [$path slack]]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
      dict set ends $name $slack
    }
  }
  if {[llength $paths] >= $::path_limit} {
    stop "group $group: $::path_limit paths or more, so endpoints may be missed"
  }
  return $ends
}

proc tally {ends} {
  set worst 1e30
  set failing 0
  set total 0.0
  dict for {name slack} $ends {
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
  }
  return [list [dict size $ends] $worst $failing $total]
}

proc measure {stage} {
  foreach {group direction base patterns expected} $::groups {
    set ends [group_ends $group $direction]
    if {![dict size $ends]} {
      stop "group $group: no timed path $stage"
    }
    dict set ::results $stage $group $ends
  }
}

set results {}
measure base

# -----------------------------------------------------------------------------
# Store pins on the north edge
# -----------------------------------------------------------------------------

# The pins go to the reserved north-east stretch, one lane step apart from
# its west end in the east edge's order (pins.tcl reserves 68 steps of
# 0.384 um at the die's east end). Each store port's wire is then estimated
# as a star from the new pin to its loads, with the platform's signal RC,
# and annotated as a pi model and Elmore delays. The routed wire from the
# east pin is no longer timed.
set track_offset 0.012
set track_pitch  0.048
set north_step   [expr {8 * $track_pitch}]
set die          [$block getDieArea]
set width        [expr {[$die xMax] / double($dbu)}]
set height       [expr {[$die yMax] / double($dbu)}]
set reserve_west [expr {$width - 68 * $north_step}]

set store_order {}
foreach store {0 1} {
  lappend store_order "st_valid\[$store\]"
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend store_order "st_addr\[[expr {32 * $store + $bit}]\]"
  }
}

set rc_file [file join [setting FLOW_HOME /opt/orfs/flow] platforms/asap7/setRC.tcl]
set handle [open $rc_file r]
set rc_text [read $handle]
close $handle
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> r_per_um c_per_um]} {
  stop "no set_wire_rc -signal line in $rc_file"
}

# Liberty units (kohm, fF, ps on ASAP7) throughout
set r_scale [sta::unit_scale resistance]
set c_scale [sta::unit_scale capacitance]
set t_scale [sta::unit_scale time]

set position [expr {$reserve_west + $north_step}]
set moved 0
set east_length  0.0
set north_length 0.0
set store_file [open $out/whatif_${label}_store_pins.txt w]
puts $store_file [format "%-14s %9s %9s %9s %5s %9s %9s %9s" port east_x east_y north_x loads east_um north_um shift_ps]
foreach port_name $store_order {
  set term [$block findBTerm $port_name]
  if {$term eq "NULL"} {
    stop "no port $port_name in $database"
  }
  set box [$term getBBox]
  set east_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set east_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set north_x [expr {$track_offset + round(($position - $track_offset) / $track_pitch) * $track_pitch}]
  set position [expr {$position + $north_step}]

  set net [$term getNet]
  set loads {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  set from_east 0.0
  set from_north 0.0
  set wire_cap 0.0
  set pin_cap 0.0
  set elmore {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      stop "load [$iterm getName] of $port_name has no placed shape"
    }
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set from_east  [expr {$from_east + abs($x - $east_x) + abs($y - $east_y)}]
    set length     [expr {abs($x - $north_x) + abs($y - $height)}]
    set from_north [expr {$from_north + $length}]
    set load_pin [get_pins [$iterm getName]]
    set cell [[$iterm getInst] getMaster]
    set load_cap [get_property [lindex [get_lib_pins */[$cell getName]/[[$iterm getMTerm] getName]] 0] capacitance]
    lappend elmore $load_pin $length $load_cap
    set pin_cap [expr {$pin_cap + $load_cap}]
  }
  set east_length  [expr {$east_length + $from_east}]
  set north_length [expr {$north_length + $from_north}]
  if {![llength $loads]} {
    puts $store_file [format "%-14s %9.3f %9.3f %9.3f %5d" $port_name $east_x $east_y $north_x 0]
    continue
  }

  set first_load [lindex $elmore 0]
  set arrival_before [get_property $first_load arrival_max_rise]
  set resistance [expr {$r_per_um * $from_north}]
  set capacitance [expr {$c_per_um * $from_north}]
  sta::set_pi_model $port_name [expr {max($capacitance / 2, 1e-6)}] [expr {max($resistance, 1e-6)}] \
    [expr {max($capacitance / 2, 1e-6)}]
  foreach {load_pin length load_cap} $elmore {
    set branch_r [expr {$r_per_um * $length}]
    set delay [expr {$branch_r * ($c_per_um * $length / 2 + $load_cap) * $r_scale * $c_scale / $t_scale}]
    sta::set_elmore $port_name [get_full_name $load_pin] [expr {max($delay, 1e-6)}]
  }
  set shift [expr {[get_property $first_load arrival_max_rise] - $arrival_before}]
  dict set arrival_shift $port_name $shift
  puts $store_file [format "%-14s %9.3f %9.3f %9.3f %5d %9.1f %9.1f %9.1f" \
    $port_name $east_x $east_y $north_x [llength $loads] $from_east $from_north $shift]
  incr moved
}
close $store_file
if {$moved != 62} {
  stop "$moved store ports have loads, expected 62 (st_addr\[1:0\] and \[33:32\] are unread)"
}
set shifts [dict values $arrival_shift]
set shift_least [tcl::mathfunc::min {*}$shifts]
set shift_most  [tcl::mathfunc::max {*}$shifts]
if {$shift_least == 0.0 && $shift_most == 0.0} {
  stop "the north-edge wire estimate left every store load's arrival unchanged"
}

# -----------------------------------------------------------------------------
# Late budgets
# -----------------------------------------------------------------------------

# Same clock and reference pin as the SDC's own budgets, so only the -max
# value is replaced.
foreach {group direction base patterns expected} $groups {
  set ports [dict get $group_ports $group]
  if {$direction eq "input"} {
    set_input_delay {*}$::on_clk -max $late_ps $ports
  } else {
    set_output_delay {*}$::on_clk -max $late_ps $ports
  }
}
measure late

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

say "whatif: $label, $database, [expr {$parasitics eq "spef" ? "extracted parasitics $spef, propagated clocks" : "placement parasitics, ideal clocks"}]"
say "whatif: $sdc at SS with the slice view $slice_lib, setup only"
say "whatif: budgets from the mean clock arrival, $reference"
say [format "whatif: store pins moved to the north edge at x %.3f to %.3f um, wires %.1f um from the east pins and %.1f um from the north pins in all" \
  [expr {$reserve_west + $north_step}] [expr {$position - $north_step}] $east_length $north_length]
say [format "whatif: the estimate moves the store loads' arrivals by %.1f to %.1f ps" $shift_least $shift_most]
say ""
say [format "%-8s %-6s %6s %6s %9s %10s %10s %8s %11s" group dir base late endpoints "base wns" "late wns" failing "late tns"]

set failing_groups {}
set fields {}
set misses 0
set ends_file [open $out/whatif_${label}_misses.txt w]
foreach {group direction base patterns expected} $groups {
  lassign [tally [dict get $results base $group]] base_count base_worst base_failing base_total
  lassign [tally [dict get $results late $group]] count worst failing total
  say [format "%-8s %-6s %6d %6d %9d %10.1f %10.1f %8d %11.1f" \
    $group $direction $base $late_ps $count $base_worst $worst $failing $total]
  append fields [format " %s_wns_ps=%.1f %s_failing=%d %s_tns_ps=%.1f %s_base_wns_ps=%.1f" \
    $group $worst $group $failing $group $total $group $base_worst]
  if {$failing} {
    lappend failing_groups $group
    incr misses $failing
  }
  set ranked {}
  dict for {name slack} [dict get $results late $group] {
    if {$slack < 0} {
      lappend ranked [list $slack $name]
    }
  }
  foreach entry [lsort -real -index 0 $ranked] {
    puts $ends_file [format "%-8s %10.1f  %s" $group {*}$entry]
  }
  if {[llength $ranked]} {
    set first [lrange [lsort -real -index 0 $ranked] 0 4]
    say [format "  %s misses at: %s" $group [join [lmap entry $first {format "%s %.1f" [lindex $entry 1] [lindex $entry 0]}] {, }]]
  }
}
close $ends_file
say ""

# Worst paths of each group at the late budgets
foreach {group direction base patterns expected} $groups {
  set ports [dict get $group_ports $group]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  sta::redirect_file_begin $out/whatif_${label}_$group.rpt
  report_checks $side $ports -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1
  sta::redirect_file_end
}

set verdict [expr {$misses ? "MISSES" : "MEETS"}]
say "WHATIF_LATE_CHANGE label=$label parasitics=$parasitics budget_ps=$late_ps failing=$misses\
failing_groups=[expr {[llength $failing_groups] ? [join $failing_groups ,] : "none"}]$fields\
runtime_s=[expr {[clock seconds] - $start_time}] verdict=$verdict"
close $summary
close [open $out/whatif_$label.ok w]
