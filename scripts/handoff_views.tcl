# =============================================================================
# handoff_views.tcl: one corner's or one mode's hand-off views
# =============================================================================

set start_time [clock seconds]
set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow common lef_outline.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting HANDOFF_ODB ""]
set design   [setting HANDOFF_DESIGN ""]
set stem     [setting HANDOFF_NAME ""]
set out      [setting HANDOFF_DIR $root/build/handoff]
set corner   [setting HANDOFF_CORNER ""]
set mode     [setting HANDOFF_MODE ""]
set sdc      [setting HANDOFF_SDC ""]
set slice_views [setting HANDOFF_SLICE_VIEWS ""]

proc stop {message} {
  puts "handoff: FAIL $message"
  puts "HANDOFF name=$::stem corner=$::corner mode=$::mode verdict=FAIL cannot_run=1"
  exit 1
}

if {$design ni {sge_top sge_slice}} {
  stop "HANDOFF_DESIGN is '$design', not sge_top or sge_slice"
}
if {$stem eq "" || ($corner eq "") == ($mode eq "")} {
  stop "HANDOFF_NAME and one of HANDOFF_CORNER and HANDOFF_MODE must be given"
}
set corner_tags {slow SS typical TT fast FF}
if {$mode eq "" && ![dict exists $corner_tags $corner]} {
  stop "HANDOFF_CORNER is $corner, not one of slow, typical, fast"
}
foreach file [list $database $sdc] {
  if {![file readable $file]} {
    stop "missing input '$file'"
  }
}
file mkdir $out

# A mode's SDC is written at the slow corner, where its port budgets bind
set tag [dict get $corner_tags [expr {$mode eq "" ? $corner : "slow"}]]
set done $out/${stem}_[expr {$mode eq "" ? $tag : $mode}].ok
file delete -force $done

# -----------------------------------------------------------------------------
# Libraries of the corner
# -----------------------------------------------------------------------------

# Only this corner's libraries are loaded, so that no view takes another
# corner's delays.
set lib_dir [file join [setting FLOW_HOME /opt/orfs/flow] platforms/asap7/lib/NLDM]
set libraries {}
foreach vt {L R SL} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
}
if {$design eq "sge_slice"} {
  lappend libraries $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib
} else {
  lappend libraries [file join $slice_views sge_slice_$tag.lib]
}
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
if {[$block getName] ne $design} {
  stop "$database holds [$block getName], not $design"
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so each corner's SPEF is the same
# extraction, written in that corner's session. A mode reads the slow one.
set spef $out/${stem}_SS.spef
if {$mode eq ""} {
  set spef $out/${stem}_$tag.spef
  set rules [file join [setting FLOW_HOME /opt/orfs/flow] platforms/asap7/rcx_patterns.rules]
  define_process_corner -ext_model_index 0 X
  if {[catch {extract_parasitics -ext_model_file $rules} message]} {
    stop "extraction: $message"
  }
  write_spef $spef
} elseif {![file readable $spef]} {
  stop "missing $spef, written by the slow corner's session"
}

proc read_parasitics {} {
  if {[catch {read_spef $::spef} message]} {
    stop "reading $::spef: $message"
  }
}
read_parasitics

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# write_timing_model would count the clock port's driving cell into every
# arc (25 ps on ASAP7), so a timing view is written without drivers. The
# slice's SDC leaves them out under abstract_view. The top's sets them
# unconditionally, so the command is replaced by an empty one in this
# session. Renaming the timer's own procedure instead breaks it, since it
# then resolves its helpers outside its namespace.
if {$mode eq ""} {
  set abstract_view 1
  proc ::set_driving_cell {args} {}
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop "reading $sdc: $message"
}
set_propagated_clock [all_clocks]
read_parasitics

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

if {$mode ne ""} {
  write_sdc -no_timestamp -digits 4 $out/${stem}_$mode.sdc
  puts "HANDOFF name=$stem mode=$mode sdc=$out/${stem}_$mode.sdc runtime_s=[expr {[clock seconds] - $start_time}] verdict=PASS"
  close [open $done w]
  exit 0
}

write_timing_model -library_name ${stem}_$tag -cell_name $design $out/${stem}_$tag.lib
set written [list $out/${stem}_$tag.lib $spef]

# The abstract and the netlist do not depend on the corner
if {$corner eq "slow"} {
  # Taps, fill and decaps have no signal pin and stay out of the netlist
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      if {!$signal} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$stem.v
  write_abstract_lef -bloat_occupied_layers $out/$stem.lef

  # Each obstruction is widened to the whole outline, as in the slice views
  # that the top is built on.
  if {[catch {lef_obstructions_to_outline $out/$stem.lef} message]} {
    stop $message
  }
  lappend written $out/$stem.v $out/$stem.lef
}

foreach file $written {
  if {![file exists $file] || [file size $file] == 0} {
    stop "$file was not written"
  }
}
puts "HANDOFF name=$stem corner=$corner files=[llength $written] runtime_s=[expr {[clock seconds] - $start_time}] verdict=PASS"
close [open $done w]
