#!/usr/bin/env python3
# =============================================================================
# eco_wiring.py
# Clock wiring report of an ECO: its routed nets against the base's
# =============================================================================
"""Compares the nets of an ECO's final DEF with those of its base.

Every net of both DEF files is read from its NETS section: its connections,
its USE, its non-default rule and its routing, split into the route's
statements (the first after ROUTED, and one after each NEW). The report
lists every net whose wiring differs from the base, and every clock net
(USE CLOCK in either file) whose rule or wiring changed.

The ECO may change the wiring of one kind of clock net only: a leaf net to
which it adds a flop, named on a 'leaf_net NAME' line of the patch stage's
change list, and that only by stubs: it keeps every statement of its base
routing and gains new ones. The report gives, for each such net, how many
statements of its base routing it kept. The report fails when

- a clock net that is not a listed leaf net has other wiring or another rule;
- a listed leaf net has another rule, or lost a statement of its base
  routing (it was routed again, not given stubs);
- any net that had a non-default rule in the base has another one, or none;
- a new wire (a statement that its net does not have in the base) lies
  within a clock root's rule spacing of the root's wiring on its layer, which
  neither the router nor sign-off's routing check judges beside a held root;
- a file has no NETS section, a net count that differs from the entries
  read, or a line that the reader does not know.

The shapes come from the technology LEF (layer widths and vias) and the ECO
DEF's own VIAS and NONDEFAULTRULES. scripts/eco_root_spacing.py counts the
same places in a report of its own, which the route stage reads.

Usage: eco_wiring.py --base BASE.def --eco ECO.def --lef TECH.lef --changes LIST --report OUT
       eco_wiring.py --same NAMES A.def B.def   (nets named in NAMES routed alike)
"""
import argparse
import re
import sys


class DefError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_nets(path):
    """Returns {name: {"use", "rule", "pins", "route"}} from a DEF's NETS."""
    nets = {}
    declared = None
    entry = []
    in_nets = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not in_nets:
                match = re.match(r"^NETS\s+(\d+)\s*;$", text)
                if match:
                    declared = int(match.group(1))
                    in_nets = True
                continue
            if text == "END NETS":
                if entry:
                    raise DefError(f"{path}:{number}: END NETS inside a net")
                in_nets = False
                break
            if not entry and not text.startswith("- "):
                raise DefError(f"{path}:{number}: unexpected line in NETS: {text[:80]}")
            entry.append(text)
            if text.endswith(";"):
                name, net = parse_net(" ".join(entry), path, number)
                if name in nets:
                    raise DefError(f"{path}:{number}: net {name} twice")
                nets[name] = net
                entry = []
    if declared is None:
        raise DefError(f"{path}: no NETS section")
    if in_nets:
        raise DefError(f"{path}: NETS section without END NETS")
    if declared != len(nets):
        raise DefError(f"{path}: NETS declares {declared} nets, {len(nets)} read")
    return nets


def parse_net(text, path, number):
    text = text[:-1].strip()
    match = re.match(r"^-\s+(\S+)\s*(.*)$", text)
    if not match:
        raise DefError(f"{path}:{number}: net entry without a name")
    name = unescape(match.group(1))
    rest = match.group(2)
    # Connections come first, each in parentheses, then the + attributes.
    pins = []
    while rest.startswith("("):
        close = rest.find(")")
        if close < 0:
            raise DefError(f"{path}:{number}: open connection in net {name}")
        pins.append(" ".join(unescape(rest[1:close]).split()))
        rest = rest[close + 1:].strip()
    net = {"use": None, "rule": None, "pins": tuple(sorted(pins)), "route": ()}
    parts = re.split(r"\s\+\s|^\+\s", " " + rest) if rest else []
    for part in parts:
        part = part.strip()
        if not part:
            continue
        key, _, value = part.partition(" ")
        if key == "USE":
            net["use"] = value.strip()
        elif key == "NONDEFAULTRULE":
            net["rule"] = value.strip()
        elif key == "ROUTED":
            statements = [" ".join(s.split()) for s in re.split(r"\sNEW\s", " " + value + " ")]
            net["route"] = tuple(s for s in statements if s)
        elif key in ("SOURCE", "WEIGHT"):
            net[key.lower()] = value.strip()
        else:
            raise DefError(f"{path}:{number}: net {name}: unknown attribute {key}")
    return name, net


def read_leaves(path):
    """The 'leaf_net' names of a change list, whose lines are Tcl lists of a
    kind and a name; a name with brackets stands in braces."""
    leaves = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.match(r"^(\w+)\s+(?:\{(.+)\}|(\S+))$", text)
            if not match:
                raise DefError(f"{path}:{number}: unreadable change list line: {text[:80]}")
            if match.group(1) == "leaf_net":
                leaves.add(unescape(match.group(2) or match.group(3)))
    return leaves


# -----------------------------------------------------------------------------
# Shapes and the clock roots' rule spacing
# -----------------------------------------------------------------------------

LEF_TOKENS = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;]+')


def lef_block(tokens, start, name):
    """Index of the END that closes the block NAME opened before start."""
    for index in range(start, len(tokens) - 1):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index
    raise DefError(f"block {name} has no END")


def split_statements(words):
    statements = [[]]
    for word in words:
        if word == ";":
            statements.append([])
        else:
            statements[-1].append(word)
    return [statement for statement in statements if statement]


def read_lef(path):
    """Routing layers (width and spacing in um, in stack order) and fixed
    vias (boxes in um by layer) of a technology LEF."""
    with open(path) as handle:
        tokens = [t for t in LEF_TOKENS.findall(handle.read()) if t[0] not in '#"']
    layers = {}
    order = []
    vias = {}
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
            name = tokens[index + 1]
            end = lef_block(tokens, index + 2, name)
            body = split_statements(tokens[index + 2:end])
            if word == "LAYER":
                layer = {"type": None, "width": None, "spacing": None}
                for statement in body:
                    if statement[0] == "TYPE":
                        layer["type"] = statement[1]
                    elif statement[0] == "WIDTH" and layer["width"] is None:
                        layer["width"] = float(statement[1])
                    elif statement[0] == "SPACING" and len(statement) == 2 and layer["spacing"] is None:
                        layer["spacing"] = float(statement[1])
                    elif statement[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"] and "WIDTH" in statement:
                        # The first entry: the narrowest wire at no parallel run.
                        table = statement[statement.index("WIDTH") + 2]
                        layer["table"] = float(table)
                layers[name] = layer
                order.append(name)
            elif word == "VIA":
                boxes = []
                current = None
                for statement in body:
                    if statement[0].upper() in ("DEFAULT", "GENERATED"):
                        statement = statement[1:]
                    if not statement:
                        continue
                    if statement[0] == "LAYER":
                        current = statement[1]
                    elif statement[0] == "RECT":
                        boxes.append((current, *(float(v) for v in statement[1:5])))
                    elif statement[0] == "POLYGON":
                        boxes = None
                        break
                vias[name] = boxes
            index = end + 2
        elif word in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
            index = lef_block(tokens, index + 1, word) + 2
        else:
            index += 1
    routing = [name for name in order if layers[name]["type"] == "ROUTING"]
    for name in routing:
        if layers[name]["spacing"] is None:
            layers[name]["spacing"] = layers[name].get("table")
    for name in routing:
        if layers[name]["width"] is None or layers[name]["spacing"] is None:
            raise DefError(f"{path}: routing layer {name} has no WIDTH or SPACING")
    return {"layers": layers, "routing": routing, "vias": vias}


def def_section(path, keyword):
    """The entries of a DEF section (VIAS, NONDEFAULTRULES) as word lists."""
    words = []
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                if re.match(rf"^{keyword}\s+\d+\s*;$", text):
                    inside = True
                elif text.startswith(("COMPONENTS", "NETS")):
                    break
                continue
            if text == f"END {keyword}":
                return [entry for entry in split_statements(
                    LEF_TOKENS.findall(" ".join(words))) if entry[0] == "-"]
            words.append(text)
    if inside:
        raise DefError(f"{path}: {keyword} without END")
    return []


def def_units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                return int(match.group(1))
            if line.startswith(("COMPONENTS", "NETS")):
                break
    raise DefError(f"{path}: no UNITS DISTANCE MICRONS")


def plus_fields(entry):
    """'- NAME + KEY v v + KEY v' as the name and a list of (KEY, values)."""
    fields = []
    for word in entry[2:]:
        if word == "+":
            fields.append([])
        elif not fields:
            raise DefError(f"entry {entry[1]}: words before the first +")
        else:
            fields[-1].append(word)
    return entry[1], [(field[0], field[1:]) for field in fields if field]


def def_vias(entry):
    """Metal and cut boxes of a DEF VIAS entry, in DEF units."""
    name, fields = plus_fields(entry)
    values = {}
    boxes = []
    for key, args in fields:
        if key == "RECT":
            numbers = [int(v) for v in args[1:] if v not in ("(", ")")]
            boxes.append((args[0], *numbers))
        elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
            values[key] = args
        else:
            raise DefError(f"via {name}: unsupported {key}")
    if "VIARULE" in values:
        width, height = (int(v) for v in values["CUTSIZE"])
        bottom, cut, top = values["LAYERS"]
        space_x, space_y = (int(v) for v in values["CUTSPACING"])
        rows, columns = (int(v) for v in values.get("ROWCOL", ["1", "1"]))
        enclosure = [int(v) for v in values["ENCLOSURE"]]
        origin = [int(v) for v in values.get("ORIGIN", ["0", "0"])]
        offset = [int(v) for v in values.get("OFFSET", ["0", "0", "0", "0"])]
        array_x = columns * width + (columns - 1) * space_x
        array_y = rows * height + (rows - 1) * space_y
        for layer, ex, ey, ox, oy in ((bottom, *enclosure[0:2], *offset[0:2]),
                                      (top, *enclosure[2:4], *offset[2:4])):
            x = origin[0] + ox
            y = origin[1] + oy
            boxes.append((layer, x - array_x / 2 - ex, y - array_y / 2 - ey,
                          x + array_x / 2 + ex, y + array_y / 2 + ey))
        boxes.append((cut, origin[0] - array_x / 2, origin[1] - array_y / 2,
                      origin[0] + array_x / 2, origin[1] + array_y / 2))
    return name, boxes


def def_rules(entries):
    """Width and spacing by layer of each DEF NONDEFAULTRULES entry."""
    rules = {}
    for entry in entries:
        name, fields = plus_fields(entry)
        layers = {}
        for key, args in fields:
            if key != "LAYER":
                continue
            settings = dict(zip(args[1::2], (int(v) for v in args[2::2])))
            layers[args[0]] = {"width": settings.get("WIDTH"), "spacing": settings.get("SPACING")}
        rules[name] = layers
    return rules


def read_technology(lef_path, def_path):
    """Layers, vias and rules for the shapes of one DEF, all in DEF units."""
    lef = read_lef(lef_path)
    units = def_units(def_path)
    layers = {name: {"width": round(lef["layers"][name]["width"] * units),
                     "spacing": round(lef["layers"][name]["spacing"] * units)}
              for name in lef["routing"]}
    vias = {}
    for name, boxes in lef["vias"].items():
        vias[name] = None if boxes is None else \
            [(layer, *(round(v * units) for v in box)) for layer, *box in boxes]
    for entry in def_section(def_path, "VIAS"):
        name, boxes = def_vias(entry)
        vias[name] = boxes
    rules = def_rules(def_section(def_path, "NONDEFAULTRULES"))
    return {"layers": layers, "vias": vias, "rules": rules}


def statement_shapes(statement, rule, tech):
    """Metal boxes (layer, x1, y1, x2, y2) of one routing statement and
    whether the statement is at the net's rule (not TAPER)."""
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    index = 1
    if index < len(words) and words[index] == "TAPER":
        rule = None
        index += 1
    elif index < len(words) and words[index] == "TAPERRULE":
        rule = words[index + 1]
        index += 2
    ruled = rule is not None
    if index < len(words) and words[index] in ("STYLE", "VIRTUAL"):
        raise DefError(f"unsupported {words[index]} in routing statement: {statement[:80]}")

    def width(name):
        if name not in tech["layers"]:
            raise DefError(f"routing statement on unknown layer {name}: {statement[:80]}")
        if rule is not None:
            if rule not in tech["rules"]:
                raise DefError(f"rule {rule} is not in NONDEFAULTRULES")
            setting = tech["rules"][rule].get(name, {}).get("width")
            if setting:
                return setting
        return tech["layers"][name]["width"]

    shapes = []
    point = None
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3):
                raise DefError(f"point of {len(values)} values: {statement[:80]}")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) == 3 else None
            if point is not None:
                shapes.append(segment_box(layer, width(layer), point, (x, y, extension), statement))
            point = (x, y, extension)
            index = close + 1
        elif word == "RECT":
            close = words.index(")", index)
            dx1, dy1, dx2, dy2 = (int(v) for v in words[index + 2:close])
            shapes.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
            index = close + 1
        elif word == "MASK":
            index += 2
        else:
            boxes = tech["vias"].get(word)
            if boxes is None:
                raise DefError(f"via {word} is not defined (or is a polygon): {statement[:80]}")
            metals = sorted({box[0] for box in boxes if box[0] in tech["layers"]})
            if layer not in metals or len(metals) != 2:
                raise DefError(f"via {word} does not join {layer} to another layer: {statement[:80]}")
            for name, x1, y1, x2, y2 in boxes:
                if name in tech["layers"]:
                    shapes.append((name, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
            layer = metals[1] if metals[0] == layer else metals[0]
            index += 1
    return shapes, ruled


def segment_box(layer, width, start, end, statement):
    (x1, y1, e1), (x2, y2, e2) = start, end
    half = width / 2
    e1 = half if e1 is None else e1
    e2 = half if e2 is None else e2
    if y1 == y2:
        (lo, elo), (hi, ehi) = sorted(((x1, e1), (x2, e2)))
        return (layer, lo - elo, y1 - half, hi + ehi, y1 + half)
    if x1 == x2:
        (lo, elo), (hi, ehi) = sorted(((y1, e1), (y2, e2)))
        return (layer, x1 - half, lo - elo, x1 + half, hi + ehi)
    raise DefError(f"diagonal segment: {statement[:80]}")


def gap(a1, a2, b1, b2):
    """Distance between two intervals, and the interval between them (or
    their overlap)."""
    if b1 >= a2:
        return b1 - a2, (a2, b1)
    if a1 >= b2:
        return a1 - b2, (b2, a1)
    return 0, (max(a1, b1), min(a2, b2))


def band(root, new, across, spacing):
    """The keep-out along one axis: a band of the given width beside the
    root's edge that faces the new shape, or, where the two overlap on this
    axis, their overlap widened by the spacing."""
    r1, r2 = root
    n1, n2 = new
    if n1 >= r2:
        return r2, r2 + across
    if n2 <= r1:
        return r1 - across, r1
    return max(r1 - across, n1 - spacing), min(r2 + across, n2 + spacing)


def root_places(base, eco, tech):
    """New wires within a clock root's rule spacing of that root's wiring.

    Root wiring is every statement at the rule (not TAPER) of an ECO net
    with a non-default rule. A new wire is a statement of an ECO net that
    the same net does not have in the base. Returns the roots' and new
    shapes' counts and the places: the pairs of one root and one new net on
    one layer whose gaps meet, each with its nearest distance and keep-outs."""
    cell = 1000
    index = {}
    root_shapes = 0
    for name, net in eco.items():
        if not net["rule"]:
            continue
        if net["rule"] not in tech["rules"]:
            raise DefError(f"{name}: rule {net['rule']} is not in NONDEFAULTRULES")
        for statement in net["route"]:
            shapes, ruled = statement_shapes(statement, net["rule"], tech)
            if not ruled:
                continue
            for layer, x1, y1, x2, y2 in shapes:
                spacing = tech["rules"][net["rule"]].get(layer, {}).get("spacing")
                if not spacing or spacing <= tech["layers"][layer]["spacing"]:
                    continue
                root_shapes += 1
                shape = (name, layer, x1, y1, x2, y2, spacing)
                for gx in range(int(x1 // cell), int(x2 // cell) + 1):
                    for gy in range(int(y1 // cell), int(y2 // cell) + 1):
                        index.setdefault((layer, gx, gy), []).append(shape)
    reach = max((shape[6] for shapes in index.values() for shape in shapes), default=0)

    pairs = {}
    new_shapes = 0
    new_nets = 0
    for name, net in eco.items():
        old = set(base[name]["route"]) if name in base else set()
        fresh = [statement for statement in net["route"] if statement not in old]
        if fresh:
            new_nets += 1
        for statement in fresh:
            shapes, _ = statement_shapes(statement, net["rule"], tech)
            for layer, x1, y1, x2, y2 in shapes:
                new_shapes += 1
                seen = set()
                for gx in range(int((x1 - reach) // cell), int((x2 + reach) // cell) + 1):
                    for gy in range(int((y1 - reach) // cell), int((y2 + reach) // cell) + 1):
                        for root in index.get((layer, gx, gy), ()):
                            if root in seen or root[0] == name:
                                continue
                            seen.add(root)
                            _, _, rx1, ry1, rx2, ry2, spacing = root
                            dx, span_x = gap(rx1, rx2, x1, x2)
                            dy, span_y = gap(ry1, ry2, y1, y2)
                            if dx * dx + dy * dy >= spacing * spacing:
                                continue
                            across = spacing - tech["layers"][layer]["spacing"]
                            keepout = (*band((rx1, rx2), (x1, x2), across, spacing),
                                       *band((ry1, ry2), (y1, y2), across, spacing))
                            pairs.setdefault((layer, root[0], name), []).append({
                                "distance": (dx * dx + dy * dy) ** 0.5, "spacing": spacing,
                                "box": (span_x[0], span_y[0], span_x[1], span_y[1]),
                                "keepout": (keepout[0], keepout[2], keepout[1], keepout[3])})

    places = []
    for (layer, root, name), found in sorted(pairs.items()):
        groups = []
        for pair in found:
            joined = [group for group in groups if any(boxes_touch(pair["box"], other["box"]) for other in group)]
            merged = [pair]
            for group in joined:
                merged += group
                groups.remove(group)
            groups.append(merged)
        for group in groups:
            boxes = [pair["box"] for pair in group]
            keepouts = sorted({tuple(round(v) for v in pair["keepout"]) for pair in group})
            keepouts = [box for box in keepouts if not any(
                other != box and contains(other, box) for other in keepouts)]
            places.append({
                "layer": layer, "root": root, "net": name,
                "distance": min(pair["distance"] for pair in group),
                "spacing": group[0]["spacing"], "kit": tech["layers"][layer]["spacing"],
                "box": (min(b[0] for b in boxes), min(b[1] for b in boxes),
                        max(b[2] for b in boxes), max(b[3] for b in boxes)),
                "keepouts": keepouts})
    places.sort(key=lambda place: (place["layer"], place["box"][1], place["box"][0]))
    return {"root_shapes": root_shapes, "new_shapes": new_shapes, "new_nets": new_nets,
            "root_nets": sum(1 for net in eco.values() if net["rule"]), "places": places}


def boxes_touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def place_line(place):
    x1, y1, x2, y2 = place["box"]
    return (f"{place['layer']:<4} ({x1:g} {y1:g}) ({x2:g} {y2:g})  {place['distance']:5.1f} of "
            f"{place['spacing']}  root {place['root']}  new {place['net']}")


def root_layer_lines(result, tech):
    """Places by layer, as report lines."""
    lines = [f"  {'layer':<6} {'kit':>4} {'rule':>5} {'places':>7} {'below_kit':>10}"]
    for layer in tech["layers"]:
        here = [place for place in result["places"] if place["layer"] == layer]
        if not here:
            continue
        below = sum(1 for place in here if place["distance"] < place["kit"])
        lines.append(f"  {layer:<6} {here[0]['kit']:>4} {here[0]['spacing']:>5} {len(here):>7} {below:>10}")
    if len(lines) == 1:
        lines.append("  none")
    return lines


def same_routes(names_file, first, second):
    """The 'same' mode: every net named in names_file has the same rule and
    routing in both DEF files. The ECO route stage checks its copies so."""
    with open(names_file) as handle:
        names = [unescape(line.strip()) for line in handle if line.strip()]
    a = read_nets(first)
    b = read_nets(second)
    differ = [name for name in names if name not in a or name not in b or
              (a[name]["rule"], a[name]["route"]) != (b[name]["rule"], b[name]["route"])]
    for name in differ[:20]:
        print(f"eco_wiring: {name} differs between {first} and {second}")
    if differ:
        print(f"eco_wiring: FAIL, {len(differ)} of {len(names)} nets differ")
        return 1
    print(f"eco_wiring: {len(names)} nets have the same routing in both files")
    return 0


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--same":
        try:
            return same_routes(*sys.argv[2:])
        except (OSError, DefError) as error:
            print(f"eco_wiring: {error}", file=sys.stderr)
            return 2
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lef", required=True, help="the kit's technology LEF")
    parser.add_argument("--changes", required=True, help="the patch stage's change list")
    parser.add_argument("--report", required=True)
    parser.add_argument("--title", default="ECO")
    args = parser.parse_args()

    try:
        base = read_nets(args.base)
        eco = read_nets(args.eco)
        leaves = read_leaves(args.changes)
        tech = read_technology(args.lef, args.eco)
        roots = root_places(base, eco, tech)
    except (OSError, ValueError, DefError) as error:
        print(f"eco_wiring: {error}", file=sys.stderr)
        return 2

    rewired = []          # nets of both files with other routing
    clock_changed = []    # (name, what, allowed)
    failures = []
    for name in sorted(base.keys() & eco.keys()):
        old, new = base[name], eco[name]
        wiring = old["route"] != new["route"]
        rule = old["rule"] != new["rule"]
        if wiring:
            rewired.append(name)
        if old["rule"] is not None and rule:
            failures.append(f"{name}: rule {old['rule']} in the base, {new['rule'] or 'none'} in the ECO")
        is_clock = "CLOCK" in (old["use"], new["use"])
        if not is_clock or not (wiring or rule):
            continue
        added = len(set(new["route"]) - set(old["route"]))
        lost = len(set(old["route"]) - set(new["route"]))
        what = f"{'rule ' if rule else ''}{'wiring ' if wiring else ''}" \
               f"({len(old['route'])} base statements, {lost} lost, {added} new)"
        if name in leaves:
            allowed = not rule and not lost
            if rule:
                failures.append(f"{name}: listed leaf net changed its rule")
            if lost:
                failures.append(f"{name}: listed leaf net lost {lost} of its {len(old['route'])} base statements")
        else:
            allowed = False
            failures.append(f"{name}: clock net changed ({what.strip()}) and is not a listed leaf net")
        clock_changed.append((name, what, allowed))

    ndr_base = sum(1 for net in base.values() if net["rule"])
    ndr_eco = sum(1 for net in eco.values() if net["rule"])
    ndr_kept = sum(1 for name, net in base.items()
                   if net["rule"] and name in eco and eco[name]["rule"] == net["rule"])
    clock_base = sum(1 for net in base.values() if net["use"] == "CLOCK")
    missing_leaves = sorted(leaves - eco.keys())
    for name in missing_leaves:
        failures.append(f"{name}: listed leaf net is not in the ECO")
    for place in roots["places"]:
        failures.append(f"{place['net']}: new wire within the rule spacing of the clock root {place['root']} "
                        f"on {place['layer']}, {place['distance']:.1f} of {place['spacing']}")

    lines = [
        f"# Generated by scripts/eco_wiring.py from {args.base}, {args.eco} and {args.changes}",
        f"{args.title}: clock wiring report",
        "",
        f"{'nets_base':<24} {len(base)}",
        f"{'nets_eco':<24} {len(eco)}",
        f"{'nets_removed':<24} {len(base.keys() - eco.keys())}",
        f"{'nets_added':<24} {len(eco.keys() - base.keys())}",
        f"{'nets_rewired':<24} {len(rewired)}",
        f"{'clock_nets_base':<24} {clock_base}",
        f"{'clock_nets_changed':<24} {len(clock_changed)}",
        f"{'listed_leaf_nets':<24} {len(leaves)}",
        f"{'ndr_nets_base':<24} {ndr_base}",
        f"{'ndr_nets_eco':<24} {ndr_eco}",
        f"{'ndr_nets_kept':<24} {ndr_kept}",
        f"{'root_spacing_places':<24} {len(roots['places'])}",
        f"{'failures':<24} {len(failures)}",
        "",
        "Clock nets whose rule or wiring changed",
    ]
    for name, what, allowed in clock_changed:
        if allowed:
            verdict = "listed leaf net, base routing kept, stubs added"
        elif name in leaves and not set(base[name]["route"]) <= set(eco[name]["route"]):
            verdict = "NOT ALLOWED: listed leaf net routed again"
        else:
            verdict = "NOT ALLOWED"
        lines.append(f"  {name:<60} {what} {verdict}")
    if not clock_changed:
        lines.append("  none")
    lines += ["", "Failures"] + [f"  {line}" for line in failures] + (["  none"] if not failures else [])
    lines += ["", "New wires within a clock root's rule spacing, by layer (DEF units)"]
    lines += root_layer_lines(roots, tech)
    lines += [f"  {place_line(place)}" for place in roots["places"]]
    lines += ["", "Nets with wiring different from the base"] + [f"  {name}" for name in rewired]
    if not rewired:
        lines.append("  none")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:lines.index("Nets with wiring different from the base") - 1]))
    if failures:
        print(f"eco_wiring: FAIL, {len(failures)} failures, see {args.report}")
        return 1
    print(f"eco_wiring: pass, {len(rewired)} nets rewired, no clock net changed but the listed leaf nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
