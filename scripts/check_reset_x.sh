#!/usr/bin/env bash
# ============================================================================
# check_reset_x.sh   four-state check that control outputs leave X at reset
# ============================================================================
# Usage: scripts/check_reset_x.sh [--patch FILE.patch]
set -euo pipefail
cd "$(dirname "$0")/.."

patch_file=""
if [ "${1:-}" = "--patch" ]; then
    patch_file="$2"
fi

work="${XCHECK_DIR:-build/xcheck}"
rm -rf "$work"
mkdir -p "$work"

# RTL copy, so that a failing case can be patched in
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
for file in $files; do
    mkdir -p "$work/$(dirname "$file")"
    cp "$file" "$work/$file"
done
if [ -n "$patch_file" ]; then
    patch -s -d "$work" -p1 < "$patch_file"
fi

sources=""
for file in $files; do
    sources="$sources $work/$file"
done

if ! iverilog -g2012 -o "$work/reset_x.vvp" -s tieq_reset_x_tb $sources \
        model/macros/*.sv tests/models/icg_asap7.v tests/benches/tieq_reset_x_tb.v > "$work/compile.log" 2>&1; then
    cat "$work/compile.log"
    echo "XCHECK FAIL: the simulation does not build"
    exit 1
fi

vvp -n "$work/reset_x.vvp" | tee "$work/simulation.log"
if ! grep -q "^XCHECK PASS" "$work/simulation.log"; then
    exit 1
fi
