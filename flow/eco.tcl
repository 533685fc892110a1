# ============================================================================
# eco.tcl   timing and electrical repair on the routed database
# ============================================================================
# Run through the flow's "run" target in the eco variant, whose 5_route.odb
# and 5_route.sdc are copies of the base variant's final database and SDC.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# ----------------------------------------------------------------------------
# Global-route timing
# ----------------------------------------------------------------------------
# The stored guides no longer match the routed netlist, and repair on read
# SPEF stops on EST-0104, so the design is routed globally afresh and repaired
# on those parasitics. They read about 40 ps better than the extracted ones on
# run R4's worst paths, hence the setup margin below.
set_propagated_clock [all_clocks]
remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set rerouted {}

global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# The first flop of scan chain 17 sits on a port path through scan_in[17] and
# was clocked 56 ps after the mean of the port registers, over sign-off's
# 47 ps. Its clock pin moves one tree level up.
set early_registers {{u_update_engine/oldest_word\[10\]$_DFF_P_}}
foreach name $early_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 953 "No instance $name."
    }
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    foreach input [[[$leaf getFirstOutput] getInst] getITerms] {
        if {[$input isInputSignal]} {
            set parent [$input getNet]
        }
    }
    $clock_pin disconnect
    $clock_pin connect $parent
    lappend rerouted $leaf $parent
    utl::info FLW 952 "$name clocked from [$parent getName] in place of [$leaf getName]."
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Stitching left some scan inputs wired straight to a flop.
set buffer_master BUFx2_ASAP7_75t_R
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    set direct 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set direct 1
        }
    }
    if {!$direct || [$bterm getSigType] eq "CLOCK" || [$net getSigType] eq "CLOCK"} continue
    insert_buffer -net [$net getName] -buffer_cell $buffer_master \
        -buffer_name "port_buffer_[$bterm getName]" -net_name "port_[$bterm getName]"
    lappend rerouted $net
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design -slew_margin 10 -verbose
repair_timing -setup -setup_margin 40 -verbose
repair_timing -hold -hold_margin 5 -verbose

# Unchanged cells are locked, so that legalization moves only new and
# resized ones.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Nets of every added, moved or resized cell lose their wires.
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    incr touched
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend rerouted [$iterm getNet]
        }
    }
}
foreach net [lsort -unique $rerouted] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 951 "$touched cells added, moved or resized; [llength [lsort -unique $rerouted]] nets to route again."

global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
