# ============================================================================
# sge_slice.sdc: clock, derate and port constraints of the slice
# ============================================================================

# The mode files set slice_period before sourcing this file. The flow reads
# it alone, with scan_en and test_mode free, so that shift paths are repaired
# together with the functional ones.
if {![info exists slice_period]} {
    set slice_period 1176
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period $slice_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have one typical view, used at every corner, so they
# take 10% each way in place of the 5% above.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set strip_inputs [get_ports {
    rst_n scan_in[*] slice_id[*]
    dist_* st_* grant_* rel_* xfer_valid
}]
set landing_inputs [get_ports land_*]
set test_inputs  [get_ports {scan_en test_mode}]
set strip_outputs [get_ports {
    scan_out[*] ins_* rf_* fifo_stop arr_credit ret_* mk_* hold
    rd_* freed stat_*
}]
set bank_inputs  [get_ports {bank_req_ready bank_rsp_valid bank_rsp_data[*]}]
set bank_outputs [get_ports {bank_req_valid bank_req_addr[*]}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Timing views leave the drivers out (abstract_view set), because
# write_timing_model would add the clock port's driver to every arc.
if {![info exists abstract_view] || !$abstract_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $strip_inputs
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $landing_inputs
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $test_inputs
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $bank_inputs
}

# About 35 um of strip wire to the top's first repeater, and its pin.
set_load 8 $strip_outputs
set_load 8 $bank_outputs

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Strip ports face registers of the top across the north strip. The top
# takes 760 ps (65% of the functional period) for its clock-to-output, up
# to 700 um of repeated strip wire and the broadcast to eight slices. The
# slice keeps 416 ps for its port buffer, wire to the port register, setup
# and uncertainty.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 760 $strip_inputs
set_input_delay  {*}$outside -min 0   $strip_inputs
set_output_delay {*}$outside -max 760 $strip_outputs
set_output_delay {*}$outside -min 0   $strip_outputs

# Scan enable and test mode change only between modes and during shift at
# 10 ns, so they take a short budget and leave the slice the cycle for
# their fanout trees to every scan flop and clock gate.
set_input_delay  {*}$outside -max 200 $test_inputs
set_input_delay  {*}$outside -min 0   $test_inputs

# Bank ports take the block's 410 ps bank budget plus 20 ps for the top's
# port buffer and the short wire between the block edge and the slice.
set_output_delay {*}$outside -max 430 $bank_outputs
set_output_delay {*}$outside -min 0   $bank_outputs

# Landing and bank inputs are set against the top's clock. At the top, the
# slice's registers are clocked about 65 ps after the top's mean arrival at
# SS and 170 ps after it at FF, and the bank budgets and the crossbar's
# landing registers follow that mean. These inputs therefore change up to
# 100 ps before the slice's own mean, and the bank data arrive 60 ps
# earlier than the block's budget gives. The crossbar's landing data reach
# the slice well inside 600 ps. The hold delay then goes in beside the
# slice's input pins, and not in the top's strip, where 3,900 hold buffers
# left the routed top with violations that no pass cleared. At 760 ps, a
# -100 ps minimum left the landing paths a window that the buffers' ratio
# of slow to fast delay (about 2.5) could not meet with the flow's margins.
set_input_delay  {*}$outside -max 600  $landing_inputs
set_input_delay  {*}$outside -min -100 $landing_inputs
set_input_delay  {*}$outside -max 370  $bank_inputs
set_input_delay  {*}$outside -min -100 $bank_inputs
