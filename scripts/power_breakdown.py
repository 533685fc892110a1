#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py   sign-off power by kind, unit and macro
# ============================================================================
"""Usage: power_breakdown.py SIGNOFF_FOLDER [--limits FILE] [--instances FILE]"""

import argparse
import csv
import json
import re
import sys
import textwrap
import tomllib
from collections import defaultdict
from pathlib import Path

TOLERANCE_MW = 0.1
UNITS = ["u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_front_end", "u_update_engine",
         "u_error_mapper", "u_register_ring", "u_control_crossing"]
CLOCK_TREE = "clock tree"
OTHER = "other"
KINDS = ["Macro clock pins", "Macro data pins and rest", "SRAM power added", "Clock buffers",
         "Clock gates", "Flops", "Hold buffers", "Other logic"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OUTPUT_PINS = ["Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"]
ENABLE_OF_CLOCK = {"rclk": "ren_in", "wclk": "wen_in", "clk": "ce_in"}
REPORT_FIGURES = {"power": "power_mw", "macro": "macro_power_mw", "clock": "clock_power_mw",
                  "sequential": "sequential_power_mw", "combinational": "combinational_power_mw",
                  "leakage": "leakage_power_mw"}
FLAVOURS = [("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"), ("SRAM", "SRAM Vt")]

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
INSTANCE = re.compile(r"^\s*([A-Za-z][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s(){},]+)\s*\)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def fail(message):
    sys.exit(f"POWER BREAKDOWN FAIL: {message}")


def block(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[start:position + 1]
    fail(f"unbalanced braces after offset {start}")


def mean_values(text, group):
    match = re.search(group + r"\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", text)
    if not match:
        return None
    values = [float(value) for value in match.group(1).split(",")]
    return sum(values) / len(values)


def read_macro_liberty(path):
    text = path.read_text()
    if not re.search(r'voltage_unit\s*:\s*"1V"', text) or not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text):
        fail(f"{path}: energy is not in pJ (1V and 1pf expected)")
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not cell:
        fail(f"{path}: no cell")
    clocks = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", text):
        body = block(text, match.start())
        if not re.search(r"\bclock\s*:\s*true", body):
            continue
        rise = mean_values(body, "rise_power")
        fall = mean_values(body, "fall_power")
        if rise is None or fall is None:
            fail(f"{path}: clock pin {match.group(1)} has no rise and fall energy")
        clocks[match.group(1)] = (rise, fall)
    if not clocks:
        fail(f"{path}: cell {cell.group(1)} has no clock pin")
    pins = set(re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", text))
    return cell.group(1), clocks, pins


def read_instances(path):
    rows = []
    with path.open(newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path}: header {header} is not {COLUMNS}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: row does not parse: {fields}")
            if min(internal, switching, leakage, total) < 0.0:
                fail(f"{path}:{number}: negative power")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * total:
                fail(f"{path}:{number}: parts do not add up to total_w")
            rows.append({"instance": fields[0], "cell": fields[1], "internal": internal * 1e3,
                         "switching": switching * 1e3, "leakage": leakage * 1e3, "total": total * 1e3})
    if not rows:
        fail(f"{path}: no instance")
    return rows


def read_activity(path):
    activity = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        if not match:
            fail(f"{path}:{number}: line does not parse")
        try:
            activity[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{path}:{number}: line does not parse")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_netlist(path):
    text = path.read_text(errors="replace")
    cells = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = [(pin, net.lstrip("\\")) for pin, net in CONNECTION.findall(match.group(3))]
        cells[match.group(2).lstrip("\\").strip()] = pins
    if not cells:
        fail(f"{path}: no instance")
    return cells


def named_unit(name):
    head = re.split(r"[./]", name, maxsplit=1)[0]
    return head if head in UNITS else None


def assign_units(rows, netlist, clock_cells):
    unit = {}
    driver = {}
    loads = defaultdict(list)
    output = {}
    for name, pins in netlist.items():
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                output.setdefault(name, net)
                driver[net] = name
            else:
                loads[net].append(name)

    # names first
    for row in rows:
        name = row["instance"]
        if named_unit(name):
            unit[name] = named_unit(name)
        elif name in clock_cells:
            unit[name] = CLOCK_TREE
        elif name.startswith("u_") or name not in netlist:
            unit[name] = OTHER
        elif name in output and named_unit(output[name]):
            unit[name] = named_unit(output[name])

    # Cells inserted by synthesis and repair often drive anonymous nets, so they
    # take the one unit among their loads, or else the unit of their driver.
    while True:
        found = {}
        for name in netlist:
            if name in unit:
                continue
            candidates = {unit.get(load) for load in loads.get(output.get(name), [])} & set(UNITS)
            if len(candidates) != 1:
                inputs = [net for pin, net in netlist[name] if pin not in OUTPUT_PINS]
                candidates = {unit.get(driver.get(net)) for net in inputs} & set(UNITS)
            if len(candidates) == 1:
                found[name] = candidates.pop()
        if not found:
            break
        unit.update(found)
    return {row["instance"]: unit.get(row["instance"], OTHER) for row in rows}


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    numeric = [all(re.fullmatch(r"[-+]?[\d.,]+%?", str(row[index])) or row[index] == "" for row in rows)
               for index in range(len(headers))]
    numeric[0] = False
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).rjust(width) if right else str(cell).ljust(width)
                         for cell, width, right in zip(cells, widths, numeric)).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


def emit(sentence, headers, rows):
    print(textwrap.fill(sentence, width=79))
    print()
    print(table(headers, rows))
    print()


def mw(value):
    return f"{value:.3f}"


def count(value):
    return f"{value:,}"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%"


# Inputs
parser = argparse.ArgumentParser(description="sign-off power by kind, unit and macro")
parser.add_argument("signoff", type=Path, help="sign-off output folder, e.g. build/signoff/tieq")
parser.add_argument("--limits", type=Path, default=Path(__file__).resolve().parent.parent / "signoff/tieq.limits.toml")
parser.add_argument("--instances", type=Path, help="power per instance (default: SIGNOFF/power/instances.tsv)")
arguments = parser.parse_args()

folder = arguments.signoff
paths = {
    "report": folder / "report.json",
    "instances": arguments.instances or folder / "power/instances.tsv",
    "clocks": folder / "power/clocks.log",
    "activity": folder / "activity/activity.tcl",
    "netlist": folder / "layout/final.v",
    "limits": arguments.limits,
}
for what, path in paths.items():
    if not path.is_file():
        fail(f"no {what} file {path}")
liberty_paths = sorted((folder / "power").glob("macro*.lib"))
if not liberty_paths:
    fail(f"no macro Liberty in {folder / 'power'}")

try:
    figures = json.loads(paths["report"].read_text())["figures"]
    signoff_mw = {name: float(figures[key]) for name, key in REPORT_FIGURES.items()}
except (KeyError, ValueError, TypeError) as error:
    fail(f"{paths['report']}: power figure missing ({error})")

with paths["limits"].open("rb") as handle:
    added_mw = tomllib.load(handle).get("power", {}).get("macro_mw")
if not added_mw:
    fail(f"{paths['limits']}: no [power.macro_mw]")

macro_cells = {}
for path in liberty_paths:
    cell, clocks, pins = read_macro_liberty(path)
    macro_cells[cell] = (clocks, pins)

rows = read_instances(paths["instances"])
activity = read_activity(paths["activity"])
netlist = read_netlist(paths["netlist"])
clock_cells = {line.split()[2] for line in paths["clocks"].read_text().splitlines() if line.startswith("GROUP clock ")}
if not clock_cells:
    fail(f"{paths['clocks']}: no clock cell")

for row in rows:
    if row["instance"] not in netlist and row["total"] > 0.0:
        fail(f"{row['instance']} draws power but is not in {paths['netlist']}")
missing = set(netlist) - {row["instance"] for row in rows}
if missing:
    fail(f"{paths['instances']}: {len(missing)} netlist instances have no row, {sorted(missing)[0]} among them")

# Macros
def macro_pin_activity(instance, pin):
    name = instance.replace("/", ".") + "." + pin
    if name not in activity:
        fail(f"{paths['activity']}: no activity for {name}")
    return activity[name]


macros = []
for row in rows:
    if row["cell"] not in macro_cells:
        continue
    if row["cell"] not in added_mw:
        fail(f"{paths['limits']}: no SRAM power for {row['cell']}")
    clocks, pins = macro_cells[row["cell"]]
    unknown = set(clocks) - set(ENABLE_OF_CLOCK)
    if unknown:
        fail(f"{row['cell']}: no port enable known for clock pins {sorted(unknown)}")
    ports = {"ren_in", "wen_in"} if "ren_in" in pins else {"ce_in", "we_in"}
    needed = set(clocks) | {ENABLE_OF_CLOCK[pin] for pin in clocks} | ports
    pin_activity = {pin: macro_pin_activity(row["instance"], pin) for pin in needed}
    clock_mw = 0.0
    saving_mw = 0.0
    for pin, (rise, fall) in clocks.items():
        rate = pin_activity[pin][0]
        pin_mw = rate / 2.0 * (rise + fall) * 1e-9
        clock_mw += pin_mw
        saving_mw += pin_mw * (1.0 - pin_activity[ENABLE_OF_CLOCK[pin]][1])
    if clock_mw > row["internal"] + 1e-6:
        fail(f"{row['instance']}: clock pins {clock_mw:.4f} mW exceed the Liberty internal power")

    # The single-port macro writes only when ce_in is high, so its reads are ce_in without we_in.
    if "ren_in" in ports:
        read, write = pin_activity["ren_in"][1], pin_activity["wen_in"][1]
    else:
        write = pin_activity["we_in"][1]
        read = pin_activity["ce_in"][1] - write
    macros.append({"row": row, "clock": clock_mw, "pins": len(clocks), "added": float(added_mw[row["cell"]]),
                   "read": read, "write": write, "saving": saving_mw})
if not macros:
    fail(f"{paths['instances']}: no macro instance")

# Kinds
kinds = {kind: {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0} for kind in KINDS}
leakage = defaultdict(lambda: [0, 0.0])
physical = 0
for row in rows:
    if row["cell"] in macro_cells:
        leakage["Macros"][0] += 1
        leakage["Macros"][1] += row["leakage"]
        continue
    cell = row["cell"]
    if cell.startswith("ICG"):
        kind = "Clock gates"
    elif cell.startswith(("SDF", "DFF")):
        kind = "Flops"
    elif row["instance"] in clock_cells:
        kind = "Clock buffers"
    elif row["instance"].startswith("hold") or cell.startswith("HB"):
        kind = "Hold buffers"
    else:
        kind = "Other logic"
    for part in ("internal", "switching", "leakage", "total"):
        kinds[kind][part] += row[part]
    if row["instance"] not in netlist:
        physical += 1
        continue
    kinds[kind]["cells"] += 1
    flavour = VT_SUFFIX.search(cell)
    if not flavour:
        fail(f"{row['instance']}: cell {cell} has no Vt suffix")
    leakage[flavour.group(1)][0] += 1
    leakage[flavour.group(1)][1] += row["leakage"]

for macro in macros:
    row = macro["row"]
    clock = kinds["Macro clock pins"]
    clock["cells"] += 1
    clock["internal"] += macro["clock"]
    clock["total"] += macro["clock"]
    rest = kinds["Macro data pins and rest"]
    rest["cells"] += 1
    rest["internal"] += row["internal"] - macro["clock"]
    rest["switching"] += row["switching"]
    rest["leakage"] += row["leakage"]
    rest["total"] += row["total"] - macro["clock"]
    kinds["SRAM power added"]["cells"] += 1
    kinds["SRAM power added"]["total"] += macro["added"]

total_mw = sum(kind["total"] for kind in kinds.values())

# Units
unit_of = assign_units(rows, netlist, clock_cells)
units = {name: {"cells": 0, "logic": 0.0, "macro": 0.0, "added": 0.0} for name in UNITS + [CLOCK_TREE, OTHER]}
for row in rows:
    unit = units[unit_of[row["instance"]]]
    if row["cell"] in macro_cells:
        unit["macro"] += row["total"]
        unit["added"] += float(added_mw[row["cell"]])
    else:
        unit["logic"] += row["total"]
        if row["instance"] in netlist:
            unit["cells"] += 1

# Sign-off groups
groups = [
    ("Macros", signoff_mw["macro"], sum(m["row"]["total"] + m["added"] for m in macros)),
    ("Clock network", signoff_mw["clock"], kinds["Clock buffers"]["total"] + kinds["Clock gates"]["total"]),
    ("Sequential", signoff_mw["sequential"], kinds["Flops"]["total"]),
    ("Combinational", signoff_mw["combinational"], kinds["Hold buffers"]["total"] + kinds["Other logic"]["total"]),
    ("Leakage", signoff_mw["leakage"], sum(kind["leakage"] for kind in kinds.values())),
    ("Total", signoff_mw["power"], total_mw),
]

# Checks
for name, reported, summed in groups:
    if abs(summed - reported) > TOLERANCE_MW:
        fail(f"{name}: parts add up to {summed:.3f} mW, report.json gives {reported:.3f} mW")

# Tables
emit("The breakdown below is checked against the sign-off groups of report.json.",
     ["Group", "report.json (mW)", "Breakdown (mW)", "Difference (mW)"],
     [[name, mw(reported), mw(summed), f"{round(summed - reported, 3) + 0.0:+.3f}"] for name, reported, summed in groups])

emit(f"Power by kind is listed below. The macro clock pins are the transitions of {sum(m['pins'] for m in macros)} "
     "pins in the workload times their Liberty energy. Fill, decap, tap and end cells "
     f"({count(physical)} rows) are not in the netlist, draw no power and are not counted.",
     ["Kind", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share"],
     [[name, count(kind["cells"]), mw(kind["internal"]) if name != "SRAM power added" else "",
       mw(kind["switching"]) if name != "SRAM power added" else "",
       mw(kind["leakage"]) if name != "SRAM power added" else "", mw(kind["total"]), percent(kind["total"], total_mw)]
      for name, kind in kinds.items()]
     + [["Total", count(sum(kind["cells"] for name, kind in kinds.items() if not name.startswith(("Macro", "SRAM")))),
         mw(sum(k["internal"] for k in kinds.values())), mw(sum(k["switching"] for k in kinds.values())),
         mw(sum(k["leakage"] for k in kinds.values())), mw(total_mw), "100.0%"]])

leakage_total = sum(entry[1] for entry in leakage.values())
emit("Leakage by threshold flavour is listed below.",
     ["Flavour", "Cells", "Leakage (mW)", "Share"],
     [[label, count(leakage[suffix][0]), mw(leakage[suffix][1]), percent(leakage[suffix][1], leakage_total)]
      for suffix, label in FLAVOURS if leakage[suffix][0]]
     + [["Macros", count(leakage["Macros"][0]), mw(leakage["Macros"][1]), percent(leakage["Macros"][1], leakage_total)]]
     + [["Total", count(sum(entry[0] for entry in leakage.values())), mw(leakage_total), "100.0%"]])

emit("Power by unit is listed below, with the standard cells counted. A cell without a unit in its own name "
     "takes it from its output net, then from its loads or its driver.",
     ["Unit", "Cells", "Logic (mW)", "Macro Liberty (mW)", "SRAM added (mW)", "Total (mW)", "Share"],
     [[name, count(unit["cells"]), mw(unit["logic"]), mw(unit["macro"]), mw(unit["added"]),
       mw(unit["logic"] + unit["macro"] + unit["added"]),
       percent(unit["logic"] + unit["macro"] + unit["added"], total_mw)] for name, unit in units.items()]
     + [["Total", count(sum(u["cells"] for u in units.values())), mw(sum(u["logic"] for u in units.values())),
         mw(sum(u["macro"] for u in units.values())), mw(sum(u["added"] for u in units.values())),
         mw(total_mw), "100.0%"]])

emit("Each macro is listed below. Read and write are the fractions of cycles with the port enabled in the "
     "workload. Gated is the clock-pin power that gating each port clock by its enable would remove.",
     ["Instance", "Cell", "Liberty (mW)", "Clock pins (mW)", "SRAM added (mW)", "Read", "Write", "Gated (mW)"],
     [[m["row"]["instance"], m["row"]["cell"], mw(m["row"]["total"]), mw(m["clock"]), mw(m["added"]),
       f"{m['read']:.3f}", f"{m['write']:.3f}", mw(m["saving"])] for m in macros]
     + [["Total", "", mw(sum(m["row"]["total"] for m in macros)), mw(sum(m["clock"] for m in macros)),
         mw(sum(m["added"] for m in macros)), "", "", mw(sum(m["saving"] for m in macros))]])
print(f"POWER BREAKDOWN PASS: {total_mw:.3f} mW against {signoff_mw['power']:.3f} mW in report.json")
