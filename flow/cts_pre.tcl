# ============================================================================
# cts_pre.tcl   tree builder arguments and macro clock pins
# ============================================================================

# ----------------------------------------------------------------------------
# Tree builder arguments
# ----------------------------------------------------------------------------
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST)]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which clocked them well
# ahead of the registers. Their clock pins leave the net here and join the
# register tree in cts.tcl.
set ::macro_clock_pins {}
set block [ord::get_db_block]
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        set net [$block findNet [get_full_name $source]]
        if {$net eq "NULL"} {
            utl::error FLW 921 "No net for the source of clock [get_name $clock]."
        }
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend ::macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
                $iterm disconnect
            }
        }
    }
}

# The clock gates of the macro ports (specification 4.6) leave the net too:
# each drives one macro clock pin, and joins its macro's clock buffer in
# cts.tcl, so that the gate and the pin sit together beside the macro. A gate
# in the tree would get a subtree of its own for a single pin, far from the
# pin.
set gates 0
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        set net [$block findNet [get_full_name $source]]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match ICG* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
            set out [[$inst findITerm GCLK] getNet]
            if {$out eq "NULL"} continue
            set macros {}
            set others 0
            foreach load [$out getITerms] {
                if {![$load isInputSignal]} continue
                if {[[[$load getInst] getMaster] isBlock]} {
                    lappend macros [[$load getInst] getName]
                } else {
                    incr others
                }
            }
            if {[llength $macros] != 1 || $others} {
                if {[llength $macros]} {
                    utl::error FLW 927 "Clock gate [$inst getName] drives [llength $macros] macro pins and $others other pins."
                }
                continue
            }
            lappend ::macro_clock_pins [list [lindex $macros 0] "gate:[$inst getName]" [$net getName]]
            $iterm disconnect
            incr gates
        }
    }
}
utl::info FLW 922 "[llength $::macro_clock_pins] macro clock pins taken off the clock nets, $gates of them through a clock gate of their own."

# every register-file port but the tap banks' reads has its gate
if {$gates != 14 || [llength $::macro_clock_pins] != 23} {
    utl::error FLW 928 "Expected 23 macro clock pins and 14 macro clock gates, found [llength $::macro_clock_pins] and $gates."
}
