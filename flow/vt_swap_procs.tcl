# ============================================================================
# vt_swap_procs.tcl   Vt swap by paths, on a routed database
# ============================================================================
# Sourced by flow/vt_swap.tcl (closure) and eco/kit_update.tcl (kit update).
#
# The Vt flavours of a cell share one layout, so a swap leaves every wire in
# place and the extracted parasitics stay valid. Repairs that add or move
# cells stopped on RSZ-0074 or EST-0104 on a routed database, and
# repair_timing's own Vt swap crashed on read parasitics (runs/007), so the
# swap is done by hand: the logic cells on each path within the margin move
# to SLVT, a round at a time. Flops go from RVT to LVT at most, because the
# kit update bans SLVT flops, and clock gates keep their Vt. A target that
# SKIP (a procedure of one master name) refuses is left alone.

proc vt_swap_no_skip {master_name} {
    return 0
}

proc vt_swap_rounds {margin_ps max_rounds {skip vt_swap_no_skip}} {
    set db [ord::get_db]
    # The timer's unit is the Liberty's, ps on ASAP7. Until run 014 the
    # margin was passed in ns (0.010), so the swap took only failing paths.
    set margin $margin_ps
    set swapped 0
    for {set round 1} {$round <= $max_rounds} {incr round} {
        set candidates {}
        foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} continue
                set inst [sta::sta_to_db_inst [$pin instance]]
                set master [[$inst getMaster] getName]
                if {[regexp {^ICG} $master]} continue
                if {[regexp {^(SDF|DFF)} $master]} {
                    if {[regexp {_ASAP7_75t_R$} $master]} {
                        dict set candidates [$inst getName] [list $inst [regsub {_R$} $master {_L}]]
                    }
                } elseif {[regexp {_ASAP7_75t_[LR]$} $master]} {
                    dict set candidates [$inst getName] [list $inst [regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL}]]
                }
            }
        }
        set count 0
        dict for {name candidate} $candidates {
            lassign $candidate inst target_name
            set target [$db findMaster $target_name]
            if {$target ne "NULL" && ![$skip $target_name]} {
                $inst swapMaster $target
                incr swapped
                incr count
            }
        }
        if {$count == 0} break
        utl::info FLW 961 "Vt swap round $round: $count cells to a faster Vt, worst setup [format %.1f [sta::worst_slack -max]] ps."
    }
    utl::info FLW 962 "$swapped cells swapped to a faster Vt."
    return $swapped
}

# The drivers of the nets over their slew limit, to the next faster Vt (RVT
# flops to LVT), a round at a time until no driver can go faster. A swap
# keeps the wires, so a few slew misses need no edit round.
proc vt_swap_slew_drivers {max_rounds {skip vt_swap_no_skip}} {
    set db [ord::get_db]
    set report [file join $::env(RESULTS_DIR) vt_swap_slew.rpt]
    set swapped 0
    for {set round 1} {$round <= $max_rounds} {incr round} {
        report_check_types -max_slew -violators > $report
        set file [open $report]
        set text [read $file]
        close $file
        set drivers [dict create]
        foreach line [split $text "\n"] {
            if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line all pin_name]} continue
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
            if {$pin eq ""} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set inst [sta::sta_to_db_inst [$driver instance]]
                dict set drivers [$inst getName] $inst
            }
        }
        set count 0
        dict for {name inst} $drivers {
            set master [[$inst getMaster] getName]
            if {[regexp {^ICG} $master]} continue
            if {[regexp {^(SDF|DFF)} $master]} {
                set target_name [regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L}]
            } else {
                set target_name [regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L}]
                if {$target_name eq $master} {
                    set target_name [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL}]
                }
            }
            if {$target_name eq $master} continue
            set target [$db findMaster $target_name]
            if {$target ne "NULL" && ![$skip $target_name]} {
                $inst swapMaster $target
                incr swapped
                incr count
            }
        }
        if {$count == 0} break
        utl::info FLW 963 "Slew round $round: $count drivers to a faster Vt, [sta::max_slew_violation_count] slew violations left."
    }
    utl::info FLW 964 "$swapped slew drivers swapped to a faster Vt."
    return $swapped
}

# ----------------------------------------------------------------------------
# Leakage recovery
# ----------------------------------------------------------------------------
# SLVT logic cells whose worst setup slack is above a threshold go to LVT, a
# round at a time with falling thresholds. After each round the cells of the
# round that lie on a path now below FLOOR_PS go back to SLVT, so that no
# path that had the floor loses it and no path below it changes. Slower cells
# only gain hold. Flops are LVT or RVT already, and clock gates and clock
# buffers keep their Vt.
proc vt_cell_slack {inst} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc vt_recover_rounds {floor thresholds {skip vt_swap_no_skip}} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set recovered 0
    foreach threshold $thresholds {
        # slacks first: a swap would make the next query time the design again
        set moved [dict create]
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![regexp {_ASAP7_75t_SL$} $master] || [regexp {^(ICG|SDF|DFF)} $master]} continue
            set slack [vt_cell_slack $inst]
            if {$slack eq "" || $slack < $threshold} continue
            set target_name [regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L}]
            if {[$db findMaster $target_name] eq "NULL" || [$skip $target_name]} continue
            dict set moved [$inst getName] [list $inst $master $target_name]
        }
        dict for {name entry} $moved {
            lassign $entry inst master target_name
            $inst swapMaster [$db findMaster $target_name]
        }
        set tried [dict size $moved]

        # the round's cells on paths below the floor go back
        set restored 0
        for {set pass 1} {$pass <= 20} {incr pass} {
            set back {}
            foreach path_end [find_timing_paths -path_delay max -slack_max $floor -group_path_count 5000 -endpoint_path_count 1] {
                foreach point [get_property $path_end points] {
                    set pin [get_property $point pin]
                    if {[get_property $pin is_port]} continue
                    set name [[sta::sta_to_db_inst [$pin instance]] getName]
                    if {[dict exists $moved $name]} {
                        lappend back $name
                    }
                }
            }
            if {![llength $back]} break
            foreach name [lsort -unique $back] {
                lassign [dict get $moved $name] inst master target_name
                $inst swapMaster [$db findMaster $master]
                dict unset moved $name
                incr restored
            }
        }
        set count [dict size $moved]
        incr recovered $count
        utl::info FLW 965 [format "Vt recovery above %.0f ps: %d of %d cells to LVT, worst setup %.1f ps." \
            $threshold $count $tried [sta::worst_slack -max]]
    }
    utl::info FLW 966 "$recovered SLVT cells recovered to LVT."
    return $recovered
}
