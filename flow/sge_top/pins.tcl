# =============================================================================
# pins.tcl: sge_top pin order by interface and edge
# =============================================================================

# ORFS sources this hook inside a procedure, so the state that the procedures
# below share is kept in the namespace sge_pins.
namespace eval sge_pins {
  variable block  [ord::get_db_block]
  variable dbu    [$block getDbUnitsPerMicron]
  variable die    [$block getDieArea]
  variable width  [expr {[$die xMax] / double($dbu)}]
  variable height [expr {[$die yMax] / double($dbu)}]

  variable vertical_layer   M5
  variable horizontal_layer M4
  variable track_offset     0.012
  variable track_pitch      0.048
  variable depth            0.192
  variable placed           {}

  variable slices {}
  for {set slice 0} {$slice < 8} {incr slice} {
    set inst [$block findInst u_slice$slice]
    if {$inst eq "NULL" || ![$inst isPlaced]} {
      utl::error FLW 912 "u_slice$slice is missing or not placed"
    }
    lappend slices $inst
  }
  variable slice_master [[lindex $slices 0] getMaster]
}

proc sge_pins::on_track {coordinate} {
  variable track_offset
  variable track_pitch
  return [expr {$track_offset + round(($coordinate - $track_offset) / $track_pitch) * $track_pitch}]
}

proc sge_pins::bus_bits {name} {
  variable block
  set found {}
  foreach term [$block getBTerms] {
    set term_name [$term getName]
    if {$term_name eq $name} {
      return [list $name]
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $term_name -> base bit] && $base eq $name} {
      lappend found [list $bit $term_name]
    }
  }
  if {![llength $found]} {
    utl::error FLW 911 "no port $name"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc sge_pins::lane_bits {name lane lane_width} {
  set first [expr {$lane * $lane_width}]
  return [lrange [bus_bits $name] $first [expr {$first + $lane_width - 1}]]
}

proc sge_pins::place {pin edge position {layer ""}} {
  variable vertical_layer
  variable horizontal_layer
  variable depth
  variable width
  variable height
  variable placed
  switch $edge {
    north { set location [list $position $height] }
    south { set location [list $position 0] }
    west  { set location [list 0 $position] }
    east  { set location [list $width $position] }
  }
  if {$edge in {north south}} {
    if {$layer eq ""} { set layer $vertical_layer }
    set size [list 0.024 $depth]
  } else {
    if {$layer eq ""} { set layer $horizontal_layer }
    set size [list $depth 0.024]
  }
  place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
  lappend placed $pin
}

proc sge_pins::place_row {pins edge start step} {
  set position $start
  foreach pin $pins {
    place $pin $edge [on_track $position]
    set position [expr {$position + $step}]
  }
}

proc sge_pins::centred_row {pins edge centre step} {
  place_row $pins $edge [expr {$centre - ([llength $pins] - 1) * $step / 2.0}] $step
}

proc sge_pins::slice_centre {slice} {
  variable slices
  variable dbu
  set box [[lindex $slices $slice] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

# Lane groups use every eighth M5 track, the centre group every fourth, so
# that it fits between lanes 3 and 4, and the side edges every fifth M4
# track. The gaps leave room for the first via of each pin.
set north_step  [expr {8 * $sge_pins::track_pitch}]
set centre_step [expr {4 * $sge_pins::track_pitch}]
set side_step   [expr {5 * $sge_pins::track_pitch}]

# -----------------------------------------------------------------------------
# South edge: bank ports under their slices
# -----------------------------------------------------------------------------

# Bank k bit j faces pin j of u_slice<k>, so the top's wire is a vertical stub
# in the gap under the slice. The stub runs on the layer of the slice's pin.
foreach name {bank_req_valid bank_req_ready bank_req_addr bank_rsp_valid bank_rsp_data} {
  set bits [sge_pins::bus_bits $name]
  set bank_width [expr {[llength $bits] / 8}]
  foreach pin $bits {
    regexp {\[([0-9]+)\]$} $pin -> index
    set slice [expr {$index / $bank_width}]
    set slice_pin [expr {$bank_width == 1 ? $name : "$name\[[expr {$index % $bank_width}]\]"}]

    # The two low address bits are tied in the top and have no slice pin.
    # They stand on the free tracks west of the slice's bank_req_valid pin.
    set shift 0.0
    if {$name eq "bank_req_addr" && $index % $bank_width < 2} {
      set shift [expr {-0.192 * (2 - $index % $bank_width)}]
      set slice_pin bank_req_valid
    }
    set mterm [$sge_pins::slice_master findMTerm $slice_pin]
    if {$mterm eq "NULL"} {
      utl::error FLW 913 "sge_slice has no pin $slice_pin"
    }
    set geometry [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set inst [lindex $sge_pins::slices $slice]
    set origin [lindex [$inst getLocation] 0]
    set x [expr {($origin + ([$geometry xMin] + [$geometry xMax]) / 2) / double($sge_pins::dbu) + $shift}]
    sge_pins::place $pin south $x [[$geometry getTechLayer] getName]
  }
}

# -----------------------------------------------------------------------------
# North edge: index and gathered-vector lanes above their slices
# -----------------------------------------------------------------------------

for {set lane 0} {$lane < 8} {incr lane} {
  set pins [concat \
    [sge_pins::lane_bits idx_data $lane 32] \
    [sge_pins::lane_bits gv_mask  $lane 1] \
    [sge_pins::lane_bits gv_data  $lane 32]]
  sge_pins::centred_row $pins north [sge_pins::slice_centre $lane] $north_step
}

# -----------------------------------------------------------------------------
# North edge: command, handshakes, clock and reset at the centre
# -----------------------------------------------------------------------------

# clk stands on the centre track, where the clock trunk starts. The command
# link lies to its west and the reset and handshakes to its east.
set centre [sge_pins::on_track [expr {$sge_pins::width / 2}]]
sge_pins::place clk north $centre

set west_of_clock [concat [sge_pins::bus_bits cmd_data] cmd_valid cmd_ready]
set east_of_clock [list rst_n idx_valid idx_ready gv_valid gv_ready]
sge_pins::place_row $west_of_clock north [expr {$centre - [llength $west_of_clock] * $centre_step}] $centre_step
sge_pins::place_row $east_of_clock north [expr {$centre + $centre_step}] $centre_step

# -----------------------------------------------------------------------------
# North edge: stretch reserved at the east end
# -----------------------------------------------------------------------------

# The late change moves the 66 store pins here, next to the store capture
# registers. The stretch holds them at the lane step with two steps to spare.
set reserve_start [expr {$sge_pins::width - 68 * $north_step}]
foreach term [$sge_pins::block getBTerms] {
  set box [$term getBBox]
  if {[$box yMax] == [$sge_pins::die yMax] && [$box xMax] / double($sge_pins::dbu) > $reserve_start} {
    utl::error FLW 914 "[$term getName] lies in the reserved north-east stretch"
  }
}

# -----------------------------------------------------------------------------
# East and west edges: beside the strip
# -----------------------------------------------------------------------------

set strip_bottom 0
foreach inst $sge_pins::slices {
  set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax] / double($sge_pins::dbu))}]
}
set strip_centre [expr {($strip_bottom + $sge_pins::height) / 2}]

set store_pins [concat \
  [sge_pins::lane_bits st_valid 0 1] [sge_pins::lane_bits st_addr 0 32] \
  [sge_pins::lane_bits st_valid 1 1] [sge_pins::lane_bits st_addr 1 32]]
sge_pins::centred_row $store_pins east $strip_centre $side_step

set west_pins [concat \
  ring_clk ring_rst_n ring_in_valid [sge_pins::bus_bits ring_in_data] \
  ring_out_valid [sge_pins::bus_bits ring_out_data] \
  scan_en test_mode [sge_pins::bus_bits scan_in] [sge_pins::bus_bits scan_out]]
sge_pins::centred_row $west_pins west $strip_centre $side_step

# -----------------------------------------------------------------------------
# Every port placed exactly once
# -----------------------------------------------------------------------------

set missing {}
foreach term [$sge_pins::block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  if {[$term getName] ni $sge_pins::placed} {
    lappend missing [$term getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 915 "ports without a planned place: $missing"
}
if {[llength $sge_pins::placed] != [llength [lsort -unique $sge_pins::placed]]} {
  utl::error FLW 916 "a port was placed twice"
}

# Neighbouring pins of one edge stand at least two tracks apart
set positions [dict create]
foreach term [$sge_pins::block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  if {[$box yMax] == [$sge_pins::die yMax] || [$box yMin] == [$sge_pins::die yMin]} {
    dict lappend positions "[$box yMin] x" [list [$box xMin] [$term getName]]
  } else {
    dict lappend positions "[$box xMin] y" [list [$box yMin] [$term getName]]
  }
}
set least [expr {round(2 * $sge_pins::track_pitch * $sge_pins::dbu)}]
dict for {edge entries} $positions {
  set entries [lsort -integer -index 0 $entries]
  for {set index 1} {$index < [llength $entries]} {incr index} {
    lassign [lindex $entries [expr {$index - 1}]] first first_name
    lassign [lindex $entries $index] second second_name
    if {$second - $first < $least} {
      utl::error FLW 918 "pins $first_name and $second_name stand [expr {($second - $first) / double($sge_pins::dbu)}] um apart"
    }
  }
}
utl::info FLW 917 "[llength $sge_pins::placed] pins placed"
