# ============================================================================
# cts_balance.tcl   clock gates, leaf buffers and macros to the mean
# ============================================================================
# Sourced from cts.tcl once the tree is built and the macro clock buffers are
# placed. Every branch that ends in registers or macros (a leaf buffer, a
# clock gate with its subtree, a macro clock buffer) is a group. A group whose
# mean arrival is off the target is moved, as a whole, to the tree net whose
# arrival puts it just ahead of target, and delay buffers in front of it
# make up the rest. The builder counts levels, not delay, so the gated
# branches and the macro buffers land up to 60 ps apart without this.

set balance_clock     clk
set balance_tolerance 10.0
set balance_reach     45.0
set macro_reach       60.0
set balance_passes    6
set macro_window      {-30.0 0.0}
set delay_master      BUFx2_ASAP7_75t_L
set tap_master        BUFx4_ASAP7_75t_L
set delay_estimate    15.0
set tap_estimate      30.0
set delay_limit       5
set wire_delay        0.1

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Latest rise of the clock at a pin in ps, read from the path tag, which this
# OpenSTA prints as "index scene transition clock edge (clock prop) ...".
proc balance_arrival {pin_name} {
    set pin [get_pins $pin_name]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock edge]} {
        return ""
    }
    set edge_time [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
    return [expr {([$path arrival] - $edge_time) * 1e12}]
}

proc balance_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc balance_input {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm A]
    }
    return $pin
}

# Delay buffers in front of a group, from the group back to its tap
proc balance_chain {input} {
    set chain {}
    while {1} {
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match clock_balance_* [[$driver getInst] getName]]} {
            return $chain
        }
        lappend chain [$driver getInst]
        set input [[$driver getInst] findITerm A]
    }
}

proc balance_sink_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return macro
    }
    set name [$master getName]
    if {[string match ICG* $name]} {
        return gate
    }
    if {[string match BUF* $name]} {
        return buffer
    }
    if {[$master isSequential]} {
        return register
    }
    return other
}

# A clock gate that drives a macro clock pin (specification 4.6) belongs to
# the macro's group: it hangs on the macro's clock buffer, and its pin counts
# with the macro's other pins against the macro window.
proc balance_macro_gate {inst} {
    if {[balance_sink_kind $inst] ne "gate"} {
        return 0
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# Clock pins of the registers and macros below a net, through buffers and gates
proc balance_sinks {net {through_gates 1}} {
    set pins {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            switch [balance_sink_kind $inst] {
                register -
                macro {
                    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
                }
                buffer -
                gate {
                    if {!$through_gates && [balance_sink_kind $inst] eq "gate"} continue
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend pending [$output getNet]
                        }
                    }
                }
            }
        }
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------
# Nets of the ungated tree, which are the taps a group may move to, and the
# groups: clock gates, buffers that drive registers, macro clock buffers.
# Nets inside a group's delay buffers are no taps.
proc balance_walk {block clock_name} {
    set taps   {}
    set groups {}
    set free   {}
    set pending [list [list [$block findNet $clock_name] 1]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net is_tap
        if {$is_tap} {
            lappend taps $net
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set kind [balance_sink_kind $inst]
            if {$kind eq "register"} {
                lappend free "[$inst getName]/[[$iterm getMTerm] getName]"
                continue
            }
            if {$kind eq "gate"} {
                lappend groups [list $inst gate]
                continue
            }
            if {$kind ne "buffer"} continue
            set output [$inst findITerm Y]
            if {[$output getNet] eq "NULL"} continue
            if {[string match clock_balance_* [$inst getName]]} {
                lappend pending [list [$output getNet] 0]
                continue
            }
            set loads {}
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads [balance_sink_kind [$load getInst]]
                    if {[balance_macro_gate [$load getInst]]} {
                        lappend loads macro
                    }
                }
            }
            if {"macro" in $loads} {
                lappend groups [list $inst macro]
            } elseif {"register" in $loads} {
                lappend groups [list $inst leaf]
                foreach load [[$output getNet] getITerms] {
                    if {[$load isInputSignal] && [balance_sink_kind [$load getInst]] eq "gate"} {
                        lappend groups [list [$load getInst] gate]
                    }
                }
            } else {
                lappend pending [list [$output getNet] 1]
            }
        }
    }
    return [list $taps $groups $free]
}

# ----------------------------------------------------------------------------
# Delay buffers
# ----------------------------------------------------------------------------
proc balance_pin {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A buffer between a group's input and the net that drives it
proc balance_insert {block input master prefix x y} {
    incr ::balance_count
    set buffer [odb::dbInst_create $block $master "${prefix}_$::balance_count"]
    set net [odb::dbNet_create $block "clock_balance_net_$::balance_count"]
    $net setSigType CLOCK
    set driven [$input getNet]
    $input disconnect
    [$buffer findITerm A] connect $driven
    [$buffer findITerm Y] connect $net
    $input connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# The buffer next to a group's input taken out
proc balance_remove {input} {
    set buffer [[[$input getNet] getFirstOutput] getInst]
    set net [$input getNet]
    set driven [[$buffer findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $input connect $driven
}

# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set delay_master [[ord::get_db] findMaster $delay_master]
set tap_master   [[ord::get_db] findMaster $tap_master]
set ::balance_count 0
set settled 0
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
    estimate_parasitics -placement
    sta::find_timing
    lassign [balance_walk $block $balance_clock] taps groups free

    # group arrivals
    set register_arrivals {}
    set entries {}
    foreach group $groups {
        lassign $group inst kind
        set input [balance_input $inst]
        set sinks [balance_sinks [[$inst findITerm [expr {$kind eq "gate" ? "GCLK" : "Y"}]] getNet] [expr {$kind ne "leaf"}]]
        set values {}
        foreach pin $sinks {
            set value [balance_arrival $pin]
            if {$value ne ""} {
                lappend values $value
            }
        }
        if {![llength $values]} continue
        set mean [balance_mean $values]
        if {$kind ne "macro"} {
            lappend register_arrivals {*}$values
        }
        set at_input [balance_arrival "[$inst getName]/[[$input getMTerm] getName]"]
        lappend entries [list $inst $kind $input $mean [expr {$mean - $at_input}] [llength $values] $at_input]
    }
    foreach pin $free {
        set value [balance_arrival $pin]
        if {$value ne ""} {
            lappend register_arrivals $value
        }
    }
    set target [balance_mean $register_arrivals]
    set mean_now $target
    set low    [tcl::mathfunc::min {*}$register_arrivals]
    set high   [tcl::mathfunc::max {*}$register_arrivals]
    set macro_means {}
    foreach entry $entries {
        if {[lindex $entry 1] eq "macro"} {
            lappend macro_means [lindex $entry 3]
        }
    }
    utl::info FLW 950 [format "Balance pass %d: registers %.1f to %.1f ps, mean %.1f, skew %.1f; macros %.1f to %.1f ps" \
        $pass $low $high $mean_now [expr {$high - $low}] \
        [tcl::mathfunc::min {*}$macro_means] [tcl::mathfunc::max {*}$macro_means]]
    if {$pass == $balance_passes || $settled} {
        foreach entry [lsort -real -decreasing -index 3 $entries] {
            lassign $entry inst kind input mean delay count
            if {$kind eq "leaf"} continue
            lassign [expr {$kind eq "macro" ? $macro_window : [list -$balance_tolerance $balance_tolerance]}] low high
            if {$mean < $target + $low || $mean > $target + $high} {
                utl::info FLW 952 [format "Off target: %-6s %-50s %3d sinks, mean %.1f ps, %.1f ps after its input, window %.1f to %.1f" \
                    $kind [$inst getName] $count $mean $delay [expr {$target + $low}] [expr {$target + $high}]]
            }
        }
        break
    }

    # tap arrivals and places
    # The port's own net is no tap: its driver is the port's, and a load
    # there slows the whole tree.
    set tap_data {}
    foreach net $taps {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        # The net after the port's long-wire buffer is as early as the port's
        # own on the estimate, but a group there skips the wire that the rest
        # of the tree pays for on extraction (runs/017).
        if {[string match wire* [[$driver getInst] getName]]} continue
        lassign [$driver getAvgXY] found x y
        set arrival [balance_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        if {$arrival ne ""} {
            lappend tap_data [list $net $arrival $x $y]
        }
    }

    # delay of the buffers already in place, from each one's input to the next
    set samples [dict create tap {} delay {}]
    foreach entry $entries {
        set pins [list [lindex $entry 2]]
        foreach buffer [balance_chain [lindex $entry 2]] {
            lappend pins [$buffer findITerm A]
        }
        for {set i 1} {$i < [llength $pins]} {incr i} {
            set buffer [[lindex $pins $i] getInst]
            set from [balance_arrival "[$buffer getName]/A"]
            set to   [balance_arrival "[[[lindex $pins [expr {$i - 1}]] getInst] getName]/[[[lindex $pins [expr {$i - 1}]] getMTerm] getName]"]
            dict lappend samples [expr {[string match clock_balance_tap_* [$buffer getName]] ? "tap" : "delay"}] [expr {$to - $from}]
        }
    }
    if {[llength [dict get $samples tap]]} {
        set tap_estimate [balance_mean [dict get $samples tap]]
    }
    if {[llength [dict get $samples delay]]} {
        set delay_estimate [balance_mean [dict get $samples delay]]
    }

    # moves
    # An early group takes delay buffers in front of it and a late one gives
    # them up, which leaves the tree's loads as they are. A late group with
    # none to give moves to an earlier tap, through a buffer placed at the
    # tap so that the tap net takes one pin and not the long wire.
    set moved 0
    foreach entry $entries {
        lassign $entry inst kind input mean delay count at_input
        if {$kind eq "leaf"} continue
        lassign [expr {$kind eq "macro" ? $macro_window : [list -$balance_tolerance $balance_tolerance]}] low high
        if {$mean < $target + $low} {
            set goal [expr {$target + ($low + $high) / 2}]
        } elseif {$mean > $target + $high} {
            set goal [expr {$target + ($low + $high) / 2}]
        } else {
            continue
        }
        set error [expr {$mean - $goal}]

        lassign [$input getAvgXY] found gx gy
        set chain [balance_chain $input]
        set local 0
        foreach buffer $chain {
            if {[string match clock_balance_delay_* [$buffer getName]]} {
                incr local
            }
        }
        set steps [expr {int(floor(abs($error) / $delay_estimate + 0.25))}]

        if {$error < 0 && $local + $steps <= $delay_limit && $steps > 0} {
            for {set i 0} {$i < $steps} {incr i} {
                balance_insert $block $input $delay_master clock_balance_delay $gx $gy
            }
            set action "[format %d $steps] delay buffers added"
        } elseif {$error > 0 && $local > 0 && $steps > 0} {
            set steps [expr {min($steps, $local)}]
            for {set i 0} {$i < $steps} {incr i} {
                balance_remove $input
            }
            set action "[format %d $steps] delay buffers removed"
        } else {
            # the tap and number of delay buffers that come closest, with the
            # group's own buffer delays where it has them
            set own_tap   $tap_estimate
            set own_delay $delay_estimate
            set pins [list $input {*}[lmap buffer $chain {$buffer findITerm A}]]
            set own_delays {}
            for {set i 1} {$i < [llength $pins]} {incr i} {
                set buffer [[lindex $pins $i] getInst]
                set step [expr {[balance_arrival [balance_pin [lindex $pins [expr {$i - 1}]]]] - [balance_arrival "[$buffer getName]/A"]}]
                if {[string match clock_balance_tap_* [$buffer getName]]} {
                    lassign [[[[$buffer findITerm A] getNet] getFirstOutput] getAvgXY] found x y
                    set own_tap [expr {$step - $wire_delay * (abs($x - $gx) + abs($y - $gy)) / double($dbu)}]
                } else {
                    lappend own_delays $step
                }
            }
            if {[llength $own_delays]} {
                set own_delay [balance_mean $own_delays]
            }
            set wanted [expr {$goal - $delay}]
            set reach [expr {$kind eq "macro" ? $macro_reach : $balance_reach}]
            set best NULL
            set best_error [expr {abs($error)}]
            foreach tap $tap_data {
                lassign $tap net arrival x y
                set distance [expr {(abs($x - $gx) + abs($y - $gy)) / double($dbu)}]
                if {$distance > $reach} continue
                set gap [expr {$wanted - $arrival - $wire_delay * $distance - $own_tap}]
                set count [expr {max(0, min($delay_limit, int(floor($gap / $own_delay + 0.5))))}]
                set miss [expr {abs($gap - $count * $own_delay)}]
                if {$miss < $best_error - 2.0} {
                    set best $net
                    set best_error $miss
                    set best_count $count
                    set best_arrival $arrival
                    set tap_x $x
                    set tap_y $y
                }
            }
            if {$best eq "NULL"} {
                utl::info FLW 954 [format "Pass %d: %-6s %-40s off %+6.1f ps, no tap within %.0f um does better" \
                    $pass $kind [$inst getName] $error $reach]
                continue
            }
            while {[llength [balance_chain $input]]} {
                balance_remove $input
            }
            $input disconnect
            $input connect $best
            balance_insert $block $input $tap_master clock_balance_tap $tap_x $tap_y
            for {set i 0} {$i < $best_count} {incr i} {
                balance_insert $block $input $delay_master clock_balance_delay $gx $gy
            }
            set action [format "moved to a tap at %.1f ps with %d delay buffers" $best_arrival $best_count]
        }
        incr moved
        utl::info FLW 953 [format "Pass %d: %-6s %-40s off %+6.1f ps, %s" $pass $kind [$inst getName] $error $action]
    }
    utl::info FLW 951 [format "Balance pass %d: %d groups moved, tap buffers taken as %.1f ps, delay buffers as %.1f ps." \
        $pass $moved $tap_estimate $delay_estimate]
    set settled [expr {$moved == 0}]
}
