#!/usr/bin/env python3
# ============================================================================
# check_vt_share.py   SLVT share of the standard cells in a netlist
# ============================================================================
"""Usage: check_vt_share.py NETLIST [--max PERCENT]"""

import argparse
import re
import sys
from pathlib import Path

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)", re.IGNORECASE)
CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(L|R|SL|SRAM))\s+\\?[^\s(]+\s*\(", re.MULTILINE)

parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a netlist")
parser.add_argument("netlist", type=Path)
parser.add_argument("--max", type=float, default=32.0, help="largest SLVT share in percent")
arguments = parser.parse_args()

if not arguments.netlist.is_file():
    print(f"VT SHARE FAIL: no netlist {arguments.netlist}")
    sys.exit(1)

text = arguments.netlist.read_text(errors="replace")
counts = {"L": 0, "R": 0, "SL": 0, "SRAM": 0}
for match in CELL.finditer(text):
    if PHYSICAL_ONLY.match(match.group(1)):
        continue
    counts[match.group(2)] += 1

total = sum(counts.values())
if total == 0:
    print(f"VT SHARE FAIL: no ASAP7 standard cell found in {arguments.netlist}")
    sys.exit(1)

share = 100.0 * counts["SL"] / total
print(f"cells {total}  LVT {counts['L']}  RVT {counts['R']}  SLVT {counts['SL']}  SRAM-Vt {counts['SRAM']}")
print(f"SLVT share {share:.2f}% (limit {arguments.max:.1f}%)")
if share > arguments.max:
    print("VT SHARE FAIL")
    sys.exit(1)
print("VT SHARE PASS")
