# ============================================================================
# route_repair.tcl   slew and clock-leaf repair on the routed database
# ============================================================================
# Run through the flow's "run" target in the closure variant, after the Vt
# swap (5_vt_swap.odb), with the routed design's extracted parasitics in
# REPAIR_SPEF. Writes 6_1_fill.odb and 6_1_fill.sdc, from which the flow's
# final report and GDS steps run.
#
# Causes, from the sign-off of run R5c (runs/011, runs/013):
# - Data slew: repair_timing at global route removes buffers (its unbuffer
#   move) after the last repair_design, so a few nets end up with one small
#   driver and dozens of loads. repair_design here runs on the extracted
#   parasitics, after every timing repair.
# - Clock slew and port skew: the tree builder left two leaf nets with their
#   sinks spread along 33 to 47 um of thin-layer wire behind one buffer. Such
#   a leaf is split in two: a copy of its buffer, on the same input net,
#   drives the sinks of the far cluster from their centroid.
# - Port slew: the flow's port buffering (buffer_ports) skips inputs under
#   case analysis, so test_mode drove its three gates, 168 um from its pin,
#   over its whole wire (519 ps at SS in run RR1d). Such a port gets a buffer
#   beside its pin and repeaters along the line to its loads.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_vt_swap.odb 5_vt_swap.sdc
source [file join [file dirname [info script]] incremental_route.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]

proc report_state {stage} {
    foreach corner {slow fast} {
        utl::info FLW 990 [format "%-22s %-4s setup %7.1f ps  hold %7.1f ps" $stage $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
    utl::info FLW 991 [format "%-22s %d slew, %d capacitance violations" $stage \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# ----------------------------------------------------------------------------
# Start of the round
# ----------------------------------------------------------------------------
# The global router's incremental mode starts before the first edit, and the
# port buffers come before any parasitics are read: the resizer refuses to
# edit once the extraction is loaded (EST-0104).
incr_route_start

# ----------------------------------------------------------------------------
# Input ports without a buffer
# ----------------------------------------------------------------------------
# An input port, other than a clock source, whose net reaches anything but
# one buffer gets a buffer beside its pin, and repeaters on the straight line
# from there to its loads' centroid, at most PORT_REPEATER_UM apart. The
# extraction's entry for the port net then names pins that left it (STA-1651
# warnings); sign-off extracts the routed result again.
proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

set port_buffer_cell BUFx4f_ASAP7_75t_R
set port_repeater_um [expr {[info exists ::env(PORT_REPEATER_UM)] ? $::env(PORT_REPEATER_UM) : 45.0}]

set clock_ports {}
foreach clk [all_clocks] {
    foreach src [get_property $clk sources] {
        lappend clock_ports [get_full_name $src]
    }
}

proc port_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc port_unbuffered {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set loads [port_loads $net]
    if {[llength $loads] == 0} {
        return 0
    }
    if {[llength $loads] == 1} {
        set master [[[lindex $loads 0] getInst] getMaster]
        if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
            return 0
        }
    }
    return 1
}

set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} continue
    if {![port_unbuffered $bterm]} continue
    set port [$bterm getName]
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set py [expr {([$box yMin] + [$box yMax]) / 2.0}]
    # The buffer's place: beside the pin, inside the core
    set core [$block getCoreArea]
    set bx [expr {min(max($px, [$core xMin] + 2000), [$core xMax] - 2000)}]
    set by [expr {min(max($py, [$core yMin] + 1000), [$core yMax] - 1000)}]
    # The loads' centroid and the repeater count
    set loads [port_loads $net]
    set sx 0.0
    set sy 0.0
    foreach iterm $loads {
        lassign [iterm_xy $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set lx [expr {$sx / [llength $loads]}]
    set ly [expr {$sy / [llength $loads]}]
    set length [expr {(abs($lx - $bx) + abs($ly - $by)) / 1000.0}]
    set segments [expr {max(1, int(ceil($length / $port_repeater_um)))}]
    # The first buffer takes every load; each repeater then takes the loads
    # from the buffer before it. The resizer gives the new names a number,
    # and may give the port side the new net, so the chain is followed from
    # a load: its net's driver is the last buffer.
    set first_load [lindex $loads 0]
    set names {}
    for {set k 0} {$k < $segments} {incr k} {
        set x [expr {($bx + ($lx - $bx) * $k / double($segments)) / 1000.0}]
        set y [expr {($by + ($ly - $by) * $k / double($segments)) / 1000.0}]
        set name [expr {$k == 0 ? "port_buf_$port" : "port_rep${k}_$port"}]
        insert_buffer -net [get_nets [[$first_load getNet] getName]] -buffer_cell $port_buffer_cell \
            -location [list $x $y] -buffer_name $name -net_name ${port}_buf$k
        set buffer {}
        foreach iterm [[$first_load getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq {} || ![string match ${name}* [$buffer getName]]} {
            utl::error FLW 1001 "Port $port: the buffer $name does not drive the loads."
        }
        lappend names [$buffer getName]
    }
    incr port_buffers $segments
    utl::info FLW 999 [format "Port %s: %d loads at %.1f um from the pin; buffer and %d repeaters (%s)." \
        $port [llength $loads] $length [expr {$segments - 1}] [join $names ", "]]
}
utl::info FLW 1000 "$port_buffers port buffers and repeaters inserted."

# Placement estimates cover the nets that the round makes, and the
# extraction every routed net.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPAIR_SPEF)
}
report_state "routed, extracted"

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# A leaf: a net driven by a clock buffer whose loads are register, gate or
# macro clock pins. Its worst sink slew at the slow corner is compared with
# the limit; sign-off's limit is 60 ps at the typical corner, which reads
# a few ps lower than the slow corner on these wire-dominated nets.
set leaf_limit [expr {[info exists ::env(CLOCK_LEAF_SLEW_PS)] ? $::env(CLOCK_LEAF_SLEW_PS) : 55.0}]


# The database's net names: the nets of a gate's subtree carry an escaped
# hierarchy divider (clknet_3_0_0_u_update_engine\/samples_clk), which the
# timer prints without the escape, so a lookup by the timer's name missed
# them and left a 113 ps leaf unsplit (run G4, runs/017).
proc clock_leaves {} {
    set leaves [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        dict set leaves [[sta::sta_to_db_net $net] getName] 1
    }
    return [dict keys $leaves]
}

proc leaf_worst_slew {dbnet} {
    set worst 0.0
    foreach iterm [$dbnet getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Two clusters of the sinks, started from the two sinks farthest apart
proc split_sinks {sinks} {
    set far 0
    set pair {0 1}
    set count [llength $sinks]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $sinks $i 1] xi yi
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $sinks $j 1] xj yj
            set d [expr {abs($xi - $xj) + abs($yi - $yj)}]
            if {$d > $far} {
                set far $d
                set pair [list $i $j]
            }
        }
    }
    set centres [list [lindex $sinks [lindex $pair 0] 1] [lindex $sinks [lindex $pair 1] 1]]
    for {set round 0} {$round < 10} {incr round} {
        set groups [list {} {}]
        foreach sink $sinks {
            lassign [lindex $sink 1] x y
            set best 0
            set best_d {}
            foreach centre $centres index {0 1} {
                lassign $centre cx cy
                set d [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$best_d eq {} || $d < $best_d} {
                    set best_d $d
                    set best $index
                }
            }
            lset groups $best [concat [lindex $groups $best] [list $sink]]
        }
        set centres {}
        foreach group $groups {
            set sx 0
            set sy 0
            foreach sink $group {
                lassign [lindex $sink 1] x y
                incr sx $x
                incr sy $y
            }
            set n [expr {max(1, [llength $group])}]
            lappend centres [list [expr {$sx / $n}] [expr {$sy / $n}]]
        }
    }
    return [list $groups $centres]
}

# The leaves over the limit, judged on the extraction before any edit
set split_leaves {}
foreach net_name [clock_leaves] {
    set dbnet [$block findNet $net_name]
    if {$dbnet eq "NULL"} continue
    set worst [leaf_worst_slew $dbnet]
    if {$worst > $leaf_limit} {
        lappend split_leaves $net_name $worst
    }
}

# ----------------------------------------------------------------------------
# Slew repair
# ----------------------------------------------------------------------------
# On a routed design the resizer would take the changed nets' parasitics from
# the global router, whose routes loaded from the stored guides miss moved
# pins (RSZ-0074, GRT-0703 in runs/007 and 012); the routed test is hidden
# from it so that it keeps to placement estimates for the nets it makes.
# The resizer stops on EST-0104 if the database changed after the parasitics
# were read, so the repair comes before the clock-leaf edits.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPAIR_SPEF)
}

rename design_is_routed design_is_routed_checked
proc design_is_routed {args} {
    return 0
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
rename design_is_routed {}
rename design_is_routed_checked design_is_routed
report_state "slew repaired"

# ----------------------------------------------------------------------------
# Clock-leaf split
# ----------------------------------------------------------------------------
set split_count 0
foreach {net_name worst} $split_leaves {
    set dbnet [$block findNet $net_name]

    set driver {}
    set sinks {}
    foreach iterm [$dbnet getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend sinks [list $iterm [iterm_xy $iterm]]
        }
    }
    if {$driver eq {} || [llength $sinks] < 2
        || ![string match BUF* [[$driver getMaster] getName]]} {
        utl::warn FLW 992 [format "Clock leaf %s: %.1f ps, not split (driver or sinks)." $net_name $worst]
        continue
    }

    # The cluster farther from the driver gets the new buffer
    lassign [split_sinks $sinks] groups centres
    lassign [$driver getLocation] dx dy
    set far_index 0
    set far_d -1
    foreach centre $centres index {0 1} {
        lassign $centre cx cy
        set d [expr {abs($cx - $dx) + abs($cy - $dy)}]
        if {$d > $far_d} {
            set far_d $d
            set far_index $index
        }
    }
    set moved [lindex $groups $far_index]
    lassign [lindex $centres $far_index] cx cy

    set input_net [[$driver findITerm A] getNet]
    set name [$driver getName]_split
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    $copy setSourceType TIMING
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input_net
    set new_net [odb::dbNet_create $block ${net_name}_split]
    $new_net setSigType CLOCK
    [$copy findITerm Y] connect $new_net
    foreach sink $moved {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $new_net
    }
    incr split_count
    utl::info FLW 993 [format "Clock leaf %s: %.1f ps over %d sinks; %d sinks to %s at (%.2f, %.2f) um." \
        $net_name $worst [llength $sinks] [llength $moved] $name [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]]
}
utl::info FLW 994 "$split_count clock leaves split."
global_connect

# ----------------------------------------------------------------------------
# Hold repair after the split
# ----------------------------------------------------------------------------
# A split leaf's sinks are clocked earlier than before, so paths launched
# from them lose hold: run G4b (runs/017) missed hold by 10.7 ps at FF on two
# scan links from a split leaf, against +10.7 ps before the split. The
# extraction is read again, since the resizer stops on EST-0104 once the
# database changed after it was read; the new leaf nets and the repair's
# nets take placement estimates. The margin sits under the routed design's
# own worst hold, so that only paths the split moved are repaired.
set split_hold_margin [expr {[info exists ::env(SPLIT_HOLD_MARGIN_PS)] ? $::env(SPLIT_HOLD_MARGIN_PS) : 10.0}]
if {$split_count > 0} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(REPAIR_SPEF)
    }
    report_state "leaves split"
    rename design_is_routed design_is_routed_checked
    proc design_is_routed {args} {
        return 0
    }
    repair_timing -hold -hold_margin $split_hold_margin -verbose
    rename design_is_routed {}
    rename design_is_routed_checked design_is_routed
    report_state "hold repaired"
}

# ----------------------------------------------------------------------------
# Legalization and routing
# ----------------------------------------------------------------------------
incr_route_legalize
set moved_cells [incr_route_changed_cells $::env(RESULTS_DIR)/route_repair_changes.txt flow/route_repair.tcl]
set rerouted [incr_route_unroute_changed]
utl::info FLW 995 "[llength $moved_cells] start cells removed or moved; [llength $rerouted] nets to route again."

set start [clock seconds]
incr_route_global
utl::info FLW 996 "global route [expr {[clock seconds] - $start}] s"

set start [clock seconds]
incr_route_unroute_all
incr_route_detailed $::env(REPORTS_DIR)/5_route_repair_drc.rpt
utl::info FLW 997 "detailed route [expr {[clock seconds] - $start}] s"

incr_route_finish $::env(REPORTS_DIR)/5_route_repair_drc.rpt

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
