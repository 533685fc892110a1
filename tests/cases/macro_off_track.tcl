# ============================================================================
# macro_off_track.tcl   lower bank of lane 0 moved half an M4 pitch
# ============================================================================

foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_lane0*u_bank1*u_macro" [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y - 24}]
        $inst setPlacementStatus FIRM
    }
}
