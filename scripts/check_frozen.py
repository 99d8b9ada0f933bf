#!/usr/bin/env python3
import argparse
import bisect
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base", help="final DEF of the base")
parser.add_argument("eco", help="final DEF of the ECO revision")
parser.add_argument("--lef", nargs="+", required=True, help="LEF views that hold the macros' classes")
parser.add_argument("--shown", type=int, default=3, help="differences shown for each failing item")
options = parser.parse_args()


class Unreadable(Exception):
    pass


def block_masters(paths):
    masters = set()
    for path in paths:
        macro = None
        try:
            with open(path) as lef:
                for line in lef:
                    fields = line.split()
                    if len(fields) >= 2 and fields[0] == "MACRO":
                        macro = fields[1]
                    elif macro and fields[:2] == ["CLASS", "BLOCK"]:
                        masters.add(macro)
                        macro = None
                    elif macro and fields[:2] == ["END", macro]:
                        macro = None
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
    return masters


# statements of a section, each with the line number of every token that starts a line
def statements(lines, start):
    tokens = []
    starts = []
    for number, line in lines:
        fields = line.split()
        if fields[0] == "END":
            if tokens:
                raise Unreadable(f"line {starts[0][1]}: statement without its closing ';'")
            return fields[1:2], number
        starts.append((len(tokens), number))
        if fields[-1] == ";" and ";" not in fields[:-1]:
            tokens.extend(fields)
            yield Statement(tokens, starts)
            tokens = []
            starts = []
            continue
        for field in fields:
            tokens.append(field)
            if field == ";":
                yield Statement(tokens, starts)
                tokens = []
                starts = [(0, number)]
        if not tokens:
            starts = []
    raise Unreadable(f"section of line {start} has no END")


class Statement:
    def __init__(self, tokens, starts):
        self.tokens = tokens
        self.starts = starts
        self.first = starts[0][1]

    def line(self, at):
        return self.starts[bisect.bisect_right(self.starts, (at, sys.maxsize)) - 1][1]


def section_count(fields, number):
    if len(fields) != 3 or fields[2] != ";" or not fields[1].isdigit():
        raise Unreadable(f"line {number}: cannot parse '{' '.join(fields)}'")
    return int(fields[1])


def read_def(path, masters):
    layout = {"units": None, "vias": {}, "macros": {}, "nets": {}}
    try:
        with open(path) as text:
            lines = ((number, line) for number, line in enumerate(text, 1) if line.strip())
            for number, line in lines:
                fields = line.split()
                if fields[:2] == ["END", "DESIGN"]:
                    layout["complete"] = True
                elif fields[0] == "UNITS":
                    if fields[1:3] != ["DISTANCE", "MICRONS"] or not fields[3:4] or not fields[3].isdigit():
                        raise Unreadable(f"line {number}: cannot parse '{line.strip()}'")
                    layout["units"] = int(fields[3])
                elif fields[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                    declared = section_count(fields, number)
                    found = 0
                    reader = statements(lines, number)
                    try:
                        while True:
                            statement = next(reader)
                            found += 1
                            try:
                                if fields[0] == "VIAS":
                                    read_via(statement.first, statement.tokens, layout["vias"])
                                elif fields[0] == "COMPONENTS":
                                    read_component(statement.first, statement.tokens, masters, layout["macros"])
                                else:
                                    read_special_net(statement, layout)
                            except (IndexError, ValueError):
                                raise Unreadable(f"line {statement.first}: cannot parse the statement there")
                    except StopIteration as end:
                        if end.value[0] != fields[:1]:
                            raise Unreadable(f"line {end.value[1]}: {fields[0]} closed by another END")
                    if found != declared:
                        raise Unreadable(f"{fields[0]} declares {declared} statements and holds {found}")
                    layout.setdefault("sections", set()).add(fields[0])
    except OSError as error:
        raise Unreadable(error.strerror)
    except UnicodeDecodeError as error:
        raise Unreadable(str(error))
    if not layout.get("complete"):
        raise Unreadable("no END DESIGN, the file is cut short")
    if layout["units"] is None:
        raise Unreadable("no UNITS DISTANCE MICRONS")
    for section in ("COMPONENTS", "SPECIALNETS"):
        if section not in layout.get("sections", ()):
            raise Unreadable(f"no {section} section")
    return layout


def read_via(first, tokens, vias):
    if tokens[0] != "-" or len(tokens) < 3:
        raise Unreadable(f"line {first}: cannot parse via '{' '.join(tokens)}'")
    layers = None
    if "LAYERS" in tokens:
        at = tokens.index("LAYERS")
        layers = tokens[at + 1:at + 4]
    vias[tokens[1]] = {"text": " ".join(tokens[2:-1]), "layers": layers}


def read_component(first, tokens, masters, macros):
    if tokens[0] != "-" or len(tokens) < 4:
        raise Unreadable(f"line {first}: cannot parse component '{' '.join(tokens)}'")
    if tokens[2] not in masters:
        return
    name, master = tokens[1], tokens[2]
    place = None
    others = []
    at = 3
    while tokens[at] != ";":
        if tokens[at] != "+":
            raise Unreadable(f"line {first}: cannot parse component {name} at '{tokens[at]}'")
        keyword = tokens[at + 1]
        end = at + 2
        while tokens[end] not in ("+", ";"):
            end += 1
        values = tokens[at + 2:end]
        if keyword in ("PLACED", "FIXED", "COVER"):
            if len(values) != 5 or values[0] != "(" or values[3] != ")":
                raise Unreadable(f"line {first}: cannot parse the place of {name}")
            place = (keyword, int(values[1]), int(values[2]), values[4])
        elif keyword == "UNPLACED":
            place = ("UNPLACED",)
        else:
            others.append(" ".join([keyword] + values))
        at = end
    if name in macros:
        raise Unreadable(f"line {first}: component {name} appears twice")
    macros[name] = {"master": master, "place": place, "others": tuple(others)}


net_attributes = ("USE", "VOLTAGE", "SOURCE", "ORIGINAL", "PATTERN", "WEIGHT", "ESTCAP", "FIXEDBUMP",
                  "PROPERTY")


# Every shape of a net is one item: a wire segment, a via, a rectangle or a polygon. A path of several
# points is cut into its segments and vias, so that the same wiring written in another order or
# grouping compares equal.
def read_special_net(statement, layout):
    tokens = statement.tokens

    def fail(at, what):
        raise Unreadable(f"line {statement.line(at)}: cannot parse {what}")

    if tokens[0] != "-" or len(tokens) < 3:
        fail(0, "special net")
    name = tokens[1]
    use = None
    shapes = []
    at = 2
    while tokens[at] == "(":
        at = tokens.index(")", at) + 1
    while tokens[at] != ";":
        if tokens[at] != "+":
            fail(at, f"net {name} at '{tokens[at]}'")
        keyword = tokens[at + 1]
        at += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            kind = keyword
            if keyword == "SHIELD":
                kind = f"SHIELD {tokens[at]}"
                at += 1
            at = read_path(tokens, at, kind, layout["vias"], shapes, fail)
            while tokens[at] == "NEW":
                at = read_path(tokens, at + 1, kind, layout["vias"], shapes, fail)
        elif keyword in ("RECT", "POLYGON"):
            at = read_polygon(tokens, at, keyword, shapes, fail)
        elif keyword == "VIA":
            via, orient = tokens[at], tokens[at + 1]
            at += 2
            while tokens[at] == "(":
                x, y = tokens[at + 1:at + 3]
                if tokens[at + 3] != ")":
                    fail(at, f"via {via} of net {name}")
                shapes.append(via_shape(via, f"VIA {orient}", "", int(x), int(y), "", layout["vias"]))
                at += 4
        elif keyword in net_attributes:
            if keyword == "USE":
                use = tokens[at]
            while tokens[at] not in ("+", ";"):
                at += 1
        else:
            fail(at - 1, f"net {name} at '+ {keyword}'")
    if name in layout["nets"]:
        fail(0, f"net {name}, which appears twice")
    layout["nets"][name] = {"use": use, "shapes": collections.Counter(shapes)}


def via_shape(via, kind, options, x, y, array, vias):
    definition = vias.get(via)
    layer = definition["layers"][1] if definition and definition["layers"] else via
    text = definition["text"] if definition else ""
    return (layer, "via", via, kind, options, (x, y), array, text)


def read_path(tokens, at, kind, vias, shapes, fail):
    layer, width = tokens[at], tokens[at + 1]
    if not width.isdigit():
        fail(at, f"wire on {layer}")
    at += 2
    options = []
    while tokens[at] == "+" and tokens[at + 1] in ("SHAPE", "STYLE", "MASK"):
        options.append(f"{tokens[at + 1]} {tokens[at + 2]}")
        at += 3
    options = " ".join(options)
    point = None
    mask = ""
    while tokens[at] not in ("NEW", "+", ";"):
        if tokens[at] == "MASK":
            mask = f"MASK {tokens[at + 1]}"
            at += 2
        elif tokens[at] == "(":
            close = tokens.index(")", at)
            values = tokens[at + 1:close]
            if len(values) not in (2, 3):
                fail(at, f"point on {layer}")
            x = point[0] if values[0] == "*" and point else values[0]
            y = point[1] if values[1] == "*" and point else values[1]
            try:
                here = (int(x), int(y), values[2] if len(values) == 3 else "")
            except ValueError:
                fail(at, f"point on {layer}")
            if point is not None:
                ends = tuple(sorted([point, here]))
                shapes.append((layer, "wire", width, kind, options, ends, mask))
            point = here
            mask = ""
            at = close + 1
        else:
            if point is None:
                fail(at, f"via {tokens[at]} before any point")
            via = tokens[at]
            at += 1
            array = ""
            if tokens[at] == "DO":
                array = " ".join(tokens[at:at + 7])
                at += 7
            shapes.append(via_shape(via, kind, f"{options} {mask}".strip(), point[0], point[1], array, vias))
            mask = ""
            definition = vias.get(via)
            if tokens[at] == "(":
                if not definition or not definition["layers"] or layer not in definition["layers"][0::2]:
                    fail(at, f"wire after via {via}, whose layers are unknown")
                bottom, cut, top = definition["layers"]
                layer = top if layer == bottom else bottom
    if point is None:
        fail(at, f"wire on {layer} without points")
    return at


def read_polygon(tokens, at, keyword, shapes, fail):
    layer = tokens[at]
    at += 1
    mask = ""
    if tokens[at] == "+" and tokens[at + 1] == "MASK":
        mask = f"MASK {tokens[at + 2]}"
        at += 3
    points = []
    while tokens[at] == "(":
        try:
            points.append((int(tokens[at + 1]), int(tokens[at + 2])))
        except ValueError:
            fail(at, f"{keyword} on {layer}")
        if tokens[at + 3] != ")":
            fail(at, f"{keyword} on {layer}")
        at += 4
    if keyword == "RECT":
        if len(points) != 2:
            fail(at, f"RECT on {layer}")
        (x1, y1), (x2, y2) = points
        points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
    elif len(points) < 3:
        fail(at, f"POLYGON on {layer}")
    shapes.append((layer, keyword.lower(), tuple(points), mask))
    return at


def microns(value, units):
    return f"{value / units:.3f}"


def describe_place(macro, units, master=True):
    place = macro["place"]
    if place is None:
        text = "no place"
    elif place[0] == "UNPLACED":
        text = "UNPLACED"
    else:
        text = f"{place[0]} at ({microns(place[1], units)}, {microns(place[2], units)}) {place[3]}"
    return " ".join(([macro["master"]] if master else []) + [text] + list(macro["others"]))


def describe_shape(shape, units):
    layer, form = shape[0], shape[1]
    if form == "wire":
        width, kind, options, ends, mask = shape[2:]
        points = " ".join(f"({microns(x, units)}, {microns(y, units)}{f', {extension}' if extension else ''})"
                          for x, y, extension in ends)
        return " ".join(part for part in (kind, layer, f"width {width}", options, mask, points) if part)
    if form == "via":
        via, kind, options, (x, y), array = shape[2:7]
        place = f"at ({microns(x, units)}, {microns(y, units)})"
        return " ".join(part for part in (kind, via, options, place, array) if part)
    points = " ".join(f"({microns(x, units)}, {microns(y, units)})" for x, y in shape[2])
    return " ".join(part for part in (form.upper(), layer, shape[3], points) if part)


def layer_order(layer):
    if layer == "mcon":
        return (0, 1, layer)
    match = re.fullmatch(r"(met|li|via)(\d*)", layer)
    if not match:
        return (99, 0, layer)
    level = int(match.group(2) or 1)
    return (0 if match.group(1) == "li" else level, 1 if match.group(1) == "via" else 0, layer)


results = []


def item(passed, name, detail, differences=()):
    results.append(passed)
    print(f"{'pass' if passed else 'FAIL'}  {name:<24} {detail}")
    for line in differences[:options.shown]:
        print(f"      {line}")
    if len(differences) > options.shown:
        print(f"      and {len(differences) - options.shown} more")


def close():
    passed = results.count(True)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if results and all(results) else 1)


# both layouts and the macros' classes
print(f"check_frozen: {options.base} against {options.eco}")
try:
    masters = block_masters(options.lef)
except Unreadable as error:
    item(False, "views", str(error))
    close()
if not masters:
    item(False, "views", f"no macro of CLASS BLOCK in {' '.join(options.lef)}")
    close()
layouts = {}
for label, path in (("base", options.base), ("eco", options.eco)):
    try:
        layouts[label] = read_def(path, masters)
    except Unreadable as error:
        item(False, f"def {label}", f"{path}: {error}")
if len(layouts) < 2:
    close()
base, eco = layouts["base"], layouts["eco"]
if base["units"] != eco["units"]:
    item(False, "units", f"{base['units']} per micron in the base, {eco['units']} in the ECO revision")
    close()
units = base["units"]

# macro places
names = sorted(set(base["macros"]) | set(eco["macros"]))
if not base["macros"]:
    item(False, "macros", f"no component of {' '.join(sorted(masters))} in the base")
for name in names:
    before = base["macros"].get(name)
    after = eco["macros"].get(name)
    if before is None or after is None:
        item(False, f"macro {name}", f"only in the {'base' if after is None else 'ECO revision'}")
    elif before != after:
        master = before["master"] != after["master"]
        item(False, f"macro {name}", f"{describe_place(before, units, master)} in the base, "
             f"{describe_place(after, units, master)} in the ECO revision")
    else:
        item(True, f"macro {name}", describe_place(before, units))

# supply wiring by net and layer
supplies = sorted({name for layout in (base, eco) for name, net in layout["nets"].items()
                   if net["use"] in ("POWER", "GROUND")})
for label, layout in (("the base", base), ("the ECO revision", eco)):
    for use in ("POWER", "GROUND"):
        if not any(net["use"] == use for net in layout["nets"].values()):
            item(False, f"supply {use.lower()}", f"no special net of USE {use} in {label}")
for name in supplies:
    before = base["nets"].get(name)
    after = eco["nets"].get(name)
    if before is None or after is None:
        item(False, f"supply {name}", f"only in the {'base' if after is None else 'ECO revision'}")
        continue
    if before["use"] != after["use"]:
        item(False, f"supply {name}",
             f"USE {before['use']} in the base, USE {after['use']} in the ECO revision")
    if not before["shapes"]:
        item(False, f"supply {name}", "no special wiring in the base")
    layers = {shape[0] for shape in before["shapes"]} | {shape[0] for shape in after["shapes"]}
    for layer in sorted(layers, key=layer_order):
        shapes_before = collections.Counter({shape: count for shape, count in before["shapes"].items()
                                             if shape[0] == layer})
        shapes_after = collections.Counter({shape: count for shape, count in after["shapes"].items()
                                            if shape[0] == layer})
        count_before = sum(shapes_before.values())
        count_after = sum(shapes_after.values())
        shapes = shapes_before or shapes_after
        noun = "vias" if all(shape[1] == "via" for shape in shapes) else "shapes"
        if shapes_before == shapes_after:
            item(True, f"{name} {layer}", f"{count_before} {noun}, the same in both")
        else:
            differences = [f"base only: {describe_shape(shape, units)}"
                           for shape in sorted(shapes_before - shapes_after)]
            differences += [f"ECO only:  {describe_shape(shape, units)}"
                            for shape in sorted(shapes_after - shapes_before)]
            item(False, f"{name} {layer}",
                 f"{count_before} {noun} in the base, {count_after} in the ECO revision", differences)
close()
