# ============================================================================
# vt_swap.tcl   Vt swap on the routed database
# ============================================================================
# Run through the flow's "run" target in the closure variant, whose 5_route.odb
# and 5_route.sdc are copies of the base variant's final database and SDC.
# Writes 5_vt_swap.odb and 5_vt_swap.sdc, which flow/route_repair.tcl takes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SWAP_SPEF)
}
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Vt swap
# ----------------------------------------------------------------------------
# Paths within 10 ps of failing, six rounds at most (flow/vt_swap_procs.tcl)
source [file join [file dirname [info script]] vt_swap_procs.tcl]
vt_swap_rounds 10 6

# ----------------------------------------------------------------------------
# Leakage recovery
# ----------------------------------------------------------------------------
# SLVT cells with slack go to LVT, and none takes a path below 40 ps: on
# release 1.0's routed database this moved 10,646 of 13,199 SLVT cells and
# left the worst setup slack where it was (runs/017).
vt_recover_rounds 40 {150 100 70 55}

report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/5_vt_swap.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_vt_swap.sdc
