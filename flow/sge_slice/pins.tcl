# ============================================================================
# pins.tcl: slice pin plan on the north and south edges
# ============================================================================

# Pins sit on M5 tracks and stay clear of the M5 supply straps, whose
# offset pdngen counts to the centre of the first strap. Strip pins
# are spread over the whole north edge in the group order below, with clk
# alone at the centre. Bank pins are centred on the south edge.

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

set pin_layer     M5
set pin_size      {0.024 0.192}
set track_offset  0.012
set track_pitch   0.048
set edge_margin   1.0
set strap_margin  0.2
set clock_margin  0.5
set bank_pitch    0.192

lassign $::env(SLICE_M5_STRAPS) strap_width strap_spacing strap_pitch strap_offset
set straps [dict create \
    start  [expr {[[$block getCoreArea] xMin] / double($dbu) + $strap_offset - $strap_width / 2}] \
    pitch  $strap_pitch \
    pair   [expr {2 * $strap_width + $strap_spacing}] \
    margin $strap_margin]

# ----------------------------------------------------------------------------
# Pin groups by query
# ----------------------------------------------------------------------------

proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
        if {![llength $found]} {
            error "pins: no port matches $pattern"
        }
        lappend names {*}$found
    }
    return $names
}

set north_groups [list \
    [ports {scan_in[0] scan_out[0] scan_en test_mode rst_n slice_id*}] \
    [ports {land_* rel_* rd_*}] \
    [ports {dist_valid* dist_vid* dist_addr*}] \
    [ports {st_valid* st_addr*}] \
    [ports {grant_* ins_* rf_* fifo_stop arr_credit}] \
    [ports {ret_* mk_* hold xfer_valid freed stat_*}] \
    [ports {scan_in[1] scan_out[1]}]]

set south_group [ports {bank_req_valid bank_req_addr* bank_req_ready bank_rsp_valid bank_rsp_data*}]

# ----------------------------------------------------------------------------
# Free M5 tracks along an edge
# ----------------------------------------------------------------------------

proc on_strap {x straps} {
    dict with straps {
        set phase [expr {fmod($x - $start, $pitch)}]
        if {$phase < 0} {
            set phase [expr {$phase + $pitch}]
        }
        return [expr {$phase > $pitch - $margin || $phase < $pair + $margin}]
    }
}

set clock_x [expr {$track_offset + round(($die_width / 2 - $track_offset) / $track_pitch) * $track_pitch}]
if {[on_strap $clock_x $straps]} {
    error "pins: the centre track at $clock_x um lies on an M5 strap"
}

set free {}
for {set x [expr {$track_offset + ceil(($edge_margin - $track_offset) / $track_pitch) * $track_pitch}]} \
    {$x < $die_width - $edge_margin} {set x [expr {$x + $track_pitch}]} {
    if {[on_strap $x $straps] || abs($x - $clock_x) < $clock_margin} continue
    lappend free $x
}

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

# One empty slot separates neighbouring groups.
set sequence {}
foreach group $north_groups {
    if {[llength $sequence]} {
        lappend sequence ""
    }
    lappend sequence {*}$group
}
set slots [llength $free]
set count [llength $sequence]
if {$count > $slots / 2} {
    error "pins: $count north pins need at least [expr {2 * $count}] free tracks, found $slots"
}

place_pin -pin_name clk -layer $pin_layer -location [list $clock_x $die_height] \
    -pin_size $pin_size -force_to_die_boundary
for {set index 0} {$index < $count} {incr index} {
    set name [lindex $sequence $index]
    if {$name eq ""} continue
    set x [lindex $free [expr {int(round($index * ($slots - 1) / double($count - 1)))}]]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $die_height] \
        -pin_size $pin_size -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

set span  [expr {([llength $south_group] - 1) * $bank_pitch}]
set start [expr {$die_width / 2 - $span / 2}]
set x     [expr {$track_offset + ceil(($start - $track_offset) / $track_pitch) * $track_pitch}]
foreach name $south_group {
    while {[on_strap $x $straps]} {
        set x [expr {$x + $track_pitch}]
    }
    place_pin -pin_name $name -layer $pin_layer -location [list $x 0] \
        -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x + $bank_pitch}]
}

# ----------------------------------------------------------------------------
# Every signal port placed
# ----------------------------------------------------------------------------

foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {![llength [$port getBPins]]} {
        error "pins: port [$port getName] belongs to no group"
    }
}

puts "pins: clk at $clock_x um, $count north slots over [llength $free] free tracks, [llength $south_group] bank pins from $start um"
