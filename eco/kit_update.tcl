# ============================================================================
# kit_update.tcl   kit-update ECO on the frozen routed database
# ============================================================================
# Run through the flow's "run" target in the eco variant, whose 5_route.odb,
# 5_route.sdc and 5_route.spef are copies of the frozen design's final
# database, SDC and parasitics, and 5_route_kit.spef is extracted from it
# with the updated kit's rules (eco/extract_kit.tcl). The flow's library,
# layer RC and extraction rules point at the updated kit.
#
# Order: timing on the updated kit; Vt swap on the paths that the heavier
# wires push under the margin and of the drivers of nets over their slew
# limit (no wire changes); then, only if a banned
# instance, a slew, capacitance or hold miss remains, one edit round with
# incremental routing (flow/incremental_route.tcl): banned cells replaced,
# repair_design and hold repair, legalization with the start cells locked,
# the changed nets routed again, fill. Without such a round the fill and
# every wire stay as they are.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set script_dir [file dirname [info script]]
source [file join $script_dir .. flow incremental_route.tcl]
source [file join $script_dir .. flow vt_swap_procs.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]

proc report_corners {stage} {
    foreach corner {slow fast} {
        utl::info FLW 971 [format "%-24s %-4s setup %7.1f ps  hold %7.1f ps" $stage $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
    utl::info FLW 972 [format "%-24s setup tns %.1f ps, %d slew, %d capacitance violations" $stage \
        [sta::total_negative_slack -max] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Placement estimates cover the nets that an edit makes, and the SPEF every
# routed net.
proc read_parasitics {spef} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc step_time {name start} {
    utl::info FLW 970 [format "%-24s %5d s" $name [expr {[clock seconds] - $start}]]
}

# ----------------------------------------------------------------------------
# Frozen timing
# ----------------------------------------------------------------------------
# The frozen design on its own parasitics, with the updated library loaded
set start [clock seconds]
read_parasitics $::env(RESULTS_DIR)/5_route.spef
report_corners "frozen"
step_time "frozen timing" $start

# ----------------------------------------------------------------------------
# Banned cells
# ----------------------------------------------------------------------------
set banned {}
set banned_file [open $::env(KIT_BANNED_CELLS)]
foreach line [split [read $banned_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend banned [lindex $line 0]
}
close $banned_file
utl::info FLW 973 "[llength $banned] banned cells in $::env(KIT_BANNED_CELLS)."

proc is_banned {master_name} {
    foreach pattern $::banned {
        if {[string match $pattern $master_name]} {
            return 1
        }
    }
    return 0
}

set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $banned

set banned_count 0
foreach inst [$block getInsts] {
    if {[is_banned [[$inst getMaster] getName]]} {
        incr banned_count
    }
}
utl::info FLW 982 "$banned_count banned instances in the frozen database."

# ----------------------------------------------------------------------------
# Updated parasitics and Vt swap
# ----------------------------------------------------------------------------
# Extraction runs in a session of its own, because extract_parasitics drops
# the router's patches and the detailed router then finds violations all
# over the design (runs/012).
set start [clock seconds]
read_parasitics $::env(RESULTS_DIR)/5_route_kit.spef
report_corners "kit update, unrepaired"
step_time "updated parasitics" $start

# A swap keeps every wire, so the updated SPEF stays valid. The margin is the
# closure flow's; no swap makes a banned cell.
set start [clock seconds]
vt_swap_rounds 10 6 is_banned
vt_swap_slew_drivers 3 is_banned
report_corners "kit update, Vt swapped"
step_time "Vt swap" $start

set need_round [expr {$banned_count > 0
    || [sta::max_slew_violation_count] > 0
    || [sta::max_capacitance_violation_count] > 0
    || [sta::worst_slack -min] < 0}]

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------
proc twin {master_name base} {
    regexp {_ASAP7_75t_[A-Z]+$} $master_name suffix
    set master [$::db findMaster $base$suffix]
    if {$master eq "NULL"} {
        utl::error FLW 974 "No master $base$suffix to replace $master_name."
    }
    return $master
}

proc add_cell {base vt_of name near} {
    set inst [odb::dbInst_create $::block [twin $vt_of $base] $name]
    $inst setOrient [$near getOrient]
    $inst setLocation {*}[$near getLocation]
    $inst setPlacementStatus PLACED
    return $inst
}

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}

proc add_net {name} {
    return [odb::dbNet_create $::block $name]
}

# KIT_ECO_ROUND=0 leaves the round out and keeps every miss for sign-off to
# list, for a run that has no time for the detailed router.
set round_allowed [expr {![info exists ::env(KIT_ECO_ROUND)] || $::env(KIT_ECO_ROUND)}]
if {$need_round && !$round_allowed} {
    utl::warn FLW 989 "An edit round is needed but KIT_ECO_ROUND=0 leaves it out: the misses stay."
    set need_round 0
}

if {$need_round} {
utl::info FLW 983 "An edit round with incremental routing follows."

# ----------------------------------------------------------------------------
# Start of the round
# ----------------------------------------------------------------------------
# The global router's incremental mode starts before the first edit.
incr_route_start

set replaced [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_banned $master_name]} continue
    set name [$inst getName]
    set base [incr_route_vt_free $master_name]
    dict lappend replaced $master_name $name

    # Flops to the LVT twin, which shares the layout and pins
    if {[regexp {^(SDF|DFF|ASYNC)} $base] && [string match *_SL $master_name]} {
        $inst swapMaster [$db findMaster [regsub {_SL$} $master_name {_L}]]
        continue
    }

    switch -glob -- $base {
        XOR2xp5 -
        XNOR2xp5 {
            $inst swapMaster [twin $master_name [regsub {xp5$} $base {x2}]]
        }
        MAJIxp5 {
            # No larger inverting majority exists, so a majority and an
            # inverter take its place under the same instance name.
            set output [pin_net $inst Y]
            $inst swapMaster [twin $master_name MAJx2]
            if {$output ne "NULL"} {
                set majority_net [add_net ${name}_majority_net]
                [$inst findITerm Y] disconnect
                connect $inst Y $majority_net
                set inverter [add_cell INVx1 $master_name ${name}_inverter $inst]
                connect $inverter A $majority_net
                connect $inverter Y $output
            }
        }
        FAx1 {
            # CON is the inverted carry and SN the inverted sum. An output
            # that drives nothing gets no cells.
            set a   [pin_net $inst A]
            set b   [pin_net $inst B]
            set ci  [pin_net $inst CI]
            set con [pin_net $inst CON]
            set sn  [pin_net $inst SN]

            if {$con ne "NULL"} {
                set majority_net [add_net ${name}_majority_net]
                set majority [add_cell MAJx2 $master_name ${name}_majority $inst]
                connect $majority A $a
                connect $majority B $b
                connect $majority C $ci
                connect $majority Y $majority_net
                set inverter [add_cell INVx1 $master_name ${name}_inverter $inst]
                connect $inverter A $majority_net
                connect $inverter Y $con
            }

            if {$sn ne "NULL"} {
                set partial_net [add_net ${name}_partial_net]
                set partial [add_cell XOR2x2 $master_name ${name}_partial $inst]
                connect $partial A $a
                connect $partial B $b
                connect $partial Y $partial_net
                set sum [add_cell XNOR2x2 $master_name ${name}_sum $inst]
                connect $sum A $partial_net
                connect $sum B $ci
                connect $sum Y $sn
            }
            odb::dbInst_destroy $inst
        }
        default {
            utl::error FLW 975 "No replacement for the banned cell $master_name ($name)."
        }
    }
}

global_connect
dict for {master_name names} $replaced {
    utl::info FLW 976 [format "replaced %-26s %5d" $master_name [llength $names]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# On a routed design the resizer takes its parasitics from the global
# router, whose routes, loaded from the stored guides, miss pins that the
# edits moved (RSZ-0074, GRT-0703, signal 11 in runs/012). The routed test is
# hidden from it, so that it keeps to the placement estimates for the nets
# it changes and to the updated SPEF for the others. The parasitics are read
# again after the replacements, or the resizer stops on EST-0104.
set start [clock seconds]
read_parasitics $::env(RESULTS_DIR)/5_route_kit.spef
rename design_is_routed design_is_routed_checked
proc design_is_routed {args} {
    return 0
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin 5
rename design_is_routed {}
rename design_is_routed_checked design_is_routed
report_corners "repaired, estimated"
step_time "repair" $start

# ----------------------------------------------------------------------------
# Legalization and routing
# ----------------------------------------------------------------------------
set start [clock seconds]
incr_route_legalize
set moved [incr_route_changed_cells $::env(RESULTS_DIR)/kit_update_changes.txt eco/kit_update.tcl]
set rerouted [incr_route_unroute_changed]
utl::info FLW 977 "[llength $moved] start cells removed or moved; [llength $rerouted] nets to route again."
step_time "legalization" $start

set start [clock seconds]
incr_route_global
step_time "global route" $start

set_thread_count $::env(NUM_CORES)
set start [clock seconds]
incr_route_detailed $::env(REPORTS_DIR)/5_eco_route_drc.rpt
incr_route_finish $::env(REPORTS_DIR)/5_eco_route_drc.rpt
step_time "detailed route" $start
} else {
    utl::info FLW 984 "No edit round: every wire and the fill stay."
    set moved {}
    set changes [open $::env(RESULTS_DIR)/kit_update_changes.txt w]
    puts $changes "# Generated by eco/kit_update.tcl: no start cell was removed, moved or resized; Vt swaps are in the log"
    close $changes
}

# Sign-off's [frozen] table takes the removed and moved cells as its
# exceptions, named as sign-off prints them, without the database's escapes.
set except [open $::env(RESULTS_DIR)/kit_update_except.toml w]
puts $except "# Generated by eco/kit_update.tcl: start cells that the ECO removed or moved"
puts $except "\[frozen\]"
puts $except "except = \["
foreach name $moved {
    puts $except "    \"[string map {\\ {}} $name]\","
}
puts $except "\]"
close $except

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set remaining 0
foreach inst [$block getInsts] {
    if {[is_banned [[$inst getMaster] getName]]} {
        utl::warn FLW 978 "[$inst getName] is still a banned [[$inst getMaster] getName]."
        incr remaining
    }
}
if {$remaining > 0} {
    utl::error FLW 979 "$remaining banned instances remain."
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
