#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_joins.py: layer on which each pin's diffusion joins it
# ----------------------------------------------------------------------------

import argparse
import re
import sys

ROUTING = ["li1", "met1", "met2", "met3", "met4", "met5"]
VIAS = {"L1M1": ("li1", "met1"), "M1M2": ("met1", "met2"), "M2M3": ("met2", "met3"),
        "M3M4": ("met3", "met4"), "M4M5": ("met4", "met5")}


def read_lef(path):
    """Size, and li1 rectangles and direction of each pin, by master."""
    masters = {}
    master = pin = layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = masters.setdefault(words[1], {"size": (0.0, 0.0), "pins": {}})
        elif words[0] == "SIZE" and master is not None:
            master["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and master is not None:
            pin = master["pins"].setdefault(words[1], {"direction": "", "rects": []})
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "LAYER" and pin is not None:
            layer = words[1]
        elif words[0] == "RECT" and pin is not None and layer == "li1":
            pin["rects"].append(tuple(float(value) for value in words[1:5]))
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in master["pins"]:
            pin = layer = None
    return masters


def place(rect, size, origin, orient):
    """A master's rectangle (um) in the block (DEF units), for the row orientations."""
    x0, y0, x1, y1 = rect
    width, height = size
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "FN", "FS", "S"):
        raise ValueError("orientation %s" % orient)
    return (origin[0] + round(x0 * 1000), origin[1] + round(y0 * 1000),
            origin[0] + round(x1 * 1000), origin[1] + round(y1 * 1000))


def sections(text, name):
    start = text.find("\n%s " % name)
    end = text.find("\nEND %s" % name, start)
    if start < 0 or end < 0:
        raise ValueError("no %s section" % name)
    return text[start:end]


def routed_parts(route):
    """Segments (layer, points) and vias (name, point) of one net's route."""
    segments, vias = [], []
    for part in re.split(r"\bNEW\b|\+ ROUTED\b", route)[1:]:
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        layer, points, index, last = tokens[0], [], 1, None
        while index < len(tokens):
            if tokens[index] == "(":
                close = tokens.index(")", index)
                x, y = tokens[index + 1], tokens[index + 2]
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                points.append(last)
                index = close + 1
            elif tokens[index] in (";", "+"):
                break
            elif tokens[index] == "RECT":
                index = tokens.index(")", index) + 1
            elif tokens[index] == "MASK":
                index += 2
            else:
                vias.append((tokens[index], last))
                index += 1
        segments.append((layer, points))
    return segments, vias


def joined(segments, vias, highest, start_box, targets):
    """Whether a point in start_box reaches every target box through layers up to highest."""
    allowed = set(ROUTING[:ROUTING.index(highest) + 1])
    parent = {}

    def find(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def union(a, b):
        parent[find(a)] = find(b)

    nodes = []
    lines = []
    for layer, points in segments:
        if layer not in allowed:
            continue
        for point in points:
            nodes.append((layer, point))
        for a, b in zip(points, points[1:]):
            union((layer, a), (layer, b))
            lines.append((layer, a, b))
    for name, point in vias:
        pair = next((VIAS[key] for key in VIAS if name.startswith(key)), None)
        if pair is None:
            raise ValueError("via %s of no known layers" % name)
        if pair[0] in allowed and pair[1] in allowed:
            nodes += [(pair[0], point), (pair[1], point)]
            union((pair[0], point), (pair[1], point))
    # A point on another segment of its layer joins it.
    for layer, point in nodes:
        for line_layer, a, b in lines:
            if line_layer == layer and min(a[0], b[0]) <= point[0] <= max(a[0], b[0]) \
                    and min(a[1], b[1]) <= point[1] <= max(a[1], b[1]):
                union((layer, point), (layer, a))

    def inside(node, box, layer):
        return node[0] == layer and box[0] <= node[1][0] <= box[2] and box[1] <= node[1][1] <= box[3]

    start = {find(node) for node in nodes if inside(node, start_box[1], start_box[0])}
    for layer, box in targets:
        reached = {find(node) for node in nodes if inside(node, box, layer)}
        if not reached & start:
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Layer on which each pin's diffusion joins it")
    parser.add_argument("def_file")
    parser.add_argument("lef")
    parser.add_argument("out")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    text = open(args.def_file).read()

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             sections(text, "COMPONENTS"), re.M):
        name, master, x, y, orient = match.groups()
        components[name] = (master, (int(x), int(y)), orient)

    pins = {}
    for block in sections(text, "PINS").split("\n    - ")[1:]:
        name = block.split()[0]
        direction = re.search(r"\+ DIRECTION (\S+)", block)
        use = re.search(r"\+ USE (\S+)", block)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        where = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
        if not (direction and use and shape and where) or use.group(1) != "SIGNAL":
            continue
        layer, x0, y0, x1, y1 = shape.groups()
        x, y = int(where.group(1)), int(where.group(2))
        pins[name] = (direction.group(1), layer, (x + int(x0), y + int(y0), x + int(x1), y + int(y1)))

    results = {}
    for block in sections(text, "NETS").split("\n    - ")[1:]:
        head = block.split("+", 1)[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        pin_names = [pin for instance, pin in connections if instance == "PIN" and pin in pins]
        if len(pin_names) != 1:
            continue
        pin = pin_names[0]
        direction, layer, box = pins[pin]
        targets = []
        for instance, term in connections:
            if instance == "PIN":
                continue
            master, origin, orient = components[instance]
            lef = masters[master]
            wanted = "diode" in master if direction == "INPUT" else lef["pins"][term]["direction"] == "OUTPUT"
            if not wanted:
                continue
            rects = lef["pins"][term]["rects"]
            if not rects:
                raise ValueError("%s/%s has no li1 shape" % (instance, term))
            targets.append([("li1", place(rect, lef["size"], origin, orient)) for rect in rects])
        if not targets:
            continue
        if "+ ROUTED" not in block:
            raise ValueError("net of pin %s has no route" % pin)
        segments, vias = routed_parts(block[block.index("+ ROUTED"):])

        # Each diode or driver counts once any shape of its pin is reached.
        reached = all(any(joined(segments, vias, layer, (layer, box), [shape]) for shape in shapes)
                      for shapes in targets)
        results[pin] = (direction, layer, "joined" if reached else "above")

    if not results:
        sys.exit("pin_joins: no pin with a diode or driver found in %s" % args.def_file)
    with open(args.out, "w") as file:
        for pin in sorted(results):
            file.write("%s %s %s %s\n" % (pin, *results[pin]))
    above = sum(1 for value in results.values() if value[2] == "above")
    print("pin_joins: %d pins, %d with their diffusion joined only above the pin's layer" % (len(results), above))


if __name__ == "__main__":
    main()
