# ============================================================================
# eco_late.tcl: late-change ECO on the routed base top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set objects $::env(OBJECTS_DIR)
file mkdir $reports $objects

proc report_slack {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach {kind path} {setup max hold min} {
            lappend figures ${kind}_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $path]]]
            lappend figures ${kind}_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $path]]]
        }
        puts "eco_late: $label $corner $figures"
    }
    puts "eco_late: $label slew_violations [sta::max_slew_violation_count] capacitance_violations [sta::max_capacitance_violation_count]"
}

# One SPEF serves both corners, but read_spef annotates only the corner
# that it names.
proc read_corner_spef {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc routed_net {net} {
    expr {[$net getSigType] ni {POWER GROUND}
          && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { $iterm getName }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    lsort $pins
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc is_buffer {inst} {
    regexp {^BUF} [[$inst getMaster] getName]
}

# Wall time and resident memory at the end of each step
set ::step_start [clock seconds]
proc step_done {step} {
    set handle [open /proc/self/status r]
    set status [read $handle]
    close $handle
    regexp {VmHWM:\s+(\d+)} $status -> peak
    regexp {VmRSS:\s+(\d+)} $status -> resident
    puts [format "eco_late: step %-10s %5d s, resident %.1f GB, peak so far %.1f GB" $step \
        [expr {[clock seconds] - $::step_start}] [expr {$resident / 1048576.0}] [expr {$peak / 1048576.0}]]
    set ::step_start [clock seconds]
}

# ----------------------------------------------------------------------------
# Routed base
# ----------------------------------------------------------------------------

read_db $::env(ECO_SOURCE)
remove_fillers

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

read_corner_spef [file rootname $::env(ECO_SOURCE)].spef
report_slack before
report_checks -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 -format end \
    > $reports/eco_late_before_setup_ends.rpt
report_checks -path_delay min -scenes fast -group_path_count 50 -endpoint_path_count 1 -format end \
    > $reports/eco_late_before_hold_ends.rpt
step_done load

# ----------------------------------------------------------------------------
# Late-change paths
# ----------------------------------------------------------------------------

set core_inputs  [get_ports {cmd_valid cmd_data* idx_valid idx_data* gv_ready}]
set core_outputs [get_ports {cmd_ready idx_ready gv_valid gv_data* gv_mask*}]
set store_inputs [get_ports {st_valid* st_addr*}]

# Endpoints of the paths to or from the ports whose budgets the change
# tightened, with their worst slack at one corner
proc late_ends {path_delay corner slack_max} {
    set ends [dict create]
    foreach {side ports} [list -from $::core_inputs -from $::store_inputs -to $::core_outputs] {
        foreach path [find_timing_paths $side $ports -path_delay $path_delay -scenes $corner \
                          -group_path_count 5000 -endpoint_path_count 1 -slack_max $slack_max] {
            set name [get_full_name [$path pin]]
            set slack [sta::time_sta_ui [$path slack]]
            if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 0]} {
                dict set ends $name [list $slack [$path pin]]
            }
        }
    }
    return $ends
}

proc report_late {label} {
    set setup [late_ends max slow 0]
    set hold  [late_ends min fast 0]
    set worst_setup 0.0
    dict for {name entry} $setup { set worst_setup [expr {min($worst_setup, [lindex $entry 0])}] }
    set worst_hold 0.0
    dict for {name entry} $hold { set worst_hold [expr {min($worst_hold, [lindex $entry 0])}] }
    puts [format "eco_late: %s late paths setup_failing %d setup_wns_ps %.1f hold_failing %d hold_wns_ps %.1f" \
        $label [dict size $setup] $worst_setup [dict size $hold] $worst_hold]
}

report_late before

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set connections [dict create]
foreach net [$block getNets] {
    if {[routed_net $net]} {
        dict set connections [$net getName] [net_pins $net]
    }
}
set touched [dict create]

# ----------------------------------------------------------------------------
# Frozen clock tree
# ----------------------------------------------------------------------------

# The revision keeps the base tree: its nets, the cells that drive them and
# every sink, slices included, are held so that no repair below resizes,
# moves or buffers them. A resized register would change its leaf's load.
set clock_nets 0
set clock_cells [dict create]
foreach net [sta::find_all_clk_nets] {
    $net setDoNotTouch 1
    incr clock_nets
    foreach iterm [$net getITerms] {
        dict set clock_cells [[$iterm getInst] getName] 1
        [$iterm getInst] setDoNotTouch 1
    }
}
puts "eco_late: $clock_nets clock nets and [dict size $clock_cells] clock cells and sinks held"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The base leaves spare_ne_* between the pin stretch and the store capture
# registers and spare_centre_* at the strip centre, inputs tied low.
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(ne|centre)_[0-9]+$} [$inst getName]]} {
        lappend spares $inst
    }
}
set spares_used 0
puts "eco_late: [llength $spares] spare cells in the base"

# A free spare of the master within reach of (x, y), nearest first, or NULL
proc take_spare {master_name x y reach} {
    set best NULL
    set best_distance $reach
    foreach inst $::spares {
        if {[[$inst getMaster] getName] ne $master_name || ![$inst isDoNotTouch]} continue
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance <= $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Buffer trees
# ----------------------------------------------------------------------------

proc snap_row {y} {
    set row [lindex [[ord::get_db_block] getRows] 0]
    set height [[$row getSite] getHeight]
    set base [[$row getBBox] yMin]
    return [expr {$base + round(($y - $base) / double($height)) * $height}]
}

# A buffer of the master driving the pins of a group from net, near
# (x, y). A spare is used where one lies within 40 um, and a new cell is
# added otherwise.
proc drive_group {net pins master_name x y prefix} {
    set output [odb::dbNet_create [ord::get_db_block] ${prefix}_[incr ::eco_cells($prefix)]]
    set spare [take_spare $master_name $x $y [expr {40 * $::dbu}]]
    if {$spare ne "NULL"} {
        set buffer $spare
        [$buffer findITerm A] disconnect
        $buffer setDoNotTouch 0
        incr ::spares_used
    } else {
        set master [[ord::get_db] findMaster $master_name]
        set buffer [odb::dbInst_create [ord::get_db_block] $master [$output getName]_buffer]
        $buffer setLocation [expr {round($x - [$master getWidth] / 2.0)}] [snap_row $y]
        $buffer setPlacementStatus PLACED
        $buffer setSourceType TIMING
    }
    dict set ::touched [$buffer getName] 1
    foreach pin $pins {
        $pin disconnect
        $pin connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    return $buffer
}

# Pins with their places, as {x y iterm}
proc placed_pins {iterms} {
    set pins {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend pins [list $x $y $iterm]
    }
    return $pins
}

# Median cuts across the longer side into groups of equal size
proc split_groups {pins count} {
    if {$count <= 1} {
        return [list $pins]
    }
    set xs [lmap pin $pins { lindex $pin 0 }]
    set ys [lmap pin $pins { lindex $pin 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $pins]
    set first [expr {$count / 2}]
    set cut [expr {int(round([llength $sorted] * double($first) / $count))}]
    concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
           [split_groups [lrange $sorted $cut end] [expr {$count - $first}]]
}

# Buffers below a net and the pins that they end on, through buffers only
proc buffer_cone {net} {
    set buffers {}
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [net_loads $net] {
                set inst [$iterm getInst]
                set output NULL
                if {[is_buffer $inst] && ![$inst isDoNotTouch]} {
                    set output [[$inst findITerm Y] getNet]
                }
                if {$output eq "NULL" || [llength [$output getBTerms]]} {
                    lappend leaves $iterm
                    continue
                }
                lappend buffers $inst
                lappend next $output
            }
        }
        set nets $next
    }
    return [list $buffers $leaves]
}

# The buffers below a net are taken out and a balanced tree of at most
# 16 loads a buffer is built in their place: BUFx4f at the leaves and
# BUFx12f above.
proc rebuild_tree {net prefix} {
    lassign [buffer_cone $net] buffers leaves
    foreach inst $buffers {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    foreach iterm $leaves {
        $iterm disconnect
        $iterm connect $net
    }
    set master BUFx4f_ASAP7_75t_R
    set level 0
    while {[llength [net_loads $net]] > 16} {
        set pins [placed_pins [net_loads $net]]
        set groups [split_groups $pins [expr {int(ceil([llength $pins] / 16.0))}]]
        foreach group $groups {
            set x [expr {[tcl::mathop::+ {*}[lmap pin $group { lindex $pin 0 }]] / double([llength $group])}]
            set y [expr {[tcl::mathop::+ {*}[lmap pin $group { lindex $pin 1 }]] / double([llength $group])}]
            drive_group $net [lmap pin $group { lindex $pin 2 }] $master $x $y ${prefix}_$level
        }
        set master BUFx12f_ASAP7_75t_R
        incr level
    }
    puts "eco_late: [$net getName] tree rebuilt, [llength $buffers] buffers removed, [llength $leaves] loads, $level levels"
    return [llength $buffers]
}

# The single-load buffers from a port to the first cell that is not one
proc port_chain {term} {
    set chain {}
    set net [$term getNet]
    while {$net ne "NULL"} {
        set loads [net_loads $net]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![is_buffer $inst] || [$inst isDoNotTouch]} break
        lappend chain $inst
        set net [[$inst findITerm Y] getNet]
    }
    return $chain
}

# A net has changed when its pins did or one of its cells is new, resized
# or moved. Each store port net has changed with its pin.
proc changed_nets {} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::before $name] && [lindex [dict get $::before $name] 1] ne [$inst getLocation]} {
            dict set ::touched $name 1
        }
    }
    set nets {}
    foreach net [$::block getNets] {
        if {![routed_net $net]} continue
        set name [$net getName]
        set changed [expr {![dict exists $::connections $name] || [dict get $::connections $name] ne [net_pins $net]
                           || [regexp {^st_(valid|addr)\[} $name]}]
        foreach iterm [$net getITerms] {
            if {$changed} break
            set changed [dict exists $::touched [[$iterm getInst] getName]]
        }
        if {$changed} {
            lappend nets $net
        }
    }
    return $nets
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Store pins
# ----------------------------------------------------------------------------

# The store ports move to the stretch that the base keeps free at the east
# end of the north edge, 68 lane steps of eight M5 tracks, one step apart
# from its west end in the east edge's order (south to north).
set track_offset 0.012
set track_pitch  0.048
set north_step   [expr {8 * $track_pitch}]
set die          [$block getDieArea]
set width        [expr {[$die xMax] / double($dbu)}]
set height       [expr {[$die yMax] / double($dbu)}]
set reserve_west [expr {$width - 68 * $north_step}]

set store_terms {}
foreach term [$block getBTerms] {
    if {[regexp {^st_(valid|addr)\[} [$term getName]]} {
        set box [$term getBBox]
        lappend store_terms [list [$box yMin] $term]
    }
}
if {[llength $store_terms] != 66} {
    error "eco_late: found [llength $store_terms] store ports, expected 66"
}

set position [expr {$reserve_west + $north_step}]
set moved_buffers 0
foreach entry [lsort -integer -index 0 $store_terms] {
    set term [lindex $entry 1]
    set x [expr {$track_offset + round(($position - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name [$term getName] -layer M5 -location [list $x $height] -pin_size {0.024 0.192} \
        -force_to_die_boundary
    set position [expr {$position + $north_step}]

    # The port's first buffer goes next to the new pin, two rows down, and
    # the legalizer finds it a site. The rest of the chain, hold buffers
    # included, stays by the capture register, which is a clock sink and
    # keeps its place.
    set chain [port_chain $term]
    if {![llength $chain]} continue
    set first [lindex $chain 0]
    $first setLocation [expr {round($x * $dbu)}] [snap_row [expr {($height - 2.0) * $dbu}]]
    dict set touched [$first getName] 1
    incr moved_buffers
}
puts "eco_late: 66 store pins placed from x [format %.3f [expr {$reserve_west + $north_step}]] um, $moved_buffers port buffers moved"
step_done pins

# ----------------------------------------------------------------------------
# gv_ready enable trees
# ----------------------------------------------------------------------------

# gv_ready is the load enable of the gv register and its skid buffer. The
# tree below its port buffer is rebuilt, and so is the tree below each
# gate that it feeds whose own tree reaches more than 16 pins.
set ready_chain [port_chain [$block findBTerm gv_ready]]
if {![llength $ready_chain]} {
    error "eco_late: gv_ready has no port buffer"
}
set port_buffer [lindex $ready_chain end]
set ready_net [[$port_buffer findITerm Y] getNet]
if {[regexp {^BUFx[234]_(ASAP7_75t_[RLS]+)$} [[$port_buffer getMaster] getName] -> suffix]} {
    $port_buffer swapMaster [[ord::get_db] findMaster BUFx6f_$suffix]
    dict set touched [$port_buffer getName] 1
}
set enable_nets [dict create]
foreach iterm [lindex [buffer_cone $ready_net] 1] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {[llength [lindex [buffer_cone [$output getNet]] 1]] > 16} {
            dict set enable_nets [[$output getNet] getName] [$output getNet]
        }
    }
}
set removed_buffers [rebuild_tree $ready_net gv_ready_tree]
set index 0
foreach name [lsort [dict keys $enable_nets]] {
    incr removed_buffers [rebuild_tree [dict get $enable_nets $name] gv_enable_tree_$index]
    incr index
}
puts "eco_late: gv_ready trees under [expr {1 + [dict size $enable_nets]}] nets, $::spares_used spares used"
step_done gv_ready

# ----------------------------------------------------------------------------
# gv outputs
# ----------------------------------------------------------------------------

# Each failing gv output has its inverters upsized to x4 on the way from
# the register to the port.
set upsized 0
foreach {name entry} [late_ends max slow 0] {
    if {![regexp {^gv_(data|mask|valid)} $name]} continue
    set net [[$block findBTerm $name] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)} $master] || [$inst isDoNotTouch]} break
        if {[regexp {^INVx[123]_(ASAP7_75t_[RLS]+)$} $master -> suffix]} {
            $inst swapMaster [[ord::get_db] findMaster INVx4_$suffix]
            dict set touched [$inst getName] 1
            incr upsized
        }
        set net [[$inst findITerm A] getNet]
    }
}
puts "eco_late: $upsized inverters on gv outputs upsized"
step_done edits

# ----------------------------------------------------------------------------
# Parasitics of the edited nets
# ----------------------------------------------------------------------------

# The edited nets are timed on placement estimates, and so is every net
# that the resizer changes below, while the rest keep the base SPEF. The
# resizer refuses to start while nets edited outside it wait for new
# parasitics (EST-0104), and only a whole estimate clears them, so the
# whole design is estimated, the SPEF is read again and the edited nets
# are estimated once more.
estimate_parasitics -placement
read_corner_spef [file rootname $::env(ECO_SOURCE)].spef
foreach net [changed_nets] {
    est::estimate_parasitic_net [get_nets [$net getName]]
}
report_late edited
report_checks -from [get_ports gv_ready] -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $reports/eco_late_edited_gv_ready.rpt
report_checks -to [get_ports gv_*] -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $reports/eco_late_edited_gv_out.rpt
step_done parasitics

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Repair is held to the cells on the failing late-change paths: every
# other cell is fenced with dont_touch for the length of it, so the rest of
# the base stays as signed off. Only sizing and pin swaps run. On this
# build the resizer crashed (signal 11) in its fanout check when it tried
# to remove a buffer, and its buffering move stops on the first net that
# the fence holds (ODB-0373).
set scope [dict create]
foreach {side ports} [list -from $core_inputs -from $store_inputs -to $core_outputs] {
    foreach path_end [find_timing_paths $side $ports -path_delay max -scenes slow -group_path_count 5000 \
                          -endpoint_path_count 1 -slack_max 0] {
        foreach pin [[$path_end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm ne "NULL"} {
                dict set scope [[$iterm getInst] getName] 1
            }
        }
    }
}
set fenced {}
foreach inst [$block getInsts] {
    if {![dict exists $scope [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend fenced $inst
    }
}
puts "eco_late: [dict size $scope] cells on failing late paths, [llength $fenced] fenced"
repair_timing -setup -sequence sizeup,swap -setup_margin 5 -verbose
foreach inst $fenced {
    $inst setDoNotTouch 0
}
report_late "setup repaired"

# Each late-change endpoint that misses hold at FF gets new delay buffers
# ahead of its pin, since the spares hold no delay cell and the resizer's
# hold step would also work on the rest of the base.
set index 0
for {set round 0} {$round < 3} {incr round} {
    set failing [late_ends min fast 0]
    if {![dict size $failing]} break
    foreach {name entry} $failing {
        set pin [lindex $entry 1]
        if {[$pin is_top_level_port]} continue
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name [get_nets -of_objects $pin]] \
            -load_pins $pin -buffer_name late_hold_buffer_$index -net_name late_hold_$index
        puts "eco_late: hold buffer ahead of $name, [lindex $entry 0] ps"
        incr index
    }
}
report_slack repaired
report_late repaired
step_done repair

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        dict set touched $name 1
        incr added
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        dict set touched $name 1
        incr resized
    }
}
set removed 0
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts "eco_late: $added cells added, $resized resized, $removed removed, $spares_used spares used"

# Only new, resized and moved cells may move: the rest are locked for the
# legalizer and released after it.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $touched [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
write_db $objects/eco_late_placed.odb
step_done legalize

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

set rerouted 0
set created 0
foreach net [changed_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    } elseif {![dict exists $connections [$net getName]]} {
        incr created
    }
}
puts "eco_late: wires of $rerouted nets removed for rerouting, $created nets new"

# Without -allow_congestion the incremental router would also strip every
# routed net through a gcell over its derated capacity.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_late_congestion.rpt

set unrouted 0
foreach net [$block getNets] {
    if {[routed_net $net] && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "eco_late: $unrouted nets to route"
if {$unrouted > 2 * ($rerouted + $created)} {
    error "eco_late: global routing left $unrouted nets without wires, against $rerouted removed and $created made by the round"
}
step_done groute

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# Detailed routing of the top peaks at about 21 GB. With ECO_ROUTE_FREE_GB
# set, the route waits up to 30 minutes for that much memory to be free on
# the machine and stops the stage if it is not.
if {[info exists ::env(ECO_ROUTE_FREE_GB)] && $::env(ECO_ROUTE_FREE_GB) ne ""} {
    set waited 0
    while 1 {
        set handle [open /proc/meminfo r]
        regexp {MemAvailable:\s+(\d+)} [read $handle] -> available
        close $handle
        set available [expr {$available / 1048576.0}]
        if {$available >= $::env(ECO_ROUTE_FREE_GB)} break
        if {$waited >= 30} {
            error "eco_late: [format %.1f $available] GB free after $waited minutes, detailed routing needs $::env(ECO_ROUTE_FREE_GB)"
        }
        puts "eco_late: [format %.1f $available] GB free, waiting for $::env(ECO_ROUTE_FREE_GB)"
        after 300000
        incr waited 5
    }
}
# The stage runs on three threads and the router on four
set_thread_count 4

proc pin_net {block pin_name} {
    set split [string last / $pin_name]
    set inst  [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "eco_late: no instance for pin $pin_name"
    }
    return [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
}

# DRT-1231 (a pin without an access point) can stop the router on a net
# that the round never touched. The message names only the pin, so the pin
# is read from the router's output, its net is stripped too, and the route
# runs again.
file delete -force $reports/eco_late_route_drc.rpt
set attempts 0
while 1 {
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $reports/eco_late_route_drc.rpt -droute_end_iter 64 -verbose 1 \
            -drc_report_iter_step 5
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    incr attempts
    if {$attempts > 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name]} {
        error $message
    }
    set net [pin_net $block $pin_name]
    puts "eco_late: DRT-1231 on $pin_name, net [$net getName] stripped"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {![design_is_routed]} {
    error "eco_late: nets are left unrouted"
}

# The router's last report lists what it left, one violation a block
set violations 0
if {[file exists $reports/eco_late_route_drc.rpt]} {
    set handle [open $reports/eco_late_route_drc.rpt r]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "eco_late: route check, $violations violations left, $rerouted nets rerouted, $created new"
if {$violations > 0} {
    write_db $objects/eco_late_routed.odb
    error "eco_late: detailed routing left $violations violations"
}
step_done droute

# ----------------------------------------------------------------------------
# Fill and results
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The flow's 6_final.sdc step copies 5_route.sdc
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
file copy -force $results/6_1_fill.sdc $results/5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $objects/6_eco_late_after.spef
read_corner_spef $objects/6_eco_late_after.spef
report_slack after
report_late after
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $reports/eco_late_after_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $reports/eco_late_after_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_late_after_electrical.rpt
step_done finish
