# ============================================================================
# report_placed_timing.tcl   setup timing at SS on a placed database
# ============================================================================
# Usage: ODB=... openroad -no_init -exit scripts/report_placed_timing.tcl

# slow corner, every threshold voltage, and the macros' typical views
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
        read_liberty $library
    }
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(ODB)
read_sdc [file join [file dirname [info script]] .. flow constraints tieq_func.sdc]
source $platform/setRC.tcl
estimate_parasitics -placement

# summary and worst endpoints
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end

# share of SLVT cells among the standard cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
puts [format "standard cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
