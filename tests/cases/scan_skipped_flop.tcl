# ============================================================================
# scan_skipped_flop.tcl   chain 5 bypasses one flop, shift check must fail
# ============================================================================
# Patch for scripts/check_scan_shift.sh --patch. The 41st flop of chain 5
# takes SI from the 39th, so the chain is one flop shorter than listed.

set block [ord::get_db_block]
set file  [open $::env(CHAINS)]
foreach line [split [read $file] \n] {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "5"} {
        set source [$block findInst [lindex $fields [expr {3 + 38}]]]
        set target [$block findInst [lindex $fields [expr {3 + 40}]]]
    }
}
close $file

set si [$target findITerm SI]
$si disconnect
$si connect [[$source findITerm QN] getNet]
puts "Patched: [$target getName] SI from [$source getName] QN"
