# ============================================================================
# macro_clock_open.tcl   write clock of lane 0 lower bank left open
# ============================================================================

foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_lane0*u_bank1*u_macro" [$inst getName]]} {
        set iterm [$inst findITerm wclk]
        $iterm disconnect
        puts "Patched: [$inst getName]/wclk disconnected"
    }
}
