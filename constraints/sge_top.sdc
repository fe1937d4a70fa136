# =============================================================================
# sge_top.sdc: sge_top timing constraints, flow and mode body
# =============================================================================

# Units are ps and fF. The sign-off modes set sge_mode and their case analysis
# and then source this file. Read alone, as by the flow, scan_en and test_mode
# stay free so that the scan paths are closed at the functional period.
if {![info exists sge_mode]} {
  set sge_mode flow
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

if {$sge_mode eq "shift"} {
  set clk_period  10000
  set ring_period 10000
} else {
  set clk_period  1176
  set ring_period 10000
}

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set clock_ports [get_ports {clk ring_clk}]
set data_inputs [all_inputs -no_clocks]

set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 5 [all_outputs]

# The slices' timing views give their input pins no transition limit, so a
# long top-level net into a slice pin was never repaired: st_addr[11] of the
# routed top of r34 reached slices 0 to 4 from one buffer over 615 um of
# wire, at 2.2 ns of slew. The specification's 320 ps is set on the whole
# design.
set_max_transition 320 [current_design]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set on_clk  [at_mean_arrival clk]
set on_ring [at_mean_arrival ring_clk]

# clk interfaces
set core_inputs  [get_ports {cmd_valid cmd_data* idx_valid idx_data* gv_ready}]
set core_outputs [get_ports {cmd_ready idx_ready gv_valid gv_data* gv_mask*}]
set store_inputs [get_ports {st_valid* st_addr*}]
set bank_inputs  [get_ports {bank_req_ready* bank_rsp_valid* bank_rsp_data*}]
set bank_outputs [get_ports {bank_req_valid* bank_req_addr*}]

# ring_clk interface
set ring_inputs  [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]

# Test ports. Chains 0 to 17 shift on clk and chain 18 on ring_clk.
set scan_in_clk  {}
set scan_out_clk {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend scan_in_clk  "scan_in\[$chain\]"
  lappend scan_out_clk "scan_out\[$chain\]"
}
set test_inputs_clk   [get_ports [concat scan_en test_mode $scan_in_clk]]
set test_outputs_clk  [get_ports $scan_out_clk]
set test_inputs_ring  [get_ports {scan_in[18]}]
set test_outputs_ring [get_ports {scan_out[18]}]

if {$sge_mode eq "shift"} {
  set core_budget  4000
  set store_budget 4000
  set bank_budget  4000
  set ring_budget  4000
  set test_budget_clk  4000
  set test_budget_ring 4000
} else {
  set core_budget  470
  set store_budget 530
  set bank_budget  410
  set ring_budget  4000
  set test_budget_clk  [expr {0.4 * $clk_period}]
  set test_budget_ring [expr {0.4 * $ring_period}]
}

# The flow times the test ports at the functional period, although they
# switch only in shift at 100 MHz. They get no outside delay here, so that
# repair keeps their 800 um paths and the scan_en tree short without chasing
# a budget that no sign-off mode holds.
if {$sge_mode eq "flow"} {
  set test_budget_clk  0
  set test_budget_ring 0
}

set_input_delay  {*}$on_clk -max $core_budget  $core_inputs
set_input_delay  {*}$on_clk -min 0             $core_inputs
set_output_delay {*}$on_clk -max $core_budget  $core_outputs
set_output_delay {*}$on_clk -min 0             $core_outputs

set_input_delay  {*}$on_clk -max $store_budget $store_inputs
set_input_delay  {*}$on_clk -min 0             $store_inputs

set_input_delay  {*}$on_clk -max $bank_budget  $bank_inputs
set_input_delay  {*}$on_clk -min 0             $bank_inputs
set_output_delay {*}$on_clk -max $bank_budget  $bank_outputs
set_output_delay {*}$on_clk -min 0             $bank_outputs

set_input_delay  {*}$on_ring -max $ring_budget $ring_inputs
set_input_delay  {*}$on_ring -min 0            $ring_inputs
set_output_delay {*}$on_ring -max $ring_budget $ring_outputs
set_output_delay {*}$on_ring -min 0            $ring_outputs

set_input_delay  {*}$on_clk  -max $test_budget_clk  $test_inputs_clk
set_input_delay  {*}$on_clk  -min 0                 $test_inputs_clk
set_output_delay {*}$on_clk  -max $test_budget_clk  $test_outputs_clk
set_output_delay {*}$on_clk  -min 0                 $test_outputs_clk
set_input_delay  {*}$on_ring -max $test_budget_ring $test_inputs_ring
set_input_delay  {*}$on_ring -min 0                 $test_inputs_ring
set_output_delay {*}$on_ring -max $test_budget_ring $test_outputs_ring
set_output_delay {*}$on_ring -min 0                 $test_outputs_ring

# scan_en and test_mode switch only between shift and capture, which run at
# 100 MHz: the functional mode holds both at 0 by case analysis, and shift
# mode times them at its 10,000 ps period after a 4,000 ps budget. At the
# functional period the flow's setup repair spent itself on them (u_slice7's
# scan_en missed by 391 ps in the top's ECO round, r16), so in the flow they
# are bounded by the 6,000 ps that shift mode leaves them. The sign-off modes
# do not read this bound.
if {$sge_mode eq "flow"} {
  set_max_delay [expr {10000 - 4000}] -from [get_ports {scan_en test_mode}]
}

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# rst_n and ring_rst_n are asynchronous and enter through reset synchronizers,
# so their arrival is bounded to one period of the receiving clock instead of a
# port budget. The bound ignores clock latency because the source is off chip.
# The zero input delay only names the clock that the synchronizer samples on.
set_input_delay {*}$on_clk  0 [get_ports rst_n]
set_input_delay {*}$on_ring 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency $clk_period  -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]

# The release of an asynchronous reset has no hold relation to either clock.
# The synchronizer's second stage absorbs the uncertainty.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# -----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# -----------------------------------------------------------------------------

# clk and ring_clk are asynchronous. Every crossing goes through a two-flop
# synchronizer or a handshake whose data is held stable until the synchronized
# request is seen, so the data path is bounded to one period of the faster
# clock rather than timed against an arbitrary edge pair.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]

# The hold relation between asynchronous clocks is arbitrary. A synchronizer
# or held handshake data makes every alignment safe.
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
