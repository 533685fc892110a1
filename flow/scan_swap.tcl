# ============================================================================
# scan_swap.tcl   swap every flop for its scan twin
# ============================================================================

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# ----------------------------------------------------------------------------
# DFFHQN to SDFH, DFFLQN to SDFL
# ----------------------------------------------------------------------------
# The twin has two more pins, which odb's swapMaster refuses, so each flop is
# rebuilt under its own name on the same D, CLK and QN nets. SI stays open
# until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt]} {
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# ----------------------------------------------------------------------------
# Nothing may stay outside the chains
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        utl::error FLW 902 "[$inst getName]: $master has no scan twin"
    }
}
utl::info FLW 903 "Scan swap: $swapped flops now SDFH or SDFL, SE on scan_en."
