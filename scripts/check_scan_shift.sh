#!/usr/bin/env bash
# ============================================================================
# check_scan_shift.sh   shift simulation through every scan chain
# ============================================================================
# scripts/check_scan_shift.sh [--patch STEP.tcl] DATABASE [CHAINS]
# CHAINS defaults to scan_chains.txt beside DATABASE. A patch is an OpenROAD
# Tcl step applied to the database before the netlist is written.

set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
work=${SCAN_CHECK_DIR:-$repo/build/scan}

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}

patch=""
if [ "${1:-}" = "--patch" ]; then
    patch=$(realpath -m "${2:-}")
    shift 2
fi
[ $# -ge 1 ] || fail "usage: $0 [--patch STEP.tcl] DATABASE [CHAINS]"
database=$(realpath -m "$1")
chains=$(realpath -m "${2:-$(dirname "$database")/scan_chains.txt}")

[ -f "$database" ] || fail "no database $database"
[ -f "$chains" ] || fail "no chain order $chains"
[ -z "$patch" ] || [ -f "$patch" ] || fail "no patch $patch"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Netlist and chain lengths from the database
# ----------------------------------------------------------------------------
cat > "$work/write_netlist.tcl" <<'EOF'
read_db $::env(DATABASE)
if {$::env(PATCH) ne ""} {
    source $::env(PATCH)
}
set block [ord::get_db_block]

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        incr scan_flops
    }
}

set lengths [lrepeat 32 0]
set listed  0
set file    [open $::env(CHAINS)]
foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line " "]
    lassign $fields chain domain count
    if {[llength $fields] != $count + 3 || $chain < 0 || $chain > 31 || [lindex $lengths $chain] != 0} {
        puts "SCAN SHIFT FAIL: bad chain line for chain $chain"
        exit 1
    }
    foreach name [lrange $fields 3 end] {
        if {[$block findInst $name] eq "NULL"} {
            puts "SCAN SHIFT FAIL: chain $chain lists $name, which is not in the database"
            exit 1
        }
    }
    lset lengths $chain $count
    incr listed $count
}
close $file
if {$listed != $scan_flops} {
    puts "SCAN SHIFT FAIL: $listed flops in the chain order, $scan_flops scan flops in the database"
    exit 1
}

set file [open $::env(LENGTHS) w]
foreach count $lengths {
    puts $file [format %x $count]
}
close $file

# Physical cells have no function
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
EOF

DATABASE=$database PATCH=$patch CHAINS=$chains LENGTHS=$work/chain_lengths.hex NETLIST=$work/scan_netlist.v \
    openroad -no_init -no_splash -exit -threads 4 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || { grep "SCAN SHIFT FAIL" "$work/write_netlist.log" || tail -5 "$work/write_netlist.log"; fail "netlist not written"; }

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Yosys gives no model for the clock gate, so the hand model is renamed for
# every gate cell that the netlist uses.
libraries=$(ls "$platform"/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib* 2>/dev/null) \
    || fail "no Liberty files in $platform/lib/NLDM"
yosys -q -l "$work/cells.log" \
    -p "$(for library in $libraries; do echo "read_liberty -ignore_miss_func $library;"; done) write_verilog -noattr $work/cells.v" \
    || fail "cell models not written"

: > "$work/clock_gates.v"
for cell in $(grep -o '^ *ICG[A-Za-z0-9_]*' "$work/scan_netlist.v" | sort -u); do
    sed "s/ICGx1_ASAP7_75t_L/$cell/" "$repo/tests/models/icg_asap7.v" >> "$work/clock_gates.v"
done

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
    "$repo/tests/benches/scan_shift_tb.v" "$work/scan_netlist.v" "$work/cells.v" "$work/clock_gates.v" \
    "$repo"/model/macros/*.sv > "$work/compile.log" 2>&1 \
    || { tail -20 "$work/compile.log"; fail "netlist does not compile"; }

vvp -n "$work/scan_shift.vvp" +lengths="$work/chain_lengths.hex" > "$work/simulation.log" 2>&1 || true
grep -v 'finish called' "$work/simulation.log"
if ! grep -q "^SCAN SHIFT PASS" "$work/simulation.log"; then
    grep -q "^SCAN SHIFT FAIL" "$work/simulation.log" || echo "SCAN SHIFT FAIL: simulation gave no result"
    exit 1
fi
