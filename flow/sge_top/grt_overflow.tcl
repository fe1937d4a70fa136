# =============================================================================
# grt_overflow.tcl: the overflow that global routing left (global_route.tcl)
# =============================================================================
#
# grt_overflow LOG REPORT returns {total_overflow overflowing_gcells}.
# The total is the last figure of the Total row of the router's final
# congestion table in LOG (the router's output). REPORT is its congestion
# report: one entry for each overflowing gcell, written only when one is
# left. No table, an unreadable entry, or an overflow without entries is an
# error, never a zero.

proc grt_overflow { log report } {
    set overflow ""
    set final 0
    foreach line [split $log "\n"] {
        if { [string match "*Final congestion report*" $line] } {
            set final 1
        } elseif { $final && [regexp {^Total\s.*/\s*(-?[0-9]+)\s*$} $line -> count] } {
            set overflow $count
        }
    }
    if { $overflow eq "" } {
        error "grt_overflow: no Total row in the router's final congestion table"
    }
    set entries 0
    if { [file exists $report] } {
        set fh [open $report r]
        while { [gets $fh line] >= 0 } {
            if { [string match "violation type:*" $line] } {
                incr entries
            } elseif { [string match "*comment:*" $line] } {
                if { ![regexp {overflow:(-?[0-9]+)} $line] } {
                    close $fh
                    error "grt_overflow: unreadable congestion entry: $line"
                }
            }
        }
        close $fh
    }
    if { $overflow > 0 && $entries == 0 } {
        error "grt_overflow: overflow $overflow but no entry in $report"
    }
    return [list $overflow $entries]
}
