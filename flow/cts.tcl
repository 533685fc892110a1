# ============================================================================
# cts.tcl   port budgets on the built tree, then timing repair
# ============================================================================

# The SDC is read again once the tree exists, so that the port budgets count
# from the mean clock arrival at the registers rather than from an ideal clock.
set ::clock_tree_built 1
read_sdc $::env(TIEQ_FUNC_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
