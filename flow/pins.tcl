# ============================================================================
# pins.tcl   block pins by edge and by lane
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

# ----------------------------------------------------------------------------
# South: ADC samples under the column
# ----------------------------------------------------------------------------
set_io_pin_constraint -region bottom:$column_x0-$column_x1 \
    -pin_names [get_ports {adc_valid adc_sync}]
set_io_pin_constraint -region bottom:$column_x0-$column_x1 -group -order \
    -pin_names [get_ports {adc_data[*]}]

# ----------------------------------------------------------------------------
# North: corrected samples above their lanes
# ----------------------------------------------------------------------------
foreach lane {0 1 2 3} {
    set bits {}
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend bits "eq_data\[[expr {12 * $lane + $bit}]\]"
    }
    set_io_pin_constraint -region top:$lane_x0($lane)-$lane_x1($lane) -group -order \
        -pin_names [get_ports $bits]
}

# ----------------------------------------------------------------------------
# North: word index and error link above the column
# ----------------------------------------------------------------------------
set_io_pin_constraint -region top:$column_x0-$column_x1 \
    -pin_names [get_ports {eq_valid eq_index[*] err_*}]

# ----------------------------------------------------------------------------
# West: ring, clocks and resets
# ----------------------------------------------------------------------------
set_io_pin_constraint -region left:* \
    -pin_names [get_ports {clk ring_clk rst_n ring_rst_n ring_in_* ring_out_*}]

# ----------------------------------------------------------------------------
# East: scan and test
# ----------------------------------------------------------------------------
set_io_pin_constraint -region right:* \
    -pin_names [get_ports {scan_en test_mode scan_in[*] scan_out[*]}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.5
