# ============================================================================
# cts.tcl   macro clock pins, port budgets, repair and Vt recovery
# ============================================================================

# ----------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ----------------------------------------------------------------------------
# Each pin joins the tree one buffer above the leaf of the nearest register
# whose clock reaches the pin's old net through tree buffers alone, so that no
# clock gate lies between. The macros are then clocked one buffer delay ahead
# of the registers, which eases their 50 ps hold at the inputs.
set block [ord::get_db_block]

proc clock_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {![string match "BUF*" [[$inst getMaster] getName]]} {
            return [$net getName]
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
    }
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} continue
    lappend leaves [list $net [clock_root $net]]
}

foreach pin $::macro_clock_pins {
    lassign $pin inst_name pin_name root_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set best_net  NULL
    set best_dist 1e30
    foreach leaf $leaves {
        lassign $leaf net root
        if {$root ne $root_name} continue
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
            if {![regexp {DFF|SDF} [[[$sink getInst] getMaster] getName]]} continue
            lassign [$sink getAvgXY] found sx sy
            set dist [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$dist < $best_dist} {
                set best_dist $dist
                set best_net $net
            }
        }
    }
    if {$best_net eq "NULL"} {
        utl::error FLW 923 "No register leaf of $root_name near $inst_name/$pin_name."
    }
    set leaf_buffer [[$best_net getFirstOutput] getInst]
    foreach input [$leaf_buffer getITerms] {
        if {[$input isInputSignal]} {
            set parent [[$input getNet] getFirstOutput]
            if {$parent ne "NULL" && [string match "BUF*" [[[$parent getInst] getMaster] getName]]} {
                set best_net [$input getNet]
            }
        }
    }
    $iterm connect $best_net
    utl::info FLW 924 [format "%s/%s on %s, %.1f um from its nearest register" \
        $inst_name $pin_name [$best_net getName] [expr {$best_dist / double([$block getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------
# The SDC is read again once the tree exists, so that the port budgets count
# from the mean clock arrival at the registers rather than from an ideal clock.
set ::clock_tree_built 1
read_sdc $::env(TIEQ_FUNC_SDC)
estimate_parasitics -placement

repair_timing_helper

# ----------------------------------------------------------------------------
# Vt recovery
# ----------------------------------------------------------------------------
# Timing repair leaves more SLVT cells than the specification's share allows.
# Cells on paths with slack go back to slower Vt, keeping 5 ps of setup.
repair_timing -recover_power 100 -setup_margin 5 -verbose

detailed_placement
check_placement -verbose
