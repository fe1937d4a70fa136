# ============================================================================
# post_cts.tcl: constraints on the built tree, then repair
# ============================================================================

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is read again here. The flow has unset SDC_FILE
# by this stage, hence the own variable.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)

source [file join [file dirname $::env(POST_CTS_TCL)] .. common scan_reorder.tcl]

# Clock leaves

# The refetch queue's slot registers spread over the slice's height, and the
# tree builder gave each slot's gated clock a leaf of 8 registers over up to
# 130 um, whose far pins saw 86 ps of slew at TT against 60 ps. Such a leaf
# is cut here, before hold repair, so that repair and the route see it. The
# builder also left some leaf buffers of the free-order slots 26 um from
# their registers, at 107 ps of routed slew (r35), so a leaf buffer far
# from its registers is moved to their centre.
source [file join [file dirname $::env(POST_CTS_TCL)] .. common clock_leaves.tcl]
clock_leaves::split_leaves post_cts: 60 BUFx12f_ASAP7_75t_SL clock_leaf_split
clock_leaves::centre_buffers post_cts: 10
detailed_placement

# Scan output port buffers

# The scan stitch takes the port buffers off the scan outputs to connect
# each chain's last flop, so they are put back here beside the pins.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
foreach port [$block getBTerms] {
  if {![string match "scan_out*" [$port getName]]} continue
  set net [$port getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
      && [llength [$net getITerms]] == 1} continue
  regexp {\[(\d+)\]} [$port getName] -> chain
  set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$chain]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2 * [$block getDbUnitsPerMicron]}]
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block scan_out_port_$chain]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  puts "scan_out\[$chain\]: port buffer [$buffer getName] after [[$driver getInst] getName]"
}
estimate_parasitics -placement

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
