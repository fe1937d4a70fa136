# ============================================================================
# macros.tcl: SRAM columns of the slice
# ============================================================================

# Two columns flush with the west and east core edges, so that no short row
# is left beside a macro. The data SRAMs sit toward the north and the tag
# SRAMs in the middle. Pins are on each macro's left edge, so the west
# column is mirrored to turn them toward the logic.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# Macro origins snap to 2.16 um, a multiple of both the row height and the
# M4 track pitch, so every SRAM pin lies on an M4 track.
set snap        2.16
set north_band  24.0
set stack_gap   4.32

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# ----------------------------------------------------------------------------
# SRAMs by query
# ----------------------------------------------------------------------------

set data_rams {}
set tag_rams  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    switch -- [$master getName] {
        fakeregfile_128x64 { lappend data_rams [$inst getName] }
        fakeregfile_64x64  { lappend tag_rams  [$inst getName] }
        default { error "macros: unexpected macro [$inst getName] ([$master getName])" }
    }
}
set data_rams [lsort -dictionary $data_rams]
set tag_rams  [lsort -dictionary $tag_rams]
if {[llength $data_rams] != 2 || [llength $tag_rams] != 4} {
    error "macros: expected 2 data and 4 tag SRAMs, found [llength $data_rams] and [llength $tag_rams]"
}

# ----------------------------------------------------------------------------
# Column stacks
# ----------------------------------------------------------------------------

set columns [dict create \
    west [list [lindex $data_rams 0] [lindex $tag_rams 0] [lindex $tag_rams 1]] \
    east [list [lindex $data_rams 1] [lindex $tag_rams 2] [lindex $tag_rams 3]]]

dict for {side names} $columns {
    set top [expr {$core_top - $north_band}]
    foreach name $names {
        set inst   [$block findInst $name]
        set master [$inst getMaster]
        set width  [expr {[$master getWidth]  / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        set y [snap_down [expr {$top - $height}] $snap]
        if {$side eq "west"} {
            set x $core_left
            set orient MY
        } else {
            set x [expr {$core_right - $width}]
            set orient R0
        }
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        puts [format "macros: %-40s %-4s %8.3f %8.3f %s" $name $side $x $y $orient]
        set top [expr {$y - $stack_gap}]
    }
}
