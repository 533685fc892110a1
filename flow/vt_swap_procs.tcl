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
