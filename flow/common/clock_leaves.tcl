# ============================================================================
# clock_leaves.tcl: clock leaf splits and leaf buffer moves
# ============================================================================

namespace eval clock_leaves {

    # Register and register-file clock pins of a net, as {x y iterm}. The
    # tree builder's dummy loads drive nothing and are passed over, and a
    # net that drives another tree cell is no leaf.
    proc sinks {net} {
        set found {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {![$master isSequential] && ![string match fakeregfile* [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        return {}
                    }
                }
                continue
            }
            lassign [$iterm getAvgXY] ok x y
            lappend found [list $x $y $iterm]
        }
        return $found
    }

    # Median cuts along the longer side until each part fits the limit
    proc groups {pins limit} {
        if {[llength $pins] < 2} {
            return [list $pins]
        }
        set xs [lmap pin $pins {lindex $pin 0}]
        set ys [lmap pin $pins {lindex $pin 1}]
        set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$width + $height <= $limit} {
            return [list $pins]
        }
        set sorted [lsort -integer -index [expr {$height > $width ? 1 : 0}] $pins]
        set half [expr {[llength $sorted] / 2}]
        return [concat [groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                       [groups [lrange $sorted $half end] $limit]]
    }

    proc centre {pins} {
        set count [llength $pins]
        set x [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / double($count))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / double($count))}]
        return [list $x $y]
    }

    # A leaf whose register pins span more than the limit (half perimeter,
    # um) is cut, and each part gets a buffer at its centre. Returns the
    # number of buffers added.
    proc split_leaves {tag limit master_name prefix} {
        set block [ord::get_db_block]
        set dbu   [$block getDbUnitsPerMicron]
        set master [[ord::get_db] findMaster $master_name]
        set count 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
            set pins [sinks $net]
            if {[llength $pins] < 2} continue
            set parts [groups $pins [expr {$limit * $dbu}]]
            if {[llength $parts] < 2} continue
            foreach part $parts {
                lassign [centre $part] x y
                set buffer [odb::dbInst_create $block $master ${prefix}_$count]
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                set leaf [odb::dbNet_create $block ${prefix}_${count}_net]
                $leaf setSigType CLOCK
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $leaf
                foreach pin $part {
                    set iterm [lindex $pin 2]
                    $iterm disconnect
                    $iterm connect $leaf
                }
                incr count
            }
            puts "$tag clock leaf [$net getName] cut into [llength $parts] parts"
        }
        puts "$tag $count clock leaf buffers"
        return $count
    }

    # A leaf buffer further than the limit (um, Manhattan) from the centre
    # of its registers is moved to that centre. Returns the number moved.
    proc centre_buffers {tag limit} {
        set block [ord::get_db_block]
        set dbu   [$block getDbUnitsPerMicron]
        set moved 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set pins [sinks $net]
            if {[llength $pins] < 1} continue
            lassign [centre $pins] x y
            lassign [$driver getAvgXY] ok driver_x driver_y
            set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
            if {$distance <= $limit} continue
            lassign [$inst getLocation] left bottom
            $inst setLocation [expr {$left + $x - $driver_x}] [expr {$bottom + $y - $driver_y}]
            $inst setPlacementStatus PLACED
            puts [format "%s leaf buffer %s moved %.1f um to its %d registers" $tag [$inst getName] $distance [llength $pins]]
            incr moved
        }
        puts "$tag $moved leaf buffers moved"
        return $moved
    }
}
