#!/usr/bin/env bash
# ============================================================================
# check_ram_clock_gate.sh   gated macro clocks of the register-file wrapper
# ============================================================================
# Usage: scripts/check_ram_clock_gate.sh [--patch FILE.patch]
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "RAM CLOCK GATE FAIL: $*"
    exit 1
}

patch_file=""
if [ $# -gt 0 ]; then
    [ $# -eq 2 ] && [ "$1" = "--patch" ] || fail "usage: $0 [--patch FILE.patch]"
    patch_file=$(realpath -m "$2")
    [ -f "$patch_file" ] || fail "no patch $2"
fi

for tool in iverilog vvp verilator patch; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done

rtl_files="rtl/tieq_ram_1r1w.sv rtl/tieq_clock_gate.sv"
model_files="model/macros/fakeregfile_32x46.sv model/macros/fakeregfile_64x64.sv model/macros/fakeregfile_128x64.sv tests/models/icg_asap7.v"
bench=tests/benches/ram_clock_gate_tb.sv
for file in $rtl_files $model_files $bench; do
    [ -f "$file" ] || fail "no file $file"
done

# The folder may hold the case runs' folders, so only this run's own
# products are removed.
work="${RAM_GATE_DIR:-build/ram_clock_gate}"
mkdir -p "$work"
rm -rf "$work/rtl" "$work/icarus" "$work/verilator"

# ----------------------------------------------------------------------------
# RTL copy
# ----------------------------------------------------------------------------
mkdir -p "$work/rtl"
cp $rtl_files "$work/rtl/"
if [ -n "$patch_file" ]; then
    patch -s -t -N -d "$work" -p1 < "$patch_file" || fail "patch $patch_file does not apply"
fi

sources="$work/rtl/tieq_ram_1r1w.sv $work/rtl/tieq_clock_gate.sv $model_files $bench"

# ----------------------------------------------------------------------------
# Icarus
# ----------------------------------------------------------------------------
mkdir -p "$work/icarus"
if ! iverilog -g2012 -o "$work/icarus/bench.vvp" -s ram_clock_gate_tb $sources > "$work/icarus/compile.log" 2>&1; then
    cat "$work/icarus/compile.log"
    fail "the Icarus bench does not build"
fi
icarus_status=0
vvp -n "$work/icarus/bench.vvp" > "$work/icarus/simulation.log" 2>&1 || icarus_status=$?
sed 's/^/icarus     /' "$work/icarus/simulation.log"
icarus_result=$(tail -n 1 "$work/icarus/simulation.log")

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------
# Verilator adds its own report lines, each beginning with "- ", after the
# bench's result.
mkdir -p "$work/verilator"
if ! verilator --binary --timing --timescale 1ns/1ps -j 4 --Mdir "$work/verilator" \
        --top-module ram_clock_gate_tb $sources > "$work/verilator/compile.log" 2>&1; then
    cat "$work/verilator/compile.log"
    fail "the Verilator bench does not build"
fi
verilator_status=0
"$work/verilator/Vram_clock_gate_tb" +verilator+quiet > "$work/verilator/simulation.log" 2>&1 || verilator_status=$?
grep -v '^- ' "$work/verilator/simulation.log" > "$work/verilator/bench.log" || true
sed 's/^/verilator  /' "$work/verilator/bench.log"
verilator_result=$(tail -n 1 "$work/verilator/bench.log")

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
[ "$icarus_status" -eq 0 ] || fail "vvp exited with status $icarus_status"
[ "$verilator_status" -eq 0 ] || fail "the Verilator bench exited with status $verilator_status"
if [ "$icarus_result" != "PASS" ] || [ "$verilator_result" != "PASS" ]; then
    fail "icarus ${icarus_result:-no result}, verilator ${verilator_result:-no result}"
fi
echo "RAM CLOCK GATE PASS"
