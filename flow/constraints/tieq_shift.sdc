# ============================================================================
# tieq_shift.sdc   scan shift constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 5000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en is high while shifting: every scan flop takes SI and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

# test_mode is high in test, so the tester drives the domain resets directly
# and the synchronizer stages shift like any other flop.
set_case_analysis 1 [get_ports test_mode]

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
# The tester drives and samples every port on the shift clocks, with half a
# period on each side. The resets are ordinary inputs here, since test_mode
# routes them around the synchronizers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Core domain
# chains 0 to 29 hold the core domain's flops, 30 and 31 the ring domain's
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 30} {incr chain} {
    lappend core_scan_inputs  "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}

set core_inputs  [get_ports [concat {rst_n adc_* err_valid err_i[*] err_q[*] err_index[*] err_phase[*]} $core_scan_inputs]]
set core_outputs [get_ports [concat {eq_* err_ready} $core_scan_outputs]]
set_input_delay  {*}$core_outside -max 2500 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 2500 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# Ring domain
set ring_inputs  [get_ports {ring_rst_n ring_in_* scan_in[30] scan_in[31]}]
set ring_outputs [get_ports {ring_out_* scan_out[30] scan_out[31]}]
set_input_delay  {*}$ring_outside -max 2500 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 2500 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Ring and core crossing
# ----------------------------------------------------------------------------
# clk and ring_clk stay asynchronous in test, and no chain crosses between
# them. The functional crossings are bounded by one shift period.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold into the ring domain is covered by the handshake, not by timing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Core-bound crossings carry the same one-period bound.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold into the core domain is covered by the handshake, not by timing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
