# ============================================================================
# cts.tcl   macro clock pins, port budgets, repair and Vt recovery
# ============================================================================

# ----------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ----------------------------------------------------------------------------
# Each macro gets a clock buffer of its own beside its clock pins, fed from the
# tree one level above the leaf of the nearest register whose clock reaches the
# pin's old net through tree buffers alone, so that no clock gate lies between.
# The pins load 25 fF each, which would slow the whole branch if they hung on a
# tree net directly, and a BUFx4 took 110 ps at SS to drive them, so the
# buffer is a BUFx12 like the tree's. cts_balance.tcl then moves each buffer
# to the tree net that clocks its macro just ahead of the registers.
#
# A gated port's clock gate (specification 4.6) hangs on that buffer in
# place of the pin and stands between it and the macro edge. It drives its
# pin alone: an ICGx1 gives 170 ps of slew into 25 fF at TT, so the gate
# becomes an ICGx5 (about 50 ps). The DC gates drive harder but want 36 ps
# more enable setup at SS, and the history and FIFO read enables arrive late
# in the cycle.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]

# the macro pin behind an entry of ::macro_clock_pins: the pin itself, or the
# pin that the entry's clock gate drives
proc macro_pin_iterm {inst pin_name} {
    if {![string match gate:* $pin_name]} {
        return [$inst findITerm $pin_name]
    }
    set gate [[ord::get_db_block] findInst [string range $pin_name 5 end]]
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load getInst] eq $inst} {
            return $load
        }
    }
    utl::error FLW 925 "Clock gate [$gate getName] does not drive [$inst getName]."
}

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

# clock pins by macro
set macro_pins [dict create]
foreach pin $::macro_clock_pins {
    lassign $pin inst_name pin_name root_name
    dict lappend macro_pins $inst_name [list $pin_name $root_name]
}

dict for {inst_name pins} $macro_pins {
    set inst [$block findInst $inst_name]
    lassign [lindex $pins 0] pin_name root_name
    lassign [[macro_pin_iterm $inst $pin_name] getAvgXY] found x y

    # nearest register leaf of the same clock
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
        utl::error FLW 923 "No register leaf of $root_name near $inst_name."
    }

    # one level up
    set leaf_buffer [[$best_net getFirstOutput] getInst]
    foreach input [$leaf_buffer getITerms] {
        if {[$input isInputSignal]} {
            set parent [$input getNet]
        }
    }

    # buffer outside the pin edge
    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_[$inst getId]"]
    set net [odb::dbNet_create $block "macro_clock_[$inst getId]"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    # gates next to the edge, the buffer beyond them
    set box [$inst getBBox]
    set west [expr {abs($x - [$box xMin]) < abs($x - [$box xMax])}]
    set gap [expr {$dbu + [$macro_gate_master getWidth] + $dbu}]
    if {$west} {
        set bx [expr {[$box xMin] - $gap - [$buffer_master getWidth]}]
    } else {
        set bx [expr {[$box xMax] + $gap}]
    }
    $buffer setLocation $bx $y
    $buffer setPlacementStatus PLACED
    foreach pin $pins {
        set pin_name [lindex $pin 0]
        if {![string match gate:* $pin_name]} {
            [$inst findITerm $pin_name] connect $net
            continue
        }
        # the gate at its pin's height
        set gate [$block findInst [string range $pin_name 5 end]]
        $gate swapMaster $macro_gate_master
        [$gate findITerm CLK] connect $net
        lassign [[macro_pin_iterm $inst $pin_name] getAvgXY] found px py
        if {$west} {
            set gx [expr {[$box xMin] - $dbu - [$macro_gate_master getWidth]}]
        } else {
            set gx [expr {[$box xMax] + $dbu}]
        }
        $gate setLocation $gx $py
        $gate setPlacementStatus PLACED
        utl::info FLW 926 "[$gate getName] gates [$inst getName] from [$buffer getName]."
    }
    utl::info FLW 924 [format "%s clocked by %s from %s, %.1f um from its nearest register" \
        $inst_name [$buffer getName] [$parent getName] [expr {$best_dist / double($dbu)}]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets and branch balance
# ----------------------------------------------------------------------------
# The SDC is read again once the tree exists, so that the port budgets count
# from the mean clock arrival at the registers rather than from an ideal clock.
set ::clock_tree_built 1
read_sdc $::env(TIEQ_FUNC_SDC)
source [file join [file dirname [info script]] cts_balance.tcl]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The platform bars every *xp* cell, the kit's delay cells among them. Hold
# repair alone takes them, so that a scan link or macro input needs one cell
# rather than a string of buffers. Left free, power recovery swapped repair
# buffers for them: run R5b found an HB2xp67 driving 20 loads on the worst
# path at global route, 142 ps.
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
estimate_parasitics -placement
repair_timing_helper -setup
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells

# ----------------------------------------------------------------------------
# Vt recovery
# ----------------------------------------------------------------------------
# Timing repair leaves more SLVT cells than the specification's share allows.
# Cells on paths with slack go back to slower Vt, keeping the setup margin
# that repair kept.
repair_timing -recover_power 100 -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

detailed_placement
check_placement -verbose
