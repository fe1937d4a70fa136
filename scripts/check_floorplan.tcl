# =============================================================================
# check_floorplan.tcl: floorplan and scan targets of a placed level
# =============================================================================

# openroad -no_init -exit scripts/check_floorplan.tcl, with
#   CHECK_ODB     the level's placed (or later) database
#   CHECK_CONFIG  the level's config.mk
#   CHECK_LISTED  optional, checks whose failure is a listed miss
# Prints one line per check and exits 1 if any check fails or cannot run.
# A listed check that fails prints MISS and is counted apart; one that
# passes fails, so that the list never outlives its miss.

set failures 0
set checked  0
set misses   0
set listed   [expr {[info exists ::env(CHECK_LISTED)] ? $::env(CHECK_LISTED) : {}}]

proc fail {check message {objects {}}} {
  global failures misses listed
  if {$check in $listed} {
    incr misses
    puts "check_floorplan: MISS $check (listed): $message"
    return
  }
  incr failures
  puts "check_floorplan: FAIL $check: $message"
  foreach object [lrange $objects 0 9] {
    puts "check_floorplan:      $object"
  }
  if {[llength $objects] > 10} {
    puts "check_floorplan:      ... [expr {[llength $objects] - 10}] more"
  }
}

proc pass {check message} {
  global checked listed
  if {$check in $listed} {
    fail listed_pass "$check is listed as a miss but passes: $message"
    return
  }
  incr checked
  puts "check_floorplan: pass $check: $message"
}

proc stop {message} {
  puts "check_floorplan: FAIL $message"
  puts "check_floorplan: cannot run, so the floorplan is not accepted"
  exit 1
}

foreach name {CHECK_ODB CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stop "$name is not set or not readable"
  }
}

# -----------------------------------------------------------------------------
# Level settings from config.mk
# -----------------------------------------------------------------------------

# Every line must be a comment, a blank or an assignment. Values that refer
# to other variables are kept unresolved, and a check that needs one fails.
set handle [open $::env(CHECK_CONFIG)]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set config [dict create]
set line_number 0
foreach line [split $text "\n"] {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {![regexp {^(?:override\s+)?(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?|:|\+)?=\s*(.*)$} $line -> name kind value]} {
    stop "unparsed line $line_number of $::env(CHECK_CONFIG): $line"
  }
  if {$kind eq "+" && [dict exists $config $name]} {
    set value "[dict get $config $name] $value"
  }
  if {$kind eq "?" && [dict exists $config $name]} continue
  dict set config $name [string trim $value]
}

proc setting {name} {
  global config
  if {![dict exists $config $name]} {
    stop "config.mk does not set $name"
  }
  set value [dict get $config $name]
  if {[string match {*$*} $value]} {
    stop "config.mk sets $name from other variables ($value), which this check does not resolve"
  }
  return $value
}

set design [setting DESIGN_NAME]

# Planned figures of each level. The slice is judged before the clock tree,
# so its band sits below the routed 52%: the slice floorplan's derivation has
# the tree, hold buffers and repair adding about 6 points (1,187 um2 of a
# 20,211 um2 core), so placement is planned at 46%, banded 44% to 50%.
set plan {
  sge_slice {
    max_layer     M6
    macros        {fakeregfile_64x64 fakeregfile_128x64}
    macro_count   6
    macro_step_y  2.16
    utilization   {44.0 50.0}
    edges {
      south {bank_*}
      north {clk rst_n scan_en test_mode scan_in* scan_out* slice_id* dist_* st_* grant_*
             ins_* rf_* fifo_stop arr_credit ret_* mk_* hold land_* rel_* rd_* xfer_valid
             freed stat_*}
    }
  }
  sge_top {
    max_layer     M7
    macros        {sge_slice}
    macro_count   8
    macro_step_x  0.432
    macro_step_y  0.27
    max_channel   10.0
    edges {
      south {bank_*}
      north {clk rst_n cmd_* idx_* gv_*}
      east  {st_*}
      west  {ring_* scan_* test_mode}
    }
    reserved_north_east 26.112
  }
}
if {![dict exists $plan $design]} {
  stop "no floorplan plan for DESIGN_NAME $design"
}
set plan [dict get $plan $design]

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

if {[catch {read_db $::env(CHECK_ODB)} message]} {
  stop "reading $::env(CHECK_ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} {
  stop "$::env(CHECK_ODB) does not hold $design"
}
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
puts "check_floorplan: $design from $::env(CHECK_ODB)"

# A box against {x0 y0 x1 y1}, in database units
proc enters {box keep_out} {
  lassign $keep_out x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set placed_cells 0
foreach inst $cells {
  if {[$inst isPlaced]} {
    incr placed_cells
  }
}
if {$placed_cells < [llength $cells] / 2} {
  fail stage "only $placed_cells of [llength $cells] standard cells are placed, so this is not a placed database"
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set max_layer [setting MAX_ROUTING_LAYER]
if {$max_layer ne [dict get $plan max_layer]} {
  fail layers "MAX_ROUTING_LAYER is $max_layer, planned [dict get $plan max_layer]"
} else {
  set limit [[$tech findLayer $max_layer] getRoutingLevel]
  set above {}
  foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
          lappend above "pin [$term getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit} {
        lappend above "net [$net getName] on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
  if {[llength $above]} {
    fail layers "signal shapes above $max_layer" $above
  } else {
    pass layers "MAX_ROUTING_LAYER $max_layer, no pin or signal wire above it"
  }
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
if {[dict exists $plan utilization]} {
  lassign [dict get $plan utilization] low high
  if {$utilization < $low || $utilization > $high} {
    fail utilization [format "%.1f%% of the core, planned %.0f%% to %.0f%% at placement" $utilization $low $high]
  } else {
    pass utilization [format "%.1f%% of the core (band %.0f%% to %.0f%% at placement)" $utilization $low $high]
  }
} else {
  pass utilization [format "%.1f%% of the core, not banded at this level" $utilization]
}

# -----------------------------------------------------------------------------
# Macros: count, orientation, core, grid, overlap
# -----------------------------------------------------------------------------

set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set faults {}
set planned_masters [dict get $plan macros]
if {[llength $macros] != [dict get $plan macro_count]} {
  lappend faults "[llength $macros] macros, planned [dict get $plan macro_count]"
}
foreach inst $macros {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set box    [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {$master ni $planned_masters} {
    lappend faults "$name is a $master, not a planned macro"
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name is not inside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  if {$design eq "sge_top"} {
    set planned R0
  } elseif {([$box xMin] + [$box xMax]) / 2 < ([$core xMin] + [$core xMax]) / 2} {
    set planned MY
  } else {
    set planned R0
  }
  if {[$inst getOrient] ne $planned} {
    lappend faults "$name is [$inst getOrient], planned $planned"
  }
  foreach axis {x y} {
    if {![dict exists $plan macro_step_$axis]} continue
    set step [expr {round([dict get $plan macro_step_$axis] * $dbu)}]
    set value [set $axis]
    if {$value % $step} {
      lappend faults "$name $axis [um $value] um is off its [um $step] um step"
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] < [$second getId] && [enters [$first getBBox] [corners [$second getBBox]]]} {
      lappend faults "[$first getName] overlaps [$second getName]"
    }
  }
}
if {[llength $faults]} {
  fail macros "placement differs from the plan" $faults
} else {
  pass macros "[llength $macros] macros fixed, inside the core, on grid and in their planned orientation"
}

# -----------------------------------------------------------------------------
# Keep-outs around macros
# -----------------------------------------------------------------------------

# No row and no standard cell may enter a macro's keep-out, which is the
# flow's row halo around each macro.
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
set faults {}
if {$halo_x <= 0 || $halo_y <= 0} {
  lappend faults "the row halo is [um $halo_x] x [um $halo_y] um"
}
foreach inst $macros {
  set box [$inst getBBox]
  set keep_out [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  foreach row [$block getRows] {
    if {[enters [$row getBBox] $keep_out]} {
      lappend faults "row [$row getName] enters the keep-out of [$inst getName]"
    }
  }
  foreach cell $cells {
    if {[$cell isPlaced] && [enters [$cell getBBox] $keep_out]} {
      lappend faults "[$cell getName] lies in the keep-out of [$inst getName]"
    }
  }
}
if {[llength $faults]} {
  fail keep-outs "macro keep-outs are not clear" $faults
} else {
  pass keep-outs "no row or cell within [um $halo_x] x [um $halo_y] um of any macro"
}

# -----------------------------------------------------------------------------
# Channels between slices
# -----------------------------------------------------------------------------

if {[dict exists $plan max_channel]} {
  set row {}
  foreach inst $macros {
    lappend row [list [[$inst getBBox] xMin] $inst]
  }
  set row [lsort -integer -index 0 $row]
  set faults {}
  set widths {}
  for {set index 1} {$index < [llength $row]} {incr index} {
    set west [lindex $row [expr {$index - 1}] 1]
    set east [lindex $row $index 1]
    set width [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    lappend widths [format %.3f $width]
    if {$width <= 0 || $width > [dict get $plan max_channel]} {
      lappend faults "[$west getName] to [$east getName]: $width um"
    }
    if {[[$east getBBox] yMin] != [[$west getBBox] yMin]} {
      lappend faults "[$west getName] and [$east getName] are not in one row"
    }
  }
  set order [lmap entry $row {[lindex $entry 1] getName}]
  for {set index 0} {$index < [llength $order]} {incr index} {
    if {[lindex $order $index] ne "u_slice$index"} {
      lappend faults "west-to-east order is $order"
      break
    }
  }
  if {[llength $faults]} {
    fail channels "channels exceed [dict get $plan max_channel] um or the row is out of order" $faults
  } else {
    pass channels "u_slice0 to u_slice7 west to east, channels [lsort -unique $widths] um"
  }
} else {
  pass channels "no hardened blocks side by side at this level"
}

# -----------------------------------------------------------------------------
# Pin edges
# -----------------------------------------------------------------------------

proc pin_edge {term} {
  global die
  set pins [$term getBPins]
  if {![llength $pins]} {
    return unplaced
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

set faults {}
set counts [dict create]
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set planned ""
  dict for {edge patterns} [dict get $plan edges] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned $edge
      }
    }
  }
  if {$planned eq ""} {
    lappend faults "$name belongs to no planned group"
    continue
  }
  set edge [pin_edge $term]
  if {$edge ne $planned} {
    lappend faults "$name is $edge, planned $planned"
  }
  dict incr counts $edge
}

# Top only: every bank pin lies under its own slice, every lane pin above its
# own slice, and the store pins of the late change have their stretch free.
if {$design eq "sge_top"} {
  proc slice_span {index} {
    global block
    set inst [$block findInst u_slice$index]
    if {$inst eq "NULL"} {
      return {0 0}
    }
    return [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {![regexp {^(bank_\w+|idx_data|gv_data|gv_mask)\[([0-9]+)\]$} $name -> base bit]} continue
    set lane_width [expr {$base in {bank_req_valid bank_req_ready bank_rsp_valid gv_mask} ? 1 : 32}]
    set slice [expr {$bit / $lane_width}]
    lassign [slice_span $slice] low high
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x < $low || $x > $high} {
      lappend faults "$name at x [um $x] um is outside u_slice$slice"
    }
  }
  set reserve_start [expr {[$die xMax] - round([dict get $plan reserved_north_east] * $dbu)}]
  foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    if {[pin_edge $term] ne "north"} continue
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    if {[$box xMax] > $reserve_start} {
      lappend faults "[$term getName] lies in the north-east stretch kept for the store pins"
    }
  }
}
if {[llength $faults]} {
  fail pins "pins off their planned edges" $faults
} else {
  pass pins "every port on its planned edge ([join [lmap {edge count} $counts {format "%s %d" $edge $count}] {, }])"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# A chain is traced from its scan_in port through buffers and inverters to
# the SI pin of a scan flop, on from that flop's output, through a hardened
# block from its scan_in[j] to its scan_out[j], and must end on the scan_out
# port of the same index. Every scan flop must lie on exactly one chain.
proc is_scan_flop {inst} {
  return [regexp {^SDF} [[$inst getMaster] getName]]
}

proc next_stops {net} {
  set stops {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$net getId] in $seen} continue
    lappend seen [$net getId]
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} {
        lappend stops [list port [$term getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
        lappend stops [list block $inst $index]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $stops
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

set scan_flops {}
set stitched 0
foreach inst $cells {
  if {![is_scan_flop $inst]} continue
  lappend scan_flops [$inst getName]
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
set chain_ports [lsort -dictionary [lmap term [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$term getName] -> index]} continue
  set index
}]]

set faults {}
if {![llength $scan_flops] && ![llength $macros]} {
  lappend faults "no scan flop in the design"
} elseif {$stitched == 0 && [llength $scan_flops]} {
  lappend faults "none of the [llength $scan_flops] scan flops has its SI connected, so no chain is stitched"
}
set on_chain [dict create]
set lengths {}
foreach index $chain_ports {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL" && !$ended} {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      lappend faults "chain $index: [llength $stops] scan loads after [expr {$last eq {} ? {scan_in} : $last}]"
      break
    }
    lassign [lindex $stops 0] kind object detail
    switch $kind {
      port {
        if {$object ne "scan_out\[$index\]"} {
          lappend faults "chain $index ends on $object"
        }
        set ended 1
      }
      flop {
        set name [$object getName]
        if {[dict exists $on_chain $name]} {
          lappend faults "chain $index: $name is already on chain [dict get $on_chain $name]"
          break
        }
        dict set on_chain $name $index
        incr length
        set last $name
        set net [output_net $object QN]
        if {$net eq "NULL"} {
          set net [output_net $object Q]
        }
      }
      block {
        set last "[$object getName]/scan_out\[$detail\]"
        set net [output_net $object "scan_out\[$detail\]"]
        incr length
      }
    }
  }
  if {!$ended} {
    lappend faults "chain $index does not reach scan_out\[$index\]"
  } elseif {[string match *first_stage* $last]} {
    lappend faults "chain $index ends on the synchronizer stage $last"
  }
  lappend lengths "$index:$length"
}
set missing [lmap name $scan_flops {
  if {[dict exists $on_chain $name]} continue
  set name
}]
if {[llength $missing]} {
  lappend faults "[llength $missing] scan flops on no chain"
  lappend faults {*}[lrange $missing 0 4]
}
if {![llength $chain_ports]} {
  lappend faults "the design has no scan_in ports"
}
if {[llength $faults]} {
  fail scan "chains are broken" $faults
} else {
  pass scan "[llength $chain_ports] chains from scan_in to scan_out, [llength $scan_flops] scan flops, stops per chain [join $lengths { }]"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $design: $failures of [expr {$failures + $checked}] checks FAILED"
  exit 1
}
puts "check_floorplan: $design: all $checked checks passed, $misses listed misses"
exit 0
