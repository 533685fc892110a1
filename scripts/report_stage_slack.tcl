# ============================================================================
# report_stage_slack.tcl   setup slack of the product-tree stages at SS
# ============================================================================
# ODB=... SPEF=... openroad -no_init -no_splash -exit -threads 4 scripts/report_stage_slack.tcl
# SPEF is sign-off's slow-corner extraction. AIM_PS (default 25) is the margin
# of the specification, section 9.5.

set aim_ps [expr {[info exists ::env(AIM_PS)] ? $::env(AIM_PS) : 25.0}]
foreach name {ODB SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL  $name not given or missing"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Libraries, database, parasitics and constraints
# ----------------------------------------------------------------------------
if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
    foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
        read_liberty $library
    }
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(ODB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. flow constraints tieq_func.sdc]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Worst setup slack by stage
# ----------------------------------------------------------------------------
# Edge 4 registers take the carry-save rows and edge 5 registers the sum, in
# each lane's tree (specification, section 4.3).
proc stage_pins {register} {
    set pins {}
    foreach cell [all_registers -cells] {
        if {[regexp "^u_lane\[0-3\]\\.u_tree/${register}\\\[" [get_full_name $cell]]} {
            lappend pins [get_pins -of_objects $cell -filter "direction == input && name == D"]
        }
    }
    return [concat {*}$pins]
}

# The worst path as {slack endpoint}. Path objects are read at once, since the
# next query frees them.
proc worst_path {args} {
    set path [lindex [find_timing_paths {*}$args -path_delay max -sort_by_slack] 0]
    return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set failures 0
lassign [worst_path] slack endpoint
puts [format "all endpoints          worst setup %8.1f ps  at %s" $slack $endpoint]

foreach {stage register} {"edge 4 carry_save" carry_save "edge 5 sum" sum} {
    set pins [stage_pins $register]
    if {[llength $pins] == 0} {
        puts "FAIL  $stage: no register matched"
        incr failures
        continue
    }
    lassign [worst_path -to $pins] slack endpoint
    set state [expr {$slack >= $aim_ps ? "MET " : "MISS"}]
    puts [format "%s  %-18s %5d endpoints, worst setup %8.1f ps (aim %.0f) at %s" \
        $state $stage [llength $pins] $slack $aim_ps $endpoint]
    for {set lane 0} {$lane < 4} {incr lane} {
        set lane_pins {}
        foreach pin $pins {
            if {[string match "u_lane$lane.*" [get_full_name $pin]]} {
                lappend lane_pins $pin
            }
        }
        puts [format "      lane %d            %5d endpoints, worst setup %8.1f ps" \
            $lane [llength $lane_pins] [lindex [worst_path -to $lane_pins] 0]]
    }
    report_checks -to $endpoint -path_delay max -fields {slew cap fanout} -digits 1
}

exit [expr {$failures > 0}]
