# ============================================================================
# scan_swap.tcl: replace every flop by its ASAP7 scan twin
# ============================================================================

# The scan flops have a wider footprint and extra pins, so each flop is
# created anew under its own name rather than swapped in place. Scan inputs
# stay open until the chains are stitched by location after placement.

set block  [ord::get_db_block]
set db     [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan_swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

proc scan_master {db name} {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "scan_swap: library cell $name is not loaded"
    }
    return $master
}

proc recreate {block inst master} {
    set name [$inst getName]
    $inst rename "${name}__unscanned"
    set twin [odb::dbInst_create $block $master $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} continue
        set target [$twin findITerm $pin]
        if {$target eq "NULL"} {
            error "scan_swap: [$master getName] has no pin $pin for $name"
        }
        $target connect $net
    }
    return $twin
}

set swapped   [dict create]
set unchanged 0

foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]

    if {[regexp {^(SDFH|ICG)} $cell]} {
        incr unchanged
        continue
    }
    if {![regexp {^(DFF|DH|DL|SDF|ASYNC)} $cell]} continue

    # DFFHQN and SDFH both drive QN from an inverted state, so the output
    # net moves across unchanged.
    if {[regexp {^DFFHQN(x[123])_ASAP7_75t_(\w+)$} $cell -> size vt]} {
        set twin [recreate $block $inst [scan_master $db SDFH${size}_ASAP7_75t_$vt]]
        [$twin findITerm QN] connect [[$inst findITerm QN] getNet]

    # DFFHQx4 drives Q, so its twin's QN goes through an inverter.
    } elseif {[regexp {^DFFHQx4_ASAP7_75t_(\w+)$} $cell -> vt]} {
        set twin [recreate $block $inst [scan_master $db SDFHx4_ASAP7_75t_$vt]]
        set name [$twin getName]
        set inverted [odb::dbNet_create $block "${name}_qn"]
        set inverter [odb::dbInst_create $block [scan_master $db INVx2_ASAP7_75t_$vt] "${name}_qinv"]
        [$twin findITerm QN] connect $inverted
        [$inverter findITerm A] connect $inverted
        [$inverter findITerm Y] connect [[$inst findITerm Q] getNet]

    } else {
        error "scan_swap: [$inst getName] ($cell) has no scan twin"
    }

    odb::dbInst_destroy $inst
    [$twin findITerm SE] connect $enable_net
    dict incr swapped $cell
}

set total 0
dict for {cell count} $swapped {
    puts [format "scan_swap: %-24s %6d" $cell $count]
    incr total $count
}
puts "scan_swap: $total flops swapped, $unchanged scan flops and clock gates kept"
if {$total == 0} {
    error "scan_swap: no flop found"
}
