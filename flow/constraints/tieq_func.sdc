# ============================================================================
# tieq_func.sdc   functional-mode constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 941.176 [get_ports clk]
create_clock -name ring_clk -period 10000   [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The flow leaves scan_en free, so that repair buffers its net for the shift
# mode, which this file's constant would hide.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
    # scan_en is low in functional use: every scan flop takes D and every
    # clock gate follows its own enable.
    set_case_analysis 0 [get_ports scan_en]
}

# test_mode is low in functional use, so the resets pass through their
# synchronizers instead of the bypass.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drive, load and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so their arcs carry 10% each way.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46 */fakeregfile_64x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# ADC samples
set adc_inputs [get_ports {adc_valid adc_sync adc_data[*]}]
set_input_delay {*}$core_outside -max 380 $adc_inputs
set_input_delay {*}$core_outside -min 0   $adc_inputs

# Corrected samples
set eq_outputs [get_ports {eq_valid eq_index[*] eq_data[*]}]
set_output_delay {*}$core_outside -max 420 $eq_outputs
set_output_delay {*}$core_outside -min 0   $eq_outputs

# Error link
set err_inputs [get_ports {err_valid err_i[*] err_q[*] err_index[*] err_phase[*]}]
set_input_delay  {*}$core_outside -max 470 $err_inputs
set_input_delay  {*}$core_outside -min 0   $err_inputs
set_output_delay {*}$core_outside -max 470 [get_ports err_ready]
set_output_delay {*}$core_outside -min 0   [get_ports err_ready]

# Register ring
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_outside -max 4500 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4500 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# Scan ports, half a period of their chain's clock: chains 0 to 29 hold the
# core domain's flops, 30 and 31 the ring domain's
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 30} {incr chain} {
    lappend core_scan_inputs  "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay  {*}$core_outside -max 470 [get_ports $core_scan_inputs]
set_input_delay  {*}$core_outside -min 0   [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max 470 [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0   [get_ports $core_scan_outputs]

set_input_delay  {*}$ring_outside -max 5000 [get_ports {scan_in[30] scan_in[31]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[30] scan_in[31]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[30] scan_out[31]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[30] scan_out[31]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n is asynchronous and reaches only the first stage of its synchronizer,
# so the wire is bounded by one core period.
set_max_delay 941.176 -ignore_clock_latency -from [get_ports rst_n]
# The later synchronizer stages absorb any arrival, so hold is not checked.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous and reaches only the first stage of its
# synchronizer, so the wire is bounded by one ring period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# The later synchronizer stages absorb any arrival, so hold is not checked.
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Ring and core crossing
# ----------------------------------------------------------------------------
# clk and ring_clk are asynchronous, and every crossing is a synchronized
# toggle or level, or data held stable around one. Each direction is bounded
# by one core period, so held data settles well ahead of its toggle.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold into the ring domain is covered by the handshake, not by timing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Core-bound crossings carry the same one-period bound.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold into the core domain is covered by the handshake, not by timing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
