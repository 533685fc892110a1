#!/usr/bin/env python3
# ============================================================================
# report_views_tables.py   model tables of doc/integration.rst from the views
# ============================================================================
# Reads tieq_SS.lib, tieq_TT.lib and tieq_FF.lib of a views folder (make
# views) and prints, as reStructuredText, the insertion delay that the models
# state at each clock pin (min_clock_tree_path to max_clock_tree_path, rise)
# and, for each port group, the worst setup and hold constraint and the worst
# clock-to-output delay at 10 fF. Fails on a missing file, pin or arc.
import argparse
import re
import sys

GROUPS = [
    ("``adc_*``", "clk", r"adc_", "input"),
    ("``err_*`` inputs", "clk", r"err_(?!ready)", "input"),
    ("``ring_in_*``", "ring_clk", r"ring_in_", "input"),
    ("``eq_*``", "clk", r"eq_", "output"),
    ("``err_ready``", "clk", r"err_ready$", "output"),
    ("``ring_out_*``", "ring_clk", r"ring_out_", "output"),
]
LOAD_FF = 10.0


def parse(path):
    """pin name -> list of (related_pin, timing_type, {table: (index, values)})"""
    text = open(path).read()
    pins = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        depth, pos = 1, match.end()
        while depth:
            ch = text[pos]
            depth += ch == "{"
            depth -= ch == "}"
            pos += 1
        body = text[match.end():pos]
        arcs = []
        for arc in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            block = arc.group(1)
            related = re.search(r'related_pin : "([^"]+)"', block)
            ttype = re.search(r"timing_type : (\w+);", block).group(1)
            tables = {}
            for tab in re.finditer(r"(\w+)\((?:scalar|\w+)\)\s*\{(.*?)\}", block, re.S):
                index = re.search(r'index_1\("([^"]+)"\)', tab.group(2))
                values = re.search(r'values\("([^"]+)"\)', tab.group(2))
                tables[tab.group(1)] = (
                    [float(v) for v in index.group(1).split(",")] if index else None,
                    [float(v) for v in values.group(1).split(",")])
            arcs.append((related.group(1) if related else None, ttype, tables))
        pins[name] = arcs
    return pins


def at_load(index, values, load):
    if index is None:
        return values[0]
    for i in range(len(index) - 1):
        if index[i] <= load <= index[i + 1]:
            t = (load - index[i]) / (index[i + 1] - index[i])
            return values[i] + t * (values[i + 1] - values[i])
    raise ValueError("load outside the table")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("--run", required=True, help="run name for the captions")
    args = parser.parse_args()
    corners = ["SS", "TT", "FF"]
    libs = {c: parse(f"{args.views}/tieq_{c}.lib") for c in corners}

    print(f"Insertion delay stated by the models (run {args.run}, ps, rise):\n")
    rows = []
    for clock in ["clk", "ring_clk"]:
        cells = []
        for c in corners:
            arcs = {t: tabs for _, t, tabs in libs[c][clock]}
            low = arcs["min_clock_tree_path"]["cell_rise"][1][0]
            high = arcs["max_clock_tree_path"]["cell_rise"][1][0]
            cells.append(f"{low:.1f} to {high:.1f}")
        rows.append([f"``{clock}``"] + cells)
    table(["Clock"] + corners, rows)

    print(f"\nConstraints and clock-to-output at {LOAD_FF:g} fF, worst bit "
          f"(run {args.run}, ps):\n")
    rows = []
    for label, clock, pattern, direction in GROUPS:
        arcs_wanted = [("setup_rising", "setup"), ("hold_rising", "hold")] \
            if direction == "input" else [("rising_edge", "clock to output")]
        for ttype, name in arcs_wanted:
            cells = []
            for c in ["SS", "FF"]:
                worst = None
                for pin, arcs in libs[c].items():
                    if not re.match(pattern, pin):
                        continue
                    for related, t, tabs in arcs:
                        if related != clock or t != ttype:
                            continue
                        keys = ["rise_constraint", "fall_constraint"] if direction == "input" \
                            else ["cell_rise", "cell_fall"]
                        for k in keys:
                            value = at_load(*tabs[k], LOAD_FF)
                            worst = value if worst is None else max(worst, value)
                if worst is None:
                    sys.exit(f"FAIL: no {ttype} arc of {label} at {c}")
                cells.append(f"{worst:.1f}")
            rows.append([label, clock, name] + cells)
    table(["Ports", "Clock", "Arc", "SS", "FF"], rows)


def table(header, rows):
    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for r in rows:
        print("  ".join(str(v).ljust(w) for v, w in zip(r, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
