#!/usr/bin/env python3
# ============================================================================
# compare_footprint.py   block footprint of two releases compared
# ============================================================================
"""Usage: compare_footprint.py --ref-lef LEF --lef LEF [--ref-def DEF --def DEF]"""

import argparse
import re
import sys
from collections import Counter
from fractions import Fraction
from pathlib import Path

STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
SUPPLY_USES = ("POWER", "GROUND")
EDGES = ("south", "north", "west", "east")
LEF_TOKEN = re.compile(r'"[^"]*"|#.*|;|[^\s;"#]+')
DEF_TOKEN = re.compile(r"\(|\)|[^\s()]+")
DEF_SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
                "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES",
                "PINPROPERTIES", "SLOTS"}

# DEF orientation as a map of a shape point around the pin origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class ParseError(Exception):
    pass


def number(word, where):
    try:
        return Fraction(word)
    except (ValueError, ZeroDivisionError):
        raise ParseError(f"{where}: '{word}' is not a number") from None


def micron(value):
    text = f"{float(value):.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def shape_text(shape):
    kind, layer, *values = shape
    if kind == "VIA":
        return f"via {layer} at {micron(values[0])} {micron(values[1])}"
    if kind == "POLYGON":
        return f"{layer} polygon " + " ".join(f"{micron(x)} {micron(y)}" for x, y in values[0])
    return f"{layer} " + " ".join(micron(value) for value in values)


def rectangle(layer, x1, y1, x2, y2):
    return ("RECT", layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def bounding_box(shapes):
    xs = []
    ys = []
    for kind, layer, *values in shapes:
        if kind == "RECT":
            xs += [values[0], values[2]]
            ys += [values[1], values[3]]
        elif kind == "POLYGON":
            xs += [x for x, y in values[0]]
            ys += [y for x, y in values[0]]
        else:
            xs.append(values[0])
            ys.append(values[1])
    if not xs:
        return None
    return min(xs), min(ys), max(xs), max(ys)


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
class Tokens:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def next(self):
        if self.index >= len(self.tokens):
            raise ParseError(f"{self.path}: file ends inside a statement or block")
        self.index += 1
        return self.tokens[self.index - 1]

    def done(self):
        return self.index >= len(self.tokens)

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def skip_block(self, name):
        while not (self.next() == "END" and self.next() == name):
            pass


def lef_geometry(tokens, origin, shapes, where):
    layer = None
    while True:
        keyword = tokens.next()
        if keyword == "END":
            return
        words = tokens.statement()
        if keyword == "LAYER":
            if not words:
                raise ParseError(f"{where}: LAYER without a name")
            layer = words[0]
            continue
        if keyword in ("WIDTH", "CLASS"):
            continue
        if words[:1] == ["MASK"]:
            words = words[2:]
        if words[:1] == ["ITERATE"]:
            raise ParseError(f"{where}: {keyword} ITERATE is not read")
        values = [number(word, where) for word in (words[:2] if keyword == "VIA" else words)]
        if keyword == "VIA":
            if len(words) != 3:
                raise ParseError(f"{where}: VIA needs a point and a name")
            shapes[("VIA", words[2], values[0] + origin[0], values[1] + origin[1])] += 1
            continue
        if layer is None:
            raise ParseError(f"{where}: {keyword} before any LAYER")
        if keyword == "RECT":
            if len(values) != 4:
                raise ParseError(f"{where}: RECT needs four coordinates, has {len(values)}")
            x1, y1, x2, y2 = values
            shapes[rectangle(layer, x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])] += 1
        elif keyword == "POLYGON":
            if len(values) < 6 or len(values) % 2:
                raise ParseError(f"{where}: POLYGON needs three or more points")
            points = tuple((values[i] + origin[0], values[i + 1] + origin[1]) for i in range(0, len(values), 2))
            shapes[("POLYGON", layer, points)] += 1
        else:
            raise ParseError(f"{where}: unknown geometry statement {keyword}")


def lef_pin(tokens, name, origin, where):
    pin = {"direction": None, "use": "SIGNAL", "shapes": Counter()}
    where = f"{where} pin {name}"
    while True:
        keyword = tokens.next()
        if keyword == "END":
            end = tokens.next()
            if end != name:
                raise ParseError(f"{where}: closed by END {end}")
            return pin
        if keyword == "PORT":
            lef_geometry(tokens, origin, pin["shapes"], where)
            continue
        words = tokens.statement()
        if keyword == "DIRECTION":
            pin["direction"] = " ".join(words)
        elif keyword == "USE":
            pin["use"] = words[0] if words else None


def lef_macro(tokens, name, where):
    macro = {"name": name, "class": None, "size": None, "pins": {}, "obstructions": Counter()}
    origin = (Fraction(0), Fraction(0))
    where = f"{where} macro {name}"
    while True:
        keyword = tokens.next()
        if keyword == "END":
            end = tokens.next()
            if end != name:
                raise ParseError(f"{where}: closed by END {end}")
            break
        if keyword == "PIN":
            pin_name = tokens.next()
            if pin_name in macro["pins"]:
                raise ParseError(f"{where}: pin {pin_name} given twice")
            macro["pins"][pin_name] = lef_pin(tokens, pin_name, origin, where)
            continue
        if keyword == "OBS":
            shapes = Counter()
            lef_geometry(tokens, origin, shapes, f"{where} OBS")
            for shape, count in shapes.items():
                macro["obstructions"][shape[1]] += count
            continue
        words = tokens.statement()
        if keyword == "SIZE":
            if len(words) != 3 or words[1] != "BY":
                raise ParseError(f"{where}: SIZE is not 'W BY H'")
            macro["size"] = (number(words[0], where), number(words[2], where))
        elif keyword == "ORIGIN":
            if len(words) != 2:
                raise ParseError(f"{where}: ORIGIN is not 'X Y'")
            origin = (number(words[0], where), number(words[1], where))
        elif keyword == "CLASS":
            macro["class"] = " ".join(words)
    if macro["size"] is None:
        raise ParseError(f"{where}: no SIZE")
    if not macro["pins"]:
        raise ParseError(f"{where}: no PIN")
    return macro


def read_lef(path):
    tokens = []
    for line in path.read_text(errors="replace").splitlines():
        for token in LEF_TOKEN.findall(line):
            if token.startswith("#"):
                break
            tokens.append(token)
    tokens = Tokens(tokens, path)

    units = None
    macros = []
    while not tokens.done():
        keyword = tokens.next()
        if keyword == "END" and tokens.next() == "LIBRARY":
            break
        if keyword == "MACRO":
            name = tokens.next()
            macros.append(lef_macro(tokens, name, str(path)))
        elif keyword == "UNITS":
            while (unit := tokens.next()) != "END":
                words = tokens.statement()
                if unit == "DATABASE" and len(words) == 2 and words[0] == "MICRONS":
                    units = int(number(words[1], path))
            tokens.next()
        elif keyword in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
            tokens.skip_block(tokens.next())
        elif keyword in ("PROPERTYDEFINITIONS", "SPACING"):
            tokens.skip_block(keyword)
        else:
            tokens.statement()

    if len(macros) != 1:
        raise ParseError(f"{path}: holds {len(macros)} macros, the comparison needs exactly one")
    macros[0]["units"] = units
    return macros[0]


# ----------------------------------------------------------------------------
# Routed DEF
# ----------------------------------------------------------------------------
def def_groups(tokens):
    groups = []
    for token in tokens:
        if token == "+":
            groups.append([])
        elif groups:
            groups[-1].append(token)
    return groups


def def_point(words, start, units, where):
    if words[start:start + 1] != ["("] or len(words) < start + 4 or words[start + 3] != ")":
        raise ParseError(f"{where}: expected a point at '{' '.join(words[start:start + 4])}'")
    return number(words[start + 1], where) / units, number(words[start + 2], where) / units


def def_component(tokens, units, where):
    name = tokens[1]
    master = tokens[2]
    location = None
    orientation = None
    status = "UNPLACED"
    for group in def_groups(tokens):
        if group[:1] and group[0] in ("PLACED", "FIXED", "COVER"):
            status = group[0]
            location = def_point(group, 1, units, f"{where} component {name}")
            if len(group) < 6:
                raise ParseError(f"{where}: component {name} has no orientation")
            orientation = group[5]
    return name, {"master": master, "location": location, "orientation": orientation, "status": status}


def def_pin(tokens, units, where):
    name = tokens[1]
    where = f"{where} pin {name}"
    pin = {"direction": None, "use": "SIGNAL", "shapes": Counter(), "unplaced": False}
    ports = []
    for group in def_groups(tokens):
        keyword = group[0] if group else ""
        if keyword == "DIRECTION":
            pin["direction"] = group[1]
        elif keyword == "USE":
            pin["use"] = group[1]
        elif keyword == "PORT":
            ports.append({"shapes": [], "placement": None})
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            if not ports:
                ports.append({"shapes": [], "placement": None})
            words = group[1:]
            if keyword != "VIA":
                layer = words.pop(0)
                while words and words[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    words = words[2:]
            if keyword == "LAYER":
                x1, y1 = def_point(words, 0, units, where)
                x2, y2 = def_point(words, 4, units, where)
                ports[-1]["shapes"].append(("RECT", layer, [(x1, y1), (x2, y2)]))
            elif keyword == "POLYGON":
                points = [def_point(words, i, units, where) for i in range(0, len(words), 4)]
                ports[-1]["shapes"].append(("POLYGON", layer, points))
            else:
                via = words.pop(0)
                if words[:1] == ["MASK"]:
                    words = words[2:]
                ports[-1]["shapes"].append(("VIA", via, [def_point(words, 0, units, where)]))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if not ports:
                ports.append({"shapes": [], "placement": None})
            if len(group) < 6 or group[5] not in ORIENTATIONS:
                raise ParseError(f"{where}: placement without a known orientation")
            ports[-1]["placement"] = (*def_point(group, 1, units, where), group[5])

    for port in ports:
        if port["placement"] is None:
            pin["unplaced"] = pin["unplaced"] or bool(port["shapes"])
            continue
        x0, y0, orientation = port["placement"]
        turn = ORIENTATIONS[orientation]
        for kind, layer, points in port["shapes"]:
            moved = [turn(x, y) for x, y in points]
            moved = [(x + x0, y + y0) for x, y in moved]
            if kind == "RECT":
                pin["shapes"][rectangle(layer, *moved[0], *moved[1])] += 1
            elif kind == "POLYGON":
                pin["shapes"][("POLYGON", layer, tuple(moved))] += 1
            else:
                pin["shapes"][("VIA", layer, *moved[0])] += 1
    return name, pin


def read_def(path):
    design = {"units": None, "die": None, "name": None, "components": {}, "macros": {}, "pins": {}}
    declared = {}
    section = None
    statement = []
    where = str(path)

    with path.open(errors="replace") as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            words = line.split()
            if not words:
                continue

            # Section boundaries
            if section is None and words[0] in DEF_SECTIONS and not statement:
                section = words[0]
                if len(words) > 1 and words[1].isdigit():
                    declared[section] = int(words[1])
                continue
            if section is not None and words[0] == "END" and words[1:2] == [section]:
                if statement:
                    raise ParseError(f"{where}: {section} ends inside a statement")
                section = None
                continue
            if section not in (None, "COMPONENTS", "PINS"):
                continue

            # Statements of the header, components and pins
            statement += DEF_TOKEN.findall(line)
            if statement[-1:] != [";"]:
                continue
            tokens = statement[:-1]
            statement = []
            if section is None:
                if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(tokens) == 4:
                    design["units"] = int(number(tokens[3], where))
                elif tokens[:1] == ["DESIGN"] and len(tokens) == 2:
                    design["name"] = tokens[1]
                elif tokens[:1] == ["DIEAREA"]:
                    if design["units"] is None:
                        raise ParseError(f"{where}: DIEAREA before UNITS")
                    design["die"] = tuple(def_point(tokens, i, design["units"], where)
                                          for i in range(1, len(tokens), 4))
                continue
            if design["units"] is None:
                raise ParseError(f"{where}: {section} before UNITS")
            if tokens[:1] != ["-"] or len(tokens) < 3:
                raise ParseError(f"{where}: {section} entry '{' '.join(tokens[:4])}' does not start with '- NAME'")
            if section == "COMPONENTS":
                design["components"][tokens[1]] = tokens[2]
                if not STANDARD_CELL.search(tokens[2]):
                    name, macro = def_component(tokens, design["units"], where)
                    design["macros"][name] = macro
            else:
                name, pin = def_pin(tokens, design["units"], where)
                design["pins"][name] = pin

    if section is not None:
        raise ParseError(f"{where}: file ends inside {section}")
    for key, what in (("units", "UNITS"), ("die", "DIEAREA")):
        if design[key] is None:
            raise ParseError(f"{where}: no {what}")
    if len(design["die"]) < 2:
        raise ParseError(f"{where}: DIEAREA holds fewer than two points")
    for section, entries in (("COMPONENTS", design["components"]), ("PINS", design["pins"])):
        if section not in declared:
            raise ParseError(f"{where}: no {section} section")
        if declared[section] != len(entries):
            raise ParseError(f"{where}: {section} declares {declared[section]} entries, {len(entries)} read")
    return design


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def edge_of(shapes, width, height):
    box = bounding_box(shapes)
    if box is None:
        return None
    x1, y1, x2, y2 = box
    gaps = {"south": y1, "north": height - y2, "west": x1, "east": width - x2}
    edge = min(EDGES, key=lambda side: gaps[side])
    return edge if gaps[edge] == 0 else "inside"


def pin_edges(macro):
    width, height = macro["size"]
    edges = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in SUPPLY_USES:
            continue
        edge = edge_of(pin["shapes"], width, height)
        if edge is None:
            continue
        x1, y1, x2, y2 = bounding_box(pin["shapes"])
        along = x1 + x2 if edge in ("south", "north") else y1 + y2
        edges[name] = (edge, along)
    return edges


def compare_orders(reference, compared, differences):
    old_edges = pin_edges(reference)
    new_edges = pin_edges(compared)
    common = old_edges.keys() & new_edges.keys()
    for name in sorted(common):
        if old_edges[name][0] != new_edges[name][0]:
            differences.append(f"pin {name} on the {old_edges[name][0]} edge, now on the {new_edges[name][0]} edge")

    rows = []
    for edge in EDGES + ("inside",):
        old = [name for along, name in sorted((along, name) for name, (side, along) in old_edges.items() if side == edge)]
        new = [name for along, name in sorted((along, name) for name, (side, along) in new_edges.items() if side == edge)]
        if not old and not new:
            continue
        found = len(differences)
        both = set(old) & set(new)
        old_common = [name for name in old if name in both]
        new_common = [name for name in new if name in both]
        if old_common != new_common:
            index = next(i for i, (a, b) in enumerate(zip(old_common, new_common)) if a != b)
            differences.append(f"pin order on the {edge} edge: position {index + 1} of the common pins holds "
                               f"{old_common[index]} in the reference and {new_common[index]} here")
        moved = set(old) ^ set(new)
        result = "same" if len(differences) == found and not moved else "differs"
        rows.append((f"  {edge} edge order", quantity(len(old), "pin"), quantity(len(new), "pin"), result))
    return rows


def quantity(amount, noun):
    return f"{amount} {noun}" if amount == 1 else f"{amount} {noun}s"


def layer_counts(shapes):
    counts = Counter()
    for shape, count in shapes.items():
        counts[shape[1]] += count
    return counts


def counts_text(counts):
    return ", ".join(f"{layer} {counts[layer]}" for layer in sorted(counts)) or "none"


def compare_pins(reference, compared, differences, label, sides=("in the reference", "here")):
    for name in sorted(reference.keys() - compared.keys()):
        differences.append(f"{label}: pin {name} only {sides[0]}")
    for name in sorted(compared.keys() - reference.keys()):
        differences.append(f"{label}: pin {name} only {sides[1]}")
    for name in sorted(reference.keys() & compared.keys()):
        old = reference[name]
        new = compared[name]
        for key in ("direction", "use"):
            old_value = (old[key] or "unset").split()[0]
            new_value = (new[key] or "unset").split()[0]
            if old_value != new_value:
                differences.append(f"{label}: pin {name} {key} {old_value} {sides[0]}, {new_value} {sides[1]}")
        if new.get("unplaced"):
            differences.append(f"{label}: pin {name} has a port without placement")
        if old["shapes"] != new["shapes"]:
            gone = sorted(shape_text(shape) for shape in old["shapes"] - new["shapes"])
            added = sorted(shape_text(shape) for shape in new["shapes"] - old["shapes"])
            differences.append(f"{label}: pin {name} shapes differ, only {sides[0]}: {'; '.join(gone) or 'none'}, "
                               f"only {sides[1]}: {'; '.join(added) or 'none'}")


def compare_macros(reference, compared, differences):
    for name in sorted(reference.keys() - compared.keys()):
        differences.append(f"macro {name} ({reference[name]['master']}) is missing")
    for name in sorted(compared.keys() - reference.keys()):
        differences.append(f"macro {name} ({compared[name]['master']}) is new")
    for name in sorted(reference.keys() & compared.keys()):
        old = reference[name]
        new = compared[name]
        if old["master"] != new["master"]:
            differences.append(f"macro {name} master {old['master']}, now {new['master']}")
        if old["location"] != new["location"]:
            where = [" ".join(micron(v) for v in point) if point else "unplaced"
                     for point in (old["location"], new["location"])]
            differences.append(f"macro {name} at {where[0]}, now at {where[1]}")
        if old["orientation"] != new["orientation"]:
            differences.append(f"macro {name} orientation {old['orientation']}, now {new['orientation']}")


def main():
    parser = argparse.ArgumentParser(description="block footprint of two releases compared")
    parser.add_argument("--ref-lef", type=Path, required=True, help="abstract of the reference release")
    parser.add_argument("--lef", type=Path, required=True, help="abstract to compare")
    parser.add_argument("--ref-def", type=Path, help="routed DEF of the reference release")
    parser.add_argument("--def", dest="def_file", type=Path, help="routed DEF to compare")
    arguments = parser.parse_args()

    if (arguments.ref_def is None) != (arguments.def_file is None):
        print("FOOTPRINT FAIL: --ref-def and --def must be given together")
        return 1
    files = [("LEF", arguments.ref_lef), ("LEF", arguments.lef)]
    if arguments.ref_def:
        files += [("DEF", arguments.ref_def), ("DEF", arguments.def_file)]
    for what, path in files:
        if not path.is_file():
            print(f"FOOTPRINT FAIL: no {what} file {path}")
            return 1

    try:
        reference = read_lef(arguments.ref_lef)
        compared = read_lef(arguments.lef)
        designs = None
        if arguments.ref_def:
            designs = (read_def(arguments.ref_def), read_def(arguments.def_file))
    except (ParseError, OSError) as error:
        print(f"FOOTPRINT FAIL: cannot read {error}")
        return 1

    differences = []
    rows = []

    def row(item, old, new, found):
        rows.append((item, old, new, "same" if len(differences) == found else "differs"))

    print(f"reference  {arguments.ref_lef}")
    print(f"compared   {arguments.lef}")
    if designs:
        print(f"reference  {arguments.ref_def}")
        print(f"compared   {arguments.def_file}")
    print()

    # Abstract outline
    found = len(differences)
    old = f"{reference['name']} {reference['class']}"
    new = f"{compared['name']} {compared['class']}"
    if old != new:
        differences.append(f"macro name and class {old}, now {new}")
    row("LEF macro", old, new, found)

    found = len(differences)
    if reference["units"] != compared["units"]:
        differences.append(f"LEF database units {reference['units']}, now {compared['units']}")
    row("LEF units", str(reference["units"]), str(compared["units"]), found)

    found = len(differences)
    old, new = (" x ".join(micron(v) for v in macro["size"]) for macro in (reference, compared))
    if reference["size"] != compared["size"]:
        differences.append(f"outline {old} um, now {new} um")
    row("LEF outline", old, new, found)

    # Abstract pins
    signals = [{name: pin for name, pin in macro["pins"].items() if pin["use"] not in SUPPLY_USES}
               for macro in (reference, compared)]
    supplies = [{name: pin for name, pin in macro["pins"].items() if pin["use"] in SUPPLY_USES}
                for macro in (reference, compared)]

    found = len(differences)
    compare_pins(signals[0], signals[1], differences, "LEF")
    row("Signal pins", quantity(len(signals[0]), "pin"), quantity(len(signals[1]), "pin"), found)
    rows.extend(compare_orders(reference, compared, differences))

    for name in sorted(supplies[0].keys() | supplies[1].keys()):
        found = len(differences)
        old_pins, new_pins = ({name: pins[name]} if name in pins else {} for pins in supplies)
        compare_pins(old_pins, new_pins, differences, "LEF")
        shapes = [pins[name]["shapes"] if pins else Counter() for pins in (old_pins, new_pins)]
        row(f"Supply pin {name}", counts_text(layer_counts(shapes[0])), counts_text(layer_counts(shapes[1])), found)

    # Routed DEF
    if designs:
        old_design, new_design = designs

        found = len(differences)
        if old_design["units"] != new_design["units"]:
            differences.append(f"DEF units {old_design['units']}, now {new_design['units']}")
        row("DEF units", str(old_design["units"]), str(new_design["units"]), found)

        found = len(differences)
        old, new = (" ".join(f"({micron(x)} {micron(y)})" for x, y in design["die"]) for design in designs)
        if old_design["die"] != new_design["die"]:
            differences.append(f"DEF die area {old}, now {new}")
        row("DEF die area", old, new, found)

        found = len(differences)
        for design, macro, side in ((old_design, reference, "reference"), (new_design, compared, "compared")):
            xs = [x for x, y in design["die"]]
            ys = [y for x, y in design["die"]]
            if (max(xs) - min(xs), max(ys) - min(ys)) != macro["size"]:
                differences.append(f"{side} DEF die area does not match its LEF SIZE")
        row("DEF die against LEF", "checked", "checked", found)

        found = len(differences)
        sides = ("in the LEF", "in the DEF")
        compare_pins(reference["pins"], old_design["pins"], differences, "reference DEF against its LEF", sides)
        compare_pins(compared["pins"], new_design["pins"], differences, "DEF against its LEF", sides)
        row("DEF pins against LEF", quantity(len(old_design["pins"]), "pin"), quantity(len(new_design["pins"]), "pin"), found)

        found = len(differences)
        compare_macros(old_design["macros"], new_design["macros"], differences)
        row("Macro placements", quantity(len(old_design["macros"]), "macro"), quantity(len(new_design["macros"]), "macro"), found)
        masters = [Counter(macro["master"] for macro in design["macros"].values()) for design in designs]
        for master in sorted(masters[0].keys() | masters[1].keys()):
            rows.append((f"  {master}", str(masters[0][master]), str(masters[1][master]), "counted"))

    # Obstructions, reported only
    for layer in sorted(reference["obstructions"].keys() | compared["obstructions"].keys()):
        rows.append((f"OBS shapes {layer}", str(reference["obstructions"][layer]),
                     str(compared["obstructions"][layer]), "not compared"))

    # Table and verdict
    header = ("Item", "Reference", "Compared", "Result")
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(4)]
    for line in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())

    if differences:
        print()
        print("Differences")
        for difference in differences:
            print(f"  {difference}")
        print()
        plural = "" if len(differences) == 1 else "s"
        print(f"FOOTPRINT FAIL: {len(differences)} difference{plural}")
        return 1
    print()
    print("FOOTPRINT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
