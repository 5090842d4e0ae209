"""Plain-text LEF and DEF reading for the project's own layout checks."""

import fnmatch
import re
from pathlib import Path

SUPPLY_USES = {"POWER", "GROUND"}
PHYSICAL_CLASSES = {("CORE", "SPACER"), ("CORE", "WELLTAP"), ("ENDCAP", None)}
ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
# net options without shapes; SUBNET and VPIN carry shapes of their own and are not read
NET_OPTIONS = {"SHIELDNET", "XTALK", "NONDEFAULTRULE", "SOURCE", "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "USE",
               "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY", "VOLTAGE"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
INTEGER = re.compile(r"-?\d+")
COORDINATE = re.compile(r"-?\d+|\*")

# LEF statements that hold nothing the checks use
LEF_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
               "CLEARANCEMEASURE", "USEMINSPACING", "NOWIREEXTENSIONATPIN", "FIXEDMASK", "MAXVIASTACK",
               "MINFEATURE", "DIELECTRIC"}
MACRO_SKIPPED = {"FOREIGN", "EEQ", "LEQ", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "FIXEDMASK", "POWER"}
PIN_SKIPPED = {"SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"}
GEOMETRY_SKIPPED = {"WIDTH", "CLASS", "RESISTANCE", "PROPERTY", "FOREIGN"}


class LayoutError(Exception):
    pass


# orientation

def rotate(orient, x, y):
    if orient == "N":
        return x, y
    if orient == "S":
        return -x, -y
    if orient == "W":
        return -y, x
    if orient == "E":
        return y, -x
    if orient == "FN":
        return -x, y
    if orient == "FS":
        return x, -y
    if orient == "FW":
        return y, x
    if orient == "FE":
        return -y, -x
    raise LayoutError(f"unknown orientation {orient}")


def rotate_rect(orient, rect):
    x1, y1 = rotate(orient, rect[0], rect[1])
    x2, y2 = rotate(orient, rect[2], rect[3])
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def place_rect(orient, size, location, rect):
    # rotate about the origin, then move the rotated outline onto the location
    outline = rotate_rect(orient, (0, 0, size[0], size[1]))
    moved = rotate_rect(orient, rect)
    dx = location[0] - outline[0]
    dy = location[1] - outline[1]
    return moved[0] + dx, moved[1] + dy, moved[2] + dx, moved[3] + dy


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def distance_to_rect(x, y, rect):
    dx = max(rect[0] - x, 0, x - rect[2])
    dy = max(rect[1] - y, 0, y - rect[3])
    return (dx * dx + dy * dy) ** 0.5


def rect_distance(shape, target):
    # farthest point of shape from target, which is at a corner because target is convex
    return max(distance_to_rect(x, y, target) for x in (shape[0], shape[2]) for y in (shape[1], shape[3]))


# LEF

def lef_tokens(text):
    text = "\n".join(line.split("#", 1)[0] for line in text.splitlines())
    return re.findall(r'"[^"]*"|[^\s;]+|;', text)


def block_end(tokens, position, name):
    while position < len(tokens) - 1:
        if tokens[position] == "END" and tokens[position + 1] == name:
            return position
        position += 1
    raise LayoutError(f"LEF block {name} has no END")


def statement_end(tokens, position):
    while position < len(tokens) and tokens[position] != ";":
        position += 1
    return position


def lef_rect(tokens, position, scale):
    # RECT [MASK n] x1 y1 x2 y2
    position += 1
    if tokens[position] == "MASK":
        position += 2
    values = [round(float(value) * scale) for value in tokens[position:position + 4]]
    return (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))


def lef_polygon_box(tokens, position, scale):
    end = statement_end(tokens, position)
    words = [word for word in tokens[position + 1:end] if word != "MASK"]
    if tokens[position + 1] == "MASK":
        words = tokens[position + 3:end]
    values = [round(float(value) * scale) for value in words]
    xs, ys = values[0::2], values[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def lef_geometry(tokens, start, end, scale, owner):
    # PATH, VIA and ITERATE would need their own reading, so they stop the read
    shapes = []
    layer = None
    position = start
    while position < end:
        word = tokens[position]
        stop = statement_end(tokens, position)
        if word in ("RECT", "POLYGON") and layer is None:
            raise LayoutError(f"{owner}: {word} before any LAYER")
        if word == "LAYER":
            layer = tokens[position + 1]
        elif word == "RECT":
            shapes.append((layer, *lef_rect(tokens, position, scale)))
        elif word == "POLYGON":
            shapes.append((layer, *lef_polygon_box(tokens, position, scale)))
        elif word not in GEOMETRY_SKIPPED:
            raise LayoutError(f"{owner}: LEF statement {word} is not read")
        position = stop + 1
    return shapes


def group_end(tokens, position):
    # a group without a name, such as PORT or OBS, ends at the first END
    while position < len(tokens) and tokens[position] != "END":
        position += 1
    if position == len(tokens):
        raise LayoutError("LEF group has no END")
    return position


class Library:
    def __init__(self, scale):
        self.scale = scale
        self.layers = {}
        self.layer_order = []
        self.sites = {}
        self.macros = {}
        self.vias = {}
        self.rules = {}

    def read(self, path):
        path = Path(path)
        if not path.is_file():
            raise LayoutError(f"LEF file {path} not found")
        tokens = lef_tokens(path.read_text())
        scale = self.scale
        position = 0
        while position < len(tokens):
            word = tokens[position]
            if word == "END" and tokens[position + 1:position + 2] == ["LIBRARY"]:
                break
            if word in ("LAYER", "SITE", "MACRO", "VIA", "VIARULE", "NONDEFAULTRULE") and position + 1 < len(tokens):
                name = tokens[position + 1]
                end = block_end(tokens, position + 2, name)
                if word == "LAYER":
                    self.read_layer(tokens, position + 2, end, name)
                elif word == "SITE":
                    for index in range(position + 2, end):
                        if tokens[index] == "SIZE":
                            self.sites[name] = (round(float(tokens[index + 1]) * scale),
                                                round(float(tokens[index + 3]) * scale))
                elif word == "MACRO":
                    self.read_macro(tokens, position + 2, end, name, path)
                elif word == "VIA":
                    self.vias[name] = self.read_via(tokens, position + 2, end, f"{path}: via {name}")
                elif word == "NONDEFAULTRULE":
                    self.read_rule(tokens, position + 2, end, name, path)
                position = end + 2
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                position = block_end(tokens, position + 1, word) + 2
            elif word == "BEGINEXT":
                if "ENDEXT" not in tokens[position:]:
                    raise LayoutError(f"{path}: BEGINEXT has no ENDEXT")
                position = tokens.index("ENDEXT", position) + 1
            elif word in LEF_SKIPPED:
                position = statement_end(tokens, position) + 1
            else:
                raise LayoutError(f"{path}: LEF statement {word} is not read")

    def read_via(self, tokens, start, end, owner):
        if start < end and tokens[start].upper() in ("DEFAULT", "GENERATED"):
            start += 1
        return lef_geometry(tokens, start, end, self.scale, owner)

    def read_layer(self, tokens, start, end, name):
        layer = {"name": name, "type": None, "direction": None, "pitch": None, "width": None}
        position = start
        while position < end:
            word = tokens[position]
            if word in ("TYPE", "DIRECTION") and tokens[position - 1] in (";", name):
                layer[word.lower()] = tokens[position + 1]
            elif word in ("PITCH", "WIDTH") and tokens[position - 1] in (";", name):
                layer[word.lower()] = round(float(tokens[position + 1]) * self.scale)
            position = statement_end(tokens, position) + 1 if word == "PROPERTY" else position + 1
        if name not in self.layers:
            self.layer_order.append(name)
        self.layers[name] = layer

    def read_rule(self, tokens, start, end, name, path):
        widths = {}
        position = start
        while position < end:
            if tokens[position] == "LAYER":
                layer = tokens[position + 1]
                layer_end = block_end(tokens, position + 2, layer)
                for index in range(position + 2, layer_end):
                    if tokens[index] == "WIDTH":
                        widths[layer] = round(float(tokens[index + 1]) * self.scale)
                position = layer_end + 2
            elif tokens[position] == "VIA":
                via = tokens[position + 1]
                via_end = block_end(tokens, position + 2, via)
                self.vias.setdefault(via, self.read_via(tokens, position + 2, via_end, f"{path}: rule {name} via {via}"))
                position = via_end + 2
            else:
                position += 1
        self.rules[name] = widths

    def read_macro(self, tokens, start, end, name, path):
        scale = self.scale
        owner = f"{path}: macro {name}"
        macro = {"name": name, "class": None, "subclass": None, "size": None, "origin": (0, 0), "pins": {}}
        position = start
        while position < end:
            word = tokens[position]
            if word == "PIN":
                pin_name = tokens[position + 1]
                pin_end = block_end(tokens, position + 2, pin_name)
                macro["pins"][pin_name] = self.read_pin(tokens, position + 2, pin_end, f"{owner} pin {pin_name}")
                position = pin_end + 2
                continue
            if word in ("OBS", "DENSITY"):
                position = group_end(tokens, position + 1) + 1
                continue
            stop = statement_end(tokens, position)
            if word == "CLASS":
                macro["class"] = tokens[position + 1]
                following = tokens[position + 2]
                macro["subclass"] = following if following != ";" else None
            elif word == "SIZE":
                macro["size"] = (round(float(tokens[position + 1]) * scale), round(float(tokens[position + 3]) * scale))
            elif word == "ORIGIN":
                macro["origin"] = (round(float(tokens[position + 1]) * scale), round(float(tokens[position + 2]) * scale))
            elif word not in MACRO_SKIPPED:
                raise LayoutError(f"{owner}: LEF statement {word} is not read")
            position = stop + 1
        if macro["class"] is None:
            macro["class"] = "CORE"
        origin = macro["origin"]
        if origin != (0, 0):
            for pin in macro["pins"].values():
                pin["shapes"] = [(layer, x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])
                                 for layer, x1, y1, x2, y2 in pin["shapes"]]
        self.macros[name] = macro

    def read_pin(self, tokens, start, end, owner):
        pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
        position = start
        while position < end:
            word = tokens[position]
            if word == "PORT":
                port_end = group_end(tokens, position + 1)
                pin["shapes"].extend(lef_geometry(tokens, position + 1, port_end, self.scale, owner))
                position = port_end + 1
                continue
            stop = statement_end(tokens, position)
            if word == "DIRECTION":
                pin["direction"] = tokens[position + 1]
            elif word == "USE":
                pin["use"] = tokens[position + 1]
            elif word not in PIN_SKIPPED and not word.startswith("ANTENNA"):
                raise LayoutError(f"{owner}: LEF statement {word} is not read")
            position = stop + 1
        return pin

    def master(self, name, instance=None):
        macro = self.macros.get(name)
        if macro is None:
            where = f" (instance {instance})" if instance else ""
            raise LayoutError(f"master {name}{where} is in no LEF given")
        if macro["size"] is None:
            raise LayoutError(f"master {name} has no SIZE")
        return macro

    def routing_layers(self):
        return [name for name in self.layer_order if self.layers[name]["type"] == "ROUTING"]


def def_units(path):
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"DEF file {path} not found")
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number, line in enumerate(handle):
            words = line.replace(";", " ").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(float(words[3]))
            if words[:1] in (["COMPONENTS"], ["NETS"]) or number > 100000:
                break
    raise LayoutError(f"{path}: no UNITS")


def read_library(paths, scale=1000):
    if not paths:
        raise LayoutError("no LEF file given")
    library = Library(scale)
    for path in paths:
        library.read(path)
    if not library.macros:
        raise LayoutError("no MACRO in the LEF files")
    return library


def signal_pin_count(macro):
    return sum(1 for pin in macro["pins"].values() if pin["use"] not in SUPPLY_USES)


def is_scan_flop(macro):
    return {"SE", "SI"} <= set(macro["pins"])


def is_padded(macro, pin_count=5):
    if macro["class"] != "CORE" or (macro["class"], macro["subclass"]) in PHYSICAL_CLASSES:
        return False
    return is_scan_flop(macro) or signal_pin_count(macro) >= pin_count


def is_physical(macro):
    return (macro["class"], macro["subclass"]) in PHYSICAL_CLASSES or macro["class"] == "ENDCAP"


def is_filler(macro):
    return macro["class"] == "CORE" and macro["subclass"] == "SPACER"


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# DEF statements

def def_statements(path):
    """Yield each DEF statement as a token list, and END lines as ['END', name]."""
    current = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            if "#" in line:
                line = re.sub(r"(^|\s)#.*", "", line)
            if "(" in line or ")" in line:
                line = line.replace("(", " ( ").replace(")", " ) ")
            if '"' in line:
                words = re.findall(r'"[^"]*"|\S+', line)
            else:
                words = line.split()
            for word in words:
                if word == ";":
                    yield current
                    current = []
                    continue
                if word.endswith(";") and not word.startswith('"'):
                    current.append(word[:-1])
                    yield current
                    current = []
                    continue
                current.append(word)
                if len(current) == 2 and current[0] == "END":
                    yield current
                    current = []
    if current:
        raise LayoutError(f"{path}: statement without ';' at the end: {' '.join(current[:8])}")


def points_in(words, position):
    """Read '( x y )' pairs from position; return them and the position after."""
    found = []
    while position < len(words) and words[position] == "(":
        closing = words.index(")", position)
        found.append(words[position + 1:closing])
        position = closing + 1
    return found, position


class Design:
    def __init__(self, path):
        self.path = Path(path)
        self.name = None
        self.units = None
        self.die = None
        self.rows = []
        self.tracks = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.vias = {}
        self.rules = {}
        self.nets = {}
        self.special_nets = {}
        self.sections = set()
        self.routed_nets = 0


SECTIONS = {"COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES",
            "REGIONS", "GROUPS", "FILLS", "PROPERTYDEFINITIONS", "SCANCHAINS", "PINPROPERTIES",
            "STYLES", "SLOTS"}
DEF_SKIPPED = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "NAMESCASESENSITIVE", "TECHNOLOGY", "HISTORY",
               "GCELLGRID", "COMPONENTMASKSHIFT", "PROPERTY"}


def read_def(path, keep_routing=None):
    """Read a DEF file, keeping the routing words of the nets for which keep_routing(net) holds."""
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"DEF file {path} not found")
    design = Design(path)
    section = None
    ended = False
    for words in def_statements(path):
        if not words:
            continue
        keyword = words[0]
        if keyword == "END":
            if section is not None and words[1] == section:
                section = None
            elif section is not None:
                raise LayoutError(f"{path}: END {words[1]} inside the {section} section")
            elif words[1] == "DESIGN":
                ended = True
            elif section is None and words[1] in SECTIONS:
                raise LayoutError(f"{path}: END {words[1]} outside its section")
            continue
        if section == "PROPERTYDEFINITIONS":
            continue
        if section is not None:
            if keyword != "-":
                raise LayoutError(f"{path}: {section} statement does not start with '-': {' '.join(words[:6])}")
            read_statement(design, section, words, keep_routing)
            continue
        if keyword in SECTIONS:
            section = keyword
            design.sections.add(keyword)
        elif keyword == "DESIGN":
            design.name = words[1]
        elif keyword == "UNITS":
            design.units = int(float(words[3]))
        elif keyword == "DIEAREA":
            corners, _ = points_in(words, 1)
            xs = [int(corner[0]) for corner in corners]
            ys = [int(corner[1]) for corner in corners]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif keyword == "ROW":
            count_x, count_y = (int(words[7]), int(words[9])) if len(words) > 9 and words[6] == "DO" else (1, 1)
            step_x = int(words[11]) if len(words) > 12 and words[10] == "STEP" else 0
            step_y = int(words[12]) if len(words) > 12 and words[10] == "STEP" else 0
            design.rows.append({"name": words[1], "site": words[2], "x": int(words[3]), "y": int(words[4]),
                                "orient": words[5], "count": (count_x, count_y), "step": (step_x, step_y)})
        elif keyword == "TRACKS":
            axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
            layers = words[words.index("LAYER") + 1:] if "LAYER" in words else []
            for layer in layers:
                design.tracks.append((layer, axis, start, count, step))
        elif keyword not in DEF_SKIPPED:
            raise LayoutError(f"{path}: DEF statement {keyword} is not read")
    if section is not None:
        raise LayoutError(f"{path}: section {section} has no END")
    if not ended:
        raise LayoutError(f"{path}: no END DESIGN, the file is cut short")
    if design.units is None:
        raise LayoutError(f"{path}: no UNITS")
    if design.die is None:
        raise LayoutError(f"{path}: no DIEAREA")
    return design


def options(words, start):
    """Split '+ KEY ...' groups after start into (key, words) pairs."""
    groups = []
    position = start
    while position < len(words):
        if words[position] == "+" and position + 1 < len(words):
            groups.append([words[position + 1]])
            position += 2
            continue
        if groups:
            groups[-1].append(words[position])
        position += 1
    return groups


def read_statement(design, section, words, keep_routing):
    name = words[1]
    if section == "COMPONENTS":
        component = {"master": words[2], "status": "UNPLACED", "location": None, "orient": "N"}
        for group in options(words, 3):
            if group[0] in ("PLACED", "FIXED", "COVER"):
                component["status"] = group[0]
                component["location"] = (int(group[2]), int(group[3]))
                component["orient"] = group[5]
        design.components[name] = component
    elif section == "PINS":
        read_pin(design, words)
    elif section == "BLOCKAGES":
        groups = options(["+"] + words[1:], 0)
        if not groups or groups[0][0] != "LAYER":
            return
        layer = groups[0][1]
        flags = [group[0] for group in groups]
        for group in groups:
            rects = []
            position = 0
            while position < len(group):
                if group[position] in ("RECT", "POLYGON"):
                    corners, position = points_in(group, position + 1)
                    xs = [int(corner[0]) for corner in corners]
                    ys = [int(corner[1]) for corner in corners]
                    rects.append((min(xs), min(ys), max(xs), max(ys)))
                else:
                    position += 1
            for rect in rects:
                design.blockages.append({"layer": layer, "rect": rect, "flags": flags})
    elif section == "VIAS":
        design.vias[name] = def_via(words)
    elif section == "NONDEFAULTRULES":
        widths = {}
        for group in options(words, 2):
            if group[0] == "LAYER" and "WIDTH" in group:
                widths[group[1]] = int(group[group.index("WIDTH") + 1])
        design.rules[name] = widths
    elif section in ("NETS", "SPECIALNETS"):
        read_net(design, section, words, keep_routing)


def read_pin(design, words):
    pin = {"net": None, "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    for group in options(words, 2):
        key = group[0]
        if key == "NET":
            pin["net"] = group[1]
        elif key == "DIRECTION":
            pin["direction"] = group[1]
        elif key == "USE":
            pin["use"] = group[1]
        elif key == "PORT":
            port = {"shapes": [], "location": None, "orient": "N", "status": "UNPLACED"}
            pin["ports"].append(port)
        elif key in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "location": None, "orient": "N", "status": "UNPLACED"}
                pin["ports"].append(port)
            if key in ("LAYER", "POLYGON"):
                layer = group[1]
                corners, _ = points_in(group, group.index("("))
                xs = [int(corner[0]) for corner in corners]
                ys = [int(corner[1]) for corner in corners]
                port["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif key == "VIA":
                corners, _ = points_in(group, group.index("("))
                port["shapes"].append(("VIA:" + group[1], int(corners[0][0]), int(corners[0][1]), 0, 0))
            else:
                port["status"] = key
                port["location"] = (int(group[2]), int(group[3]))
                port["orient"] = group[5]
    design.pins[words[1]] = pin


def def_via(words):
    groups = options(words, 2)
    keys = {group[0]: group[1:] for group in groups}
    if "VIARULE" in keys:
        cut = [int(value) for value in keys["CUTSIZE"][:2]]
        bottom, _, top = keys["LAYERS"][:3]
        spacing = [int(value) for value in keys["CUTSPACING"][:2]]
        enclosure = [int(value) for value in keys["ENCLOSURE"][:4]]
        rows, columns = (int(value) for value in keys.get("ROWCOL", ["1", "1"])[:2])
        origin = [int(value) for value in keys.get("ORIGIN", ["0", "0"])[:2]]
        offset = [int(value) for value in keys.get("OFFSET", ["0", "0", "0", "0"])[:4]]
        width = columns * cut[0] + (columns - 1) * spacing[0]
        height = rows * cut[1] + (rows - 1) * spacing[1]
        shapes = []
        for layer, enclose_x, enclose_y, shift_x, shift_y in (
                (bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                (top, enclosure[2], enclosure[3], offset[2], offset[3])):
            x = origin[0] + shift_x
            y = origin[1] + shift_y
            shapes.append((layer, x - width // 2 - enclose_x, y - height // 2 - enclose_y,
                           x + (width + 1) // 2 + enclose_x, y + (height + 1) // 2 + enclose_y))
        cut_layer = keys["LAYERS"][1]
        shapes.append((cut_layer, origin[0] - width // 2, origin[1] - height // 2,
                       origin[0] + (width + 1) // 2, origin[1] + (height + 1) // 2))
        return shapes
    shapes = []
    for group in groups:
        if group[0] in ("RECT", "POLYGON"):
            corners, _ = points_in(group, group.index("("))
            xs = [int(corner[0]) for corner in corners]
            ys = [int(corner[1]) for corner in corners]
            shapes.append((group[1], min(xs), min(ys), max(xs), max(ys)))
    return shapes


def read_net(design, section, words, keep_routing):
    net = {"name": words[1], "connections": [], "use": "SIGNAL", "rule": None, "routed": False, "routing": None}
    position = 2
    while position < len(words) and words[position] == "(":
        closing = words.index(")", position)
        net["connections"].append((words[position + 1], words[position + 2]))
        position = closing + 1
    index = position
    while index < len(words) - 1:
        if words[index] == "+":
            key = words[index + 1]
            if key == "USE":
                net["use"] = words[index + 2]
            elif key == "NONDEFAULTRULE":
                net["rule"] = words[index + 2]
            elif key in ROUTING_KEYWORDS or key == "SHIELD":
                net["routed"] = True
        index += 1
    if keep_routing is not None and keep_routing(net):
        net["routing"] = words[position:]
    if section == "NETS":
        design.routed_nets += net["routed"]
        design.nets[net["name"]] = net
    else:
        design.special_nets[net["name"]] = net


# routing shapes

def via_shapes(design, library, name):
    if name in design.vias:
        return design.vias[name]
    if name in library.vias:
        return library.vias[name]
    raise LayoutError(f"via {name} is defined in neither the DEF nor the LEF")


def via_metal_layers(design, library, name):
    return [shape[0] for shape in via_shapes(design, library, name)
            if library.layers.get(shape[0], {}).get("type") == "ROUTING"]


def placed_via(design, library, name, orient, x, y):
    shapes = []
    for layer, x1, y1, x2, y2 in via_shapes(design, library, name):
        rx1, ry1, rx2, ry2 = rotate_rect(orient, (x1, y1, x2, y2))
        shapes.append((layer, rx1 + x, ry1 + y, rx2 + x, ry2 + y))
    return shapes


def wire_rect(first, second, width, extension_first, extension_second):
    (x1, y1), (x2, y2) = first, second
    half = width // 2
    if y1 == y2:
        if x1 > x2:
            (x1, extension_first), (x2, extension_second) = (x2, extension_second), (x1, extension_first)
        return (x1 - extension_first, y1 - half, x2 + extension_second, y1 + width - half)
    if x1 == x2:
        if y1 > y2:
            (y1, extension_first), (y2, extension_second) = (y2, extension_second), (y1, extension_first)
        return (x1 - half, y1 - extension_first, x1 + width - half, y2 + extension_second)
    # a diagonal wire is judged by its box
    return (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)


def routing_elements(design, library, words, special, rule=None):
    """Yield (kind, layer, rect, via name) for each wire, via and patch of a routing section.

    Regular wires extend half their width past each end, special wires do not unless
    a point says so.
    """
    rule_widths = {}
    if rule is not None:
        rule_widths = design.rules.get(rule) or library.rules.get(rule)
        if rule_widths is None:
            raise LayoutError(f"net {words[:2]}: nondefault rule {rule} is not defined")

    def default_width(layer):
        if layer in rule_widths:
            return rule_widths[layer]
        width = library.layers.get(layer, {}).get("width")
        if width is None:
            raise LayoutError(f"layer {layer} has no WIDTH in the LEF")
        return width

    position = 0
    count = len(words)
    layer = None
    width = 0
    last = None
    last_extension = 0
    while position < count:
        word = words[position]
        if word == "+":
            key = words[position + 1] if position + 1 < count else ""
            if key in ROUTING_KEYWORDS or key == "SHIELD":
                position += 2
                if key == "SHIELD":
                    position += 1
                layer, width, last, position = start_path(words, position, special, default_width)
                continue
            if special and key in ("SHAPE", "STYLE", "MASK"):
                position += 3
                continue
            if special and key in ("RECT", "POLYGON"):
                patch_layer = words[position + 2]
                corners, position = points_in(words, position + 3 if words[position + 3] == "(" else position + 5)
                xs = [int(corner[0]) for corner in corners]
                ys = [int(corner[1]) for corner in corners]
                yield "patch", patch_layer, (min(xs), min(ys), max(xs), max(ys)), None
                continue
            if key == "VIA":
                via = words[position + 2]
                position += 3
                orient = "N"
                if position < count and words[position] in ORIENTS:
                    orient = words[position]
                    position += 1
                corners, position = points_in(words, position)
                for corner in corners:
                    for shape in placed_via(design, library, via, orient, int(corner[0]), int(corner[1])):
                        yield "via", shape[0], shape[1:], via
                continue
            if key not in NET_OPTIONS:
                raise LayoutError(f"net option {key} is not read")
            # an option without shapes ends the path
            layer = None
            last = None
            position += 2
            while position < count and words[position] != "+":
                position += 1
            continue
        if word == "NEW":
            layer, width, last, position = start_path(words, position + 1, special, default_width)
            continue
        if word == "(":
            closing = words.index(")", position)
            values = words[position + 1:closing]
            position = closing + 1
            if (len(values) not in (2, 3) or not all(INTEGER.fullmatch(value) for value in values[2:])
                    or not all(COORDINATE.fullmatch(value) for value in values[:2])
                    or (last is None and "*" in values[:2])):
                raise LayoutError(f"routing point ( {' '.join(values)} ) is not read")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else (0 if special else width // 2)
            if last is not None and layer is not None:
                yield "wire", layer, wire_rect(last, (x, y), width, last_extension, extension), None
            last = (x, y)
            last_extension = extension
            continue
        if word == "MASK":
            position += 2
            continue
        if word in ("TAPER",):
            width = default_width(layer)
            position += 1
            continue
        if word == "TAPERRULE":
            widths = design.rules.get(words[position + 1]) or library.rules.get(words[position + 1]) or {}
            width = widths.get(layer, default_width(layer))
            position += 2
            continue
        if word == "STYLE":
            position += 2
            continue
        if word == "VIRTUAL":
            closing = words.index(")", position)
            values = words[position + 2:closing]
            last = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
            position = closing + 1
            continue
        if word == "RECT":
            closing = words.index(")", position)
            values = [int(value) for value in words[position + 2:closing]]
            position = closing + 1
            if last is None:
                raise LayoutError(f"RECT without a point in {' '.join(words[:6])}")
            yield "patch", layer, (last[0] + min(values[0], values[2]), last[1] + min(values[1], values[3]),
                                   last[0] + max(values[0], values[2]), last[1] + max(values[1], values[3])), None
            continue
        # a via at the last point
        if last is None:
            raise LayoutError(f"via {word} without a point in the routing of {' '.join(words[:4])}")
        via = word
        position += 1
        orient = "N"
        if position < count and words[position] in ORIENTS:
            orient = words[position]
            position += 1
        columns = rows = 1
        step = (0, 0)
        if position < count and words[position] == "DO":
            columns, rows = int(words[position + 1]), int(words[position + 3])
            step = (int(words[position + 5]), int(words[position + 6]))
            position += 7
        for column in range(columns):
            for row in range(rows):
                x = last[0] + column * step[0]
                y = last[1] + row * step[1]
                for shape in placed_via(design, library, via, orient, x, y):
                    yield "via", shape[0], shape[1:], via
        metals = via_metal_layers(design, library, via)
        others = [name for name in metals if name != layer]
        if others:
            layer = others[0]
            if not special:
                width = default_width(layer)


def start_path(words, position, special, default_width):
    layer = words[position]
    position += 1
    if special:
        width = int(words[position])
        position += 1
    else:
        width = default_width(layer)
    return layer, width, None, position


def net_layers(design, library, net, special=False):
    """Layers of every wire, via and patch of a net whose routing was kept."""
    return {layer for _, layer, _, _ in routing_elements(design, library, net["routing"] or [], special, net["rule"])}


def pin_layers(design, library, name):
    """Layers of every port shape of a block pin, placed or not, with its vias taken apart."""
    layers = set()
    for port in design.pins[name]["ports"]:
        for layer, *_ in port["shapes"]:
            if layer.startswith("VIA:"):
                layers.update(shape[0] for shape in via_shapes(design, library, layer[4:]))
            else:
                layers.add(layer)
    return layers


def pin_location(pin):
    return next((port["location"] for port in pin["ports"] if port["location"] is not None), None)


def instance_pin_shapes(design, library, instance, pin_name):
    component = design.components.get(instance)
    if component is None:
        raise LayoutError(f"instance {instance} is not in COMPONENTS")
    macro = library.master(component["master"], instance)
    pin = macro["pins"].get(pin_name)
    if pin is None:
        raise LayoutError(f"{component['master']} has no pin {pin_name}")
    if component["location"] is None:
        return []
    return [(layer, *place_rect(component["orient"], macro["size"], component["location"], (x1, y1, x2, y2)))
            for layer, x1, y1, x2, y2 in pin["shapes"]]


def io_pin_shapes(design, library, name):
    pin = design.pins.get(name)
    if pin is None:
        raise LayoutError(f"pin {name} is not in PINS")
    shapes = []
    for port in pin["ports"]:
        if port["location"] is None:
            continue
        x0, y0 = port["location"]
        for layer, x1, y1, x2, y2 in port["shapes"]:
            if layer.startswith("VIA:"):
                for shape in placed_via(design, library, layer[4:], "N", x0 + x1, y0 + y1):
                    shapes.append(shape)
                continue
            rx1, ry1, rx2, ry2 = rotate_rect(port["orient"], (x1, y1, x2, y2))
            shapes.append((layer, rx1 + x0, ry1 + y0, rx2 + x0, ry2 + y0))
    return shapes


def component_box(design, library, name):
    component = design.components[name]
    macro = library.master(component["master"], name)
    if component["location"] is None:
        return None
    return place_rect(component["orient"], macro["size"], component["location"], (0, 0, *macro["size"]))


def core_box(design, library):
    if not design.rows:
        raise LayoutError(f"{design.path}: no ROW")
    boxes = []
    for row in design.rows:
        site = library.sites.get(row["site"])
        if site is None:
            raise LayoutError(f"row site {row['site']} is in no LEF")
        count_x, count_y = row["count"]
        step_x, step_y = row["step"]
        width = (count_x - 1) * step_x + site[0] if count_x > 1 else site[0]
        height = (count_y - 1) * step_y + site[1] if count_y > 1 else site[1]
        if row["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((row["x"], row["y"], row["x"] + width, row["y"] + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# reports

def rst_title(text, mark):
    return [text, mark * len(text), ""]


def rst_table(header, rows):
    table = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in table[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    lines.append("")
    return lines
