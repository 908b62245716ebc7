#!/usr/bin/env python3
# ============================================================================
# channel_use.py : routing tracks against use at the top's cuts
# ============================================================================
"""Counts, at each cut of the top's floorplan, the routing tracks that cross
the cut, those taken by power straps or routing blockages, and the signal
wires of the routed DEF that cross it, per routing layer.

    python3 scripts/channel_use.py --def D --slice-lef L [--tech-lef T] [-o R]
"""

import argparse
import os
import sys

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SWAPPED = {"E", "W", "FE", "FW"}
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

BLOCK_KEYWORDS = {"LAYER", "VIA", "VIARULE", "MACRO", "PIN", "PORT", "OBS", "SITE", "UNITS",
                  "END", "PROPERTYDEFINITIONS", "NONDEFAULTRULE", "BEGINEXT", "FOREIGN"}


def lef_statements(path):
    """Yields (line number, tokens) of a LEF, one statement per item."""
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    tokens = []
    start = 0
    in_string = False
    with handle:
        for number, line in enumerate(handle, 1):

            # quoted strings, which may span lines, are dropped
            text = []
            for piece_index, piece in enumerate(line.split('"')):
                if piece_index:
                    in_string = not in_string
                if not in_string:
                    text.append(piece.split("#", 1)[0] if "#" in piece else piece)
                    if "#" in piece:
                        break
            for token in " ".join(text).replace(";", " ; ").split():
                if not tokens:
                    start = number
                if token == ";":
                    yield start, tokens
                    tokens = []
                else:
                    tokens.append(token)

            # block headers and ends carry no ';'
            if tokens and tokens[0] in BLOCK_KEYWORDS:
                yield start, tokens
                tokens = []
    if in_string:
        raise InputError(f"{path}: unterminated string")
    if tokens:
        raise InputError(f"{path}:{start}: statement not ended")


def read_tech_lef(path, units):
    """Routing layers {name: dict} in order, and via layers {via: set}."""
    layers = {}
    vias = {}
    block = None
    name = None
    for number, tokens in lef_statements(path):
        keyword = tokens[0]
        if block is None:
            if keyword == "LAYER" and len(tokens) == 2:
                block, name = "layer", tokens[1]
                layers[name] = {"type": None, "spacing": [], "table": []}
            elif keyword == "VIA" and len(tokens) >= 2:
                block, name = "via", tokens[1]
                vias[name] = set()
            elif keyword in ("MACRO", "SITE", "VIARULE", "UNITS", "PROPERTYDEFINITIONS",
                             "NONDEFAULTRULE"):
                block, name = "skip", tokens[1] if len(tokens) > 1 else keyword
            continue
        if keyword == "END" and len(tokens) == 2 and tokens[1] == name:
            block = name = None
            continue
        if block == "layer":
            layer = layers[name]
            try:
                if keyword == "TYPE":
                    layer["type"] = tokens[1]
                elif keyword == "DIRECTION":
                    layer["direction"] = tokens[1]
                elif keyword == "PITCH":
                    layer["pitch"] = [round(float(value) * units) for value in tokens[1:3]]
                elif keyword == "WIDTH" and len(tokens) == 2:
                    layer["width"] = round(float(tokens[1]) * units)
                elif keyword == "SPACING" and len(tokens) == 2:
                    layer["spacing"].append(round(float(tokens[1]) * units))
                elif keyword == "SPACINGTABLE" and "PARALLELRUNLENGTH" in tokens:
                    rows = []
                    for index, token in enumerate(tokens):
                        if token == "WIDTH":
                            rows.append((round(float(tokens[index + 1]) * units),
                                         round(float(tokens[index + 2]) * units)))
                    layer["table"] = rows
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: cannot read {' '.join(tokens)}")
        elif block == "via" and keyword == "LAYER" and len(tokens) >= 2:
            vias[name].add(tokens[1])
        elif block == "via" and keyword == "END":
            block = name = None
    if block is not None:
        raise InputError(f"{path}: {name} has no END")
    routing = {}
    for name, layer in layers.items():
        if layer["type"] != "ROUTING":
            continue
        for key in ("direction", "pitch", "width"):
            if key not in layer:
                raise InputError(f"{path}: routing layer {name} has no {key}")
        pitches = layer["pitch"]
        layer["pitch"] = pitches[-1] if layer["direction"] == "HORIZONTAL" else pitches[0]
        routing[name] = layer
    if not routing:
        raise InputError(f"{path}: no routing layers")
    return routing, vias


def read_macro_sizes(path, units):
    """Sizes {macro: (width, height)} of the blocks in an abstract LEF."""
    sizes = {}
    macro = None
    for number, tokens in lef_statements(path):
        if tokens[0] == "MACRO" and len(tokens) == 2:
            macro = tokens[1]
        elif tokens[0] == "SIZE" and macro is not None:
            try:
                sizes[macro] = (round(float(tokens[1]) * units), round(float(tokens[3]) * units))
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: cannot read {' '.join(tokens)}")
        elif tokens[0] == "END" and len(tokens) == 2 and tokens[1] == macro:
            macro = None
    if not sizes:
        raise InputError(f"{path}: no MACRO with a SIZE")
    return sizes


def spacing_for(layer, width):
    """Spacing that a wire of this width needs to a minimum-width neighbour."""
    spacing = max(layer["spacing"], default=0)
    for row_width, row_spacing in layer["table"]:
        if width >= row_width:
            spacing = max(spacing, row_spacing)
    return spacing


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Def:
    def __init__(self):
        self.units = None
        self.die = None
        self.tracks = {}
        self.components = {}
        self.blockages = []
        self.vias = {}
        self.routing = set()
        self.special = []
        self.segments = []
        self.layers_used = set()


def def_statements(handle, path, counter):
    """Yields tokens of one statement up to its ';'."""
    tokens = []
    for line in handle:
        counter[0] += 1
        parts = line.split()
        if parts and parts[0] == "END" and not tokens:
            yield parts
            continue
        for token in parts:
            if token == ";":
                yield tokens
                tokens = []
            elif token.endswith(";") and not token.startswith('"'):
                tokens.append(token[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        raise InputError(f"{path}: statement not ended at end of file")


def number(token, previous, path, line):
    if token == "*":
        if previous is None:
            raise InputError(f"{path}:{line}: '*' with no previous point")
        return previous
    try:
        return int(token)
    except ValueError:
        try:
            return round(float(token))
        except ValueError:
            raise InputError(f"{path}:{line}: expected a number, found '{token}'")


def read_point(tokens, index, last, path, line):
    """Reads '( x y [ext] )' at index; returns the point and the next index."""
    if tokens[index] != "(":
        raise InputError(f"{path}:{line}: expected '(', found '{tokens[index]}'")
    end = index + 1
    while end < len(tokens) and tokens[end] != ")":
        end += 1
    if end >= len(tokens) or end - index not in (3, 4):
        raise InputError(f"{path}:{line}: malformed point")
    x = number(tokens[index + 1], last[0] if last else None, path, line)
    y = number(tokens[index + 2], last[1] if last else None, path, line)
    return (x, y), end + 1


def parse_regular_wiring(tokens, index, design, name, path, line):
    """Reads the paths after ROUTED or FIXED up to the next '+' or the end."""
    layer = tokens[index]
    index += 1
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            break
        if token == "NEW":
            layer = tokens[index + 1]
            last = None
            index += 2
        elif token in ("TAPER",):
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(":
            point, index = read_point(tokens, index, last, path, line)
            if last is not None:
                design.segments.append((layer, last, point, name))
            design.layers_used.add(layer)
            last = point
        elif token == "RECT":
            index += 7
        elif token == "VIRTUAL":
            point, index = read_point(tokens, index + 1, last, path, line)
            last = point
        else:
            if token not in design.vias:
                raise InputError(f"{path}:{line}: net {name}: unknown via or keyword '{token}'")
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                index += 1
            if index < len(tokens) and tokens[index] == "(":
                layers = design.vias[token]
                if layer not in layers or len(layers) != 2:
                    raise InputError(f"{path}:{line}: net {name}: via '{token}' "
                                     f"has no known layer pair after {layer}")
                layer = next(other for other in layers if other != layer)
    return index


def parse_special_wiring(tokens, index, design, name, path, line):
    layer = tokens[index]
    width = number(tokens[index + 1], None, path, line)
    index += 2
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            if index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            break
        if token == "NEW":
            layer = tokens[index + 1]
            width = number(tokens[index + 2], None, path, line)
            last = None
            index += 3
        elif token == "(":
            point, index = read_point(tokens, index, last, path, line)
            if last is not None and width > 0:
                design.special.append((layer, box(last, point, width), name))
            design.layers_used.add(layer)
            last = point
        elif token == "DO":
            index += 7
        else:
            if token not in design.vias:
                raise InputError(f"{path}:{line}: net {name}: unknown via or keyword '{token}'")
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                index += 1
    return index


def box(start, end, width):
    half = width // 2
    if start[1] == end[1]:
        return (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
    if start[0] == end[0]:
        return (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
    return (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
            max(start[0], end[0]) + half, max(start[1], end[1]) + half)


def rect_from(tokens, index, path, line):
    try:
        values = [int(tokens[index + k]) for k in (1, 2, 5, 6)]
    except (IndexError, ValueError):
        raise InputError(f"{path}:{line}: malformed rectangle")
    if tokens[index] != "(" or tokens[index + 3] != ")" or tokens[index + 4] != "(":
        raise InputError(f"{path}:{line}: malformed rectangle")
    return (min(values[0], values[2]), min(values[1], values[3]),
            max(values[0], values[2]), max(values[1], values[3]))


NET_ATTRIBUTES_SKIP = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "NONDEFAULTRULE": 1,
                       "SHIELDNET": 1, "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1,
                       "FIXEDBUMP": 0, "FREQUENCY": 1, "VOLTAGE": 1}


def parse_net(tokens, design, special, path, line):
    if len(tokens) < 2 or tokens[0] != "-":
        raise InputError(f"{path}:{line}: expected '- name', found '{' '.join(tokens[:3])}'")
    name = tokens[1]
    index = 2
    while index < len(tokens) and tokens[index] != "+":
        index += 1
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise InputError(f"{path}:{line}: net {name}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
            if keyword == "SHIELD":
                index += 1
            if special:
                index = parse_special_wiring(tokens, index, design, name, path, line)
            else:
                index = parse_regular_wiring(tokens, index, design, name, path, line)
        elif special and keyword == "RECT":
            layer = tokens[index]
            design.special.append((layer, rect_from(tokens, index + 1, path, line), name))
            design.layers_used.add(layer)
            index += 9
        elif special and keyword == "POLYGON":
            layer = tokens[index]
            index += 1
            points = []
            while index < len(tokens) and tokens[index] == "(":
                point, index = read_point(tokens, index, points[-1] if points else None,
                                          path, line)
                points.append(point)
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            design.special.append((layer, (min(xs), min(ys), max(xs), max(ys)), name))
            design.layers_used.add(layer)
        elif keyword == "PROPERTY":
            index += 2
        elif keyword in NET_ATTRIBUTES_SKIP:
            index += NET_ATTRIBUTES_SKIP[keyword]
        else:
            raise InputError(f"{path}:{line}: net {name}: '+ {keyword}' is not supported")


COUNTED = {"COMPONENTS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES"}


def read_def(path, wanted, vias, routing):
    design = Def()
    design.routing = set(routing)
    design.vias = {via: layers & design.routing for via, layers in vias.items()}
    counter = [0]
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with handle:
        statements = def_statements(handle, path, counter)
        section = None
        declared = 0
        seen = 0
        for tokens in statements:
            if not tokens:
                continue
            line = counter[0]
            keyword = tokens[0]

            # section ends
            if keyword == "END":
                if len(tokens) == 2 and tokens[1] == "DESIGN":
                    break
                if section is None or len(tokens) != 2 or tokens[1] != section:
                    raise InputError(f"{path}:{line}: unexpected '{' '.join(tokens)}'")
                if section in COUNTED and seen != declared:
                    raise InputError(f"{path}:{line}: {section} declares {declared} "
                                     f"items but holds {seen}")
                section = None
                continue

            # section bodies
            if section is not None:
                if keyword != "-":
                    raise InputError(f"{path}:{line}: {section}: expected '- ', "
                                     f"found '{keyword}'")
                seen += 1
                if section == "COMPONENTS" and tokens[1] in wanted:
                    parse_component(tokens, design, path, line)
                elif section == "VIAS":
                    parse_via(tokens, design)
                elif section == "BLOCKAGES" and len(tokens) > 3 and tokens[1] == "LAYER":
                    index = 3
                    while index < len(tokens) and tokens[index] != "RECT":
                        index += 1
                    while index < len(tokens) and tokens[index] == "RECT":
                        design.blockages.append((tokens[2],
                                                 rect_from(tokens, index + 1, path, line)))
                        index += 9
                elif section in ("NETS", "SPECIALNETS"):
                    parse_net(tokens, design, section == "SPECIALNETS", path, line)
                continue

            # header statements
            if keyword in ("COMPONENTS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "PINS",
                           "REGIONS", "GROUPS", "FILLS", "SLOTS", "NONDEFAULTRULES",
                           "COMPONENTMASKSHIFT", "STYLES", "PINPROPERTIES", "SCANCHAINS",
                           "BEGINEXT", "PROPERTYDEFINITIONS"):
                if keyword in ("PROPERTYDEFINITIONS", "NONDEFAULTRULES", "PINS", "SCANCHAINS",
                               "REGIONS", "GROUPS", "FILLS", "SLOTS", "STYLES",
                               "PINPROPERTIES", "BEGINEXT"):
                    skip_section(statements, keyword, path, counter)
                    continue
                section = keyword
                try:
                    declared = int(tokens[1])
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{line}: {keyword} has no item count")
                seen = 0
            elif keyword == "UNITS":
                try:
                    design.units = int(tokens[3])
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{line}: cannot read UNITS")
            elif keyword == "DIEAREA":
                if len(tokens) != 9:
                    raise InputError(f"{path}:{line}: DIEAREA is not a rectangle")
                design.die = rect_from(tokens, 1, path, line)
            elif keyword == "TRACKS":
                parse_tracks(tokens, design, path, line)
            elif keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "ROW",
                             "GCELLGRID", "TECHNOLOGY", "HISTORY", "PROPERTY"):
                continue
            else:
                raise InputError(f"{path}:{line}: unknown statement '{keyword}'")
        else:
            raise InputError(f"{path}: no END DESIGN")
    if section is not None:
        raise InputError(f"{path}: section {section} has no END")
    if design.units is None or design.die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    if not design.segments:
        raise InputError(f"{path}: no routed wiring in NETS")
    return design


def skip_section(statements, keyword, path, counter):
    for tokens in statements:
        if tokens[:2] == ["END", keyword]:
            return
    raise InputError(f"{path}: section {keyword} has no END")


def parse_component(tokens, design, path, line):
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and index + 5 < len(tokens):
            x = number(tokens[index + 2], None, path, line)
            y = number(tokens[index + 3], None, path, line)
            orientation = tokens[index + 5]
            if orientation not in ORIENTATIONS:
                raise InputError(f"{path}:{line}: {tokens[1]}: bad orientation")
            design.components[tokens[1]] = (tokens[2], x, y, orientation)
            return
    raise InputError(f"{path}:{line}: component {tokens[1]} is not placed")


def parse_via(tokens, design):
    layers = set()
    for index, token in enumerate(tokens):
        if token == "LAYERS":
            layers.update((tokens[index + 1], tokens[index + 3]))
        elif token in ("RECT", "POLYGON") and index + 1 < len(tokens):
            layers.add(tokens[index + 1])
    design.vias[tokens[1]] = layers & design.routing


def parse_tracks(tokens, design, path, line):
    try:
        axis, start, count, step = tokens[1], int(tokens[2]), int(tokens[4]), int(tokens[6])
        layers = tokens[tokens.index("LAYER") + 1:]
    except (IndexError, ValueError):
        raise InputError(f"{path}:{line}: cannot read TRACKS")
    if axis not in ("X", "Y") or tokens[3] != "DO" or tokens[5] != "STEP" or not layers:
        raise InputError(f"{path}:{line}: cannot read TRACKS")
    for layer in layers:
        design.tracks.setdefault((layer, axis), set()).add((start, count, step))


# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------

def slice_boxes(design, sizes, names):
    boxes = {}
    for name in names:
        if name not in design.components:
            raise InputError(f"slice instance {name} is not in the DEF")
        master, x, y, orientation = design.components[name]
        if master not in sizes:
            raise InputError(f"{name}: master {master} is not in the slice LEF")
        width, height = sizes[master]
        if orientation in SWAPPED:
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    return boxes


def quadrants(design, boxes):
    centre_x = (design.die[0] + design.die[2]) / 2
    centre_y = (design.die[1] + design.die[3]) / 2
    placed = {}
    for name, (x0, y0, x1, y1) in boxes.items():
        key = ("south" if (y0 + y1) / 2 < centre_y else "north",
               "west" if (x0 + x1) / 2 < centre_x else "east")
        if key in placed:
            raise InputError(f"{placed[key]} and {name} both lie in the {key[0]}-{key[1]} "
                             f"quarter of the die")
        placed[key] = name
    if len(placed) != 4:
        raise InputError("the slices do not fill the four quarters of the die")
    return {key: boxes[name] for key, name in placed.items()}


def build_cuts(design, boxes):
    """Cut lines as (name, axis, position, low, high): axis 'x' is a vertical line."""
    quarter = quadrants(design, boxes)
    die = design.die
    cuts = []

    # channel and north and south margins
    for side in ("west", "east"):
        south, north = quarter[("south", side)], quarter[("north", side)]
        left, right = max(south[0], north[0]), min(south[2], north[2])
        if right <= left:
            raise InputError(f"the {side} slices do not overlap in x")
        x = (left + right) // 2
        cuts.append((f"channel, {side}", "x", x, south[3], north[1]))
        cuts.append((f"south margin, {side}", "x", x, die[1], south[1]))
        cuts.append((f"north margin, {side}", "x", x, north[3], die[3]))

    # spine
    west = [quarter[("south", "west")], quarter[("north", "west")]]
    east = [quarter[("south", "east")], quarter[("north", "east")]]
    spine_left = max(box[2] for box in west)
    spine_right = min(box[0] for box in east)
    if spine_right <= spine_left:
        raise InputError("no spine between the west and east slices")
    south_row = (min(west[0][1], east[0][1]), max(west[0][3], east[0][3]))
    north_row = (min(west[1][1], east[1][1]), max(west[1][3], east[1][3]))
    cuts.append(("spine, south slices", "y", (south_row[0] + south_row[1]) // 2,
                 spine_left, spine_right))
    cuts.append(("spine, channel", "y", (south_row[1] + north_row[0]) // 2,
                 spine_left, spine_right))
    cuts.append(("spine, north slices", "y", (north_row[0] + north_row[1]) // 2,
                 spine_left, spine_right))

    # west and east margins at the channel edges and the slice middles
    west_edge = min(box[0] for box in west)
    east_edge = max(box[2] for box in east)
    heights = [("south slices", (south_row[0] + south_row[1]) // 2),
               ("channel, south edge", south_row[1]),
               ("channel, north edge", north_row[0]),
               ("north slices", (north_row[0] + north_row[1]) // 2)]
    for label, y in heights:
        cuts.append((f"west margin, {label}", "y", y, die[0], west_edge))
    for label, y in heights:
        cuts.append((f"east margin, {label}", "y", y, east_edge, die[2]))
    for name, axis, position, low, high in cuts:
        if high <= low:
            raise InputError(f"cut '{name}' has no width")
    return cuts


def track_positions(design, layer, axis, low, high, width):
    """Track positions whose minimum-width wire lies within [low, high]."""
    key = (layer, "Y" if axis == "x" else "X")
    if key not in design.tracks:
        raise InputError(f"layer {layer} has no TRACKS {key[1]} in the DEF")
    half = width // 2
    positions = set()
    for start, count, step in design.tracks[key]:
        first = max(0, -(-(low + half - start) // step))
        last = min(count - 1, (high - half - start) // step)
        positions.update(start + k * step for k in range(first, last + 1))
    return positions


def taken_by(rect, axis, position, positions, reach):
    """Tracks that a shape covering the cut line takes, with its spacing."""
    if axis == "x":
        along, across = (rect[0], rect[2]), (rect[1], rect[3])
    else:
        along, across = (rect[1], rect[3]), (rect[0], rect[2])
    if not along[0] <= position <= along[1]:
        return set()
    return {track for track in positions
            if across[0] - reach < track < across[1] + reach}


def split_segments(design):
    """Regular wiring as horizontal (layer, x0, x1, y, net) and vertical lists."""
    horizontal, vertical = [], []
    for layer, start, end, net in design.segments:
        if start[1] == end[1] and start[0] != end[0]:
            horizontal.append((layer, min(start[0], end[0]), max(start[0], end[0]), start[1], net))
        elif start[0] == end[0] and start[1] != end[1]:
            vertical.append((layer, min(start[1], end[1]), max(start[1], end[1]), start[0], net))
    return horizontal, vertical


def measure(design, tech, cuts):
    order = list(tech)
    wired = [order.index(name) for name in design.layers_used if name in tech]
    if not wired:
        raise InputError("no wiring on any routing layer of the technology LEF")
    layers = order[:max(wired) + 1]
    horizontal, vertical = split_segments(design)
    signal_layers = {segment[0] for segment in horizontal + vertical}
    results = []
    for name, axis, position, low, high in cuts:

        # signal wires across the line
        crossing = {}
        nets = set()
        for layer, first, last, across, net in (horizontal if axis == "x" else vertical):
            if first <= position < last and low <= across <= high:
                crossing[layer] = crossing.get(layer, 0) + 1
                nets.add(net)

        rows = []
        for layer in layers:
            info = tech[layer]
            if (info["direction"] == "HORIZONTAL") != (axis == "x"):
                if crossing.get(layer):
                    rows.append((layer, info["pitch"], None, None, None, crossing[layer], True))
                continue

            # tracks, and those taken by straps and blockages
            positions = track_positions(design, layer, axis, low, high, info["width"])
            power = set()
            for shape_layer, rect, _ in design.special:
                if shape_layer == layer:
                    width = min(rect[2] - rect[0], rect[3] - rect[1])
                    reach = spacing_for(info, width) + info["width"] // 2
                    power |= taken_by(rect, axis, position, positions, reach)
            blocked = set()
            for block_layer, rect in design.blockages:
                if block_layer == layer:
                    blocked |= taken_by(rect, axis, position, positions, info["width"] // 2)
            blocked -= power
            rows.append((layer, info["pitch"], len(positions), len(power), len(blocked),
                         crossing.get(layer, 0), layer in signal_layers))
        results.append((name, axis, position, low, high, rows, len(nets)))
    return results


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def um(value, units):
    return f"{value / units:.3f}"


def report(results, units, def_path, out):
    out.write(f"Channel use of {def_path}\n")
    out.write("Tracks cross the cut in their layer's direction. Power tracks are those\n"
              "whose minimum-width wire would come within a strap's spacing, blocked\n"
              "tracks those whose wire would overlap a routing blockage. Use is signal\n"
              "wires over free tracks.\n"
              "Layers with no signal wiring anywhere in the design are marked unused and\n"
              "left out of the totals.\n")
    for name, axis, position, low, high, rows, nets in results:
        line = "x" if axis == "x" else "y"
        span = "y" if axis == "x" else "x"
        out.write(f"\n{name}: {line} = {um(position, units)} um, {span} = {um(low, units)} "
                  f"to {um(high, units)} um ({um(high - low, units)} um), {nets} nets\n")
        out.write(f"  {'Layer':6} {'Pitch':>6} {'Tracks':>7} {'Power':>6} {'Blocked':>8} "
                  f"{'Free':>6} {'Signal':>7} {'Used':>7}\n")
        totals = [0, 0, 0, 0, 0]
        for layer, pitch, tracks, power, blocked, signal, routed in rows:
            if tracks is None:
                out.write(f"  {layer:6} {pitch / units:6.3f} {'--':>7} {'--':>6} {'--':>8} "
                          f"{'--':>6} {signal:7d} {'wrong way':>9}\n")
                continue
            free = tracks - power - blocked
            used = f"{100 * signal / free:6.1f}%" if free else ("--" if not signal else "over")
            if not routed:
                used = "unused"
            out.write(f"  {layer:6} {pitch / units:6.3f} {tracks:7d} {power:6d} {blocked:8d} "
                      f"{free:6d} {signal:7d} {used:>7}\n")
            if routed:
                for k, value in enumerate((tracks, power, blocked, free, signal)):
                    totals[k] += value
        free = totals[3]
        used = f"{100 * totals[4] / free:6.1f}%" if free else "--"
        out.write(f"  {'Total':6} {'':6} {totals[0]:7d} {totals[1]:6d} {totals[2]:8d} "
                  f"{totals[3]:6d} {totals[4]:7d} {used:>7}\n")


def main():
    parser = argparse.ArgumentParser(description="Routing tracks against use at the cuts "
                                                 "of the top's floorplan.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed top DEF")
    parser.add_argument("--slice-lef", required=True, help="abstract LEF of the slice")
    parser.add_argument("--tech-lef", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
        "platforms/asap7/lef/asap7_tech_1x_201209.lef"), help="technology LEF")
    parser.add_argument("--slices", nargs=4, default=SLICES, metavar="NAME",
                        help="the four slice instances")
    parser.add_argument("-o", "--output", help="report file (default: standard output)")
    args = parser.parse_args()

    try:
        probe = read_def_units(args.def_path)
        tech, vias = read_tech_lef(args.tech_lef, probe)
        sizes = read_macro_sizes(args.slice_lef, probe)
        parsed = read_def(args.def_path, set(args.slices), vias, tech)
        boxes = slice_boxes(parsed, sizes, args.slices)
        cuts = build_cuts(parsed, boxes)
        results = measure(parsed, tech, cuts)
    except InputError as error:
        sys.exit(f"channel_use: {error}")

    if args.output:
        with open(args.output, "w") as out:
            report(results, parsed.units, args.def_path, out)
    else:
        report(results, parsed.units, args.def_path, sys.stdout)


def read_def_units(path):
    """Database units of a DEF, from its header."""
    try:
        with open(path) as handle:
            for count, line in enumerate(handle):
                parts = line.split()
                if parts[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    return int(parts[3])
                if count > 200:
                    break
    except (OSError, ValueError, IndexError) as error:
        raise InputError(f"{path}: cannot read UNITS ({error})")
    raise InputError(f"{path}: no UNITS DISTANCE MICRONS in its header")


if __name__ == "__main__":
    main()
