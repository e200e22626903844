# Regular wiring of a DEF, read as paths and boxes

import re


def widths(tech_lef):
    found = {}
    layer = None
    routing = False
    for line in open(tech_lef):
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match:
            layer, routing = match.group(1), False
            continue
        if layer and re.match(r"\s*TYPE\s+ROUTING", line):
            routing = True
        match = re.match(r"\s*WIDTH\s+([\d.]+)\s*;", line)
        if match and routing and layer not in found:
            found[layer] = round(float(match.group(1)) * 1000)
    return found


def section(text, name):
    begin = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", begin)
    return begin, end


def entries(text, name="NETS"):
    begin, end = section(text, name)
    body = text[begin:end]
    body = body[body.index(";") + 1:]
    return {match.group(0).split()[1]: match.group(0)
            for match in re.finditer(r"\n\s*- .*?;(?=\s*(?:\n|$))", body, re.S)}


# Paths of one net: each has a layer and items, a point (x, y, extension or None), a via or a patch
def paths(entry, layer_widths):
    routed = entry.find("+ ROUTED")
    if routed < 0:
        return []
    tokens = re.findall(r"\(|\)|[^\s()]+", entry[routed:].rstrip().rstrip(";"))
    found = []
    current = None
    x = y = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("+", "NEW", "ROUTED", "TAPER"):
            index += 1
        elif token == "TAPERRULE":
            index += 2
        elif token in layer_widths:
            current = {"layer": token, "items": []}
            found.append(current)
            index += 1
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = int(values[0]) if values[0] != "*" else x
            y = int(values[1]) if values[1] != "*" else y
            current["items"].append(("point", (x, y, int(values[2]) if len(values) > 2 else None)))
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index + 1)
            left, bottom, right, top = (int(value) for value in tokens[index + 2:close])
            current["items"].append(("rect", (x + left, y + bottom, x + right, y + top)))
            index = close + 1
        else:
            current["items"].append(("via", (token, x, y)))
            index += 1
    return found


# Boxes of one net on each layer, vias expanded by their own boxes
def boxes(entry, layer_widths, via_boxes):
    found = []
    for path in paths(entry, layer_widths):
        half = layer_widths[path["layer"]] // 2
        previous = None
        for kind, value in path["items"]:
            if kind == "point":
                if previous is not None:
                    (x1, y1, e1), (x2, y2, e2) = previous, value
                    e1 = half if e1 is None else e1
                    e2 = half if e2 is None else e2
                    if x1 == x2:
                        low, high = (y1, e1), (y2, e2)
                        if y2 < y1:
                            low, high = high, low
                        found.append((path["layer"], x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))
                    else:
                        low, high = (x1, e1), (x2, e2)
                        if x2 < x1:
                            low, high = high, low
                        found.append((path["layer"], low[0] - low[1], y1 - half, high[0] + high[1], y1 + half))
                previous = value
            elif kind == "rect":
                found.append((path["layer"],) + value)
            else:
                name, x, y = value
                for layer, left, bottom, right, top in via_boxes.get(name, []):
                    found.append((layer, x + left, y + bottom, x + right, y + top))
    return found
