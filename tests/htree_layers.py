#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# htree_layers.py: H-tree nets drawn on met4 and met5 only
# ----------------------------------------------------------------------------

import re
import sys

NET_PATTERN = re.compile(r"clk_htree_(trunk|root|level1|leaf)")
STACK_STEP = 1.0
VIA_LAYERS = {
    "L1M1_PR": ("li1", "met1"),
    "M1M2_PR": ("met1", "met2"),
    "M2M3_PR": ("met2", "met3"),
    "M3M4_PR": ("met3", "met4"),
    "M4M5_PR": ("met4", "met5"),
}


def sections(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise SystemExit("FAIL htree:def no %s section" % name)
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def segments(statement, units):
    """Yield (layer, x0, y0, x1, y1) for each wire segment of a net's routing."""
    routing = re.split(r"\+ (?:ROUTED|FIXED|COVER)\b", statement, maxsplit=1)
    if len(routing) < 2:
        return
    for path in re.split(r"\bNEW\b", routing[1]):
        tokens = re.findall(r"\(\s*[^)]*\)|[^\s()]+", path)
        if not tokens:
            continue
        layer = tokens[0]
        point = None
        for token in tokens[1:]:
            if token.startswith("("):
                values = token.strip("() ").split()
                if len(values) < 2:
                    raise SystemExit("FAIL htree:def unparsed point %s" % token)
                x = point[0] if values[0] == "*" else int(values[0]) / units
                y = point[1] if values[1] == "*" else int(values[1]) / units
                if point is not None:
                    yield layer, point[0], point[1], x, y
                point = (x, y)
            elif token in VIA_LAYERS:
                bottom, top = VIA_LAYERS[token]
                if layer == bottom:
                    layer = top
                elif layer == top:
                    layer = bottom
                else:
                    raise SystemExit("FAIL htree:def via %s does not reach %s" % (token, layer))
            elif re.fullmatch(r"\d+", token) or token in ("MASK", "TAPER", "STYLE", "SHAPE", "STRIPE"):
                continue
            elif token.startswith("+") or token in ("SHIELD", "NONDEFAULTRULE"):
                break
            else:
                raise SystemExit("FAIL htree:def unparsed token %s in %s" % (token, statement[:60]))


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: htree_layers.py DEF")
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    failed = False
    checked = 0
    for statement in sections(text, "NETS"):
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        if not NET_PATTERN.match(name):
            continue
        checked += 1
        misses = []
        if not re.search(r"\+ FIXED\b", statement):
            misses.append("wiring not fixed, so the routers may move it")
        lengths = {}
        for layer, x0, y0, x1, y1 in segments(statement, units):
            length = abs(x1 - x0) + abs(y1 - y0)
            lengths[layer] = lengths.get(layer, 0.0) + length
            if layer == "met5" and y0 != y1:
                misses.append("vertical met5 at x = %.2f" % x0)
            elif layer == "met4" and x0 != x1:
                misses.append("horizontal met4 at y = %.2f" % y0)
            elif layer not in ("met4", "met5") and length > STACK_STEP:
                misses.append("%.2f um on %s at %.2f %.2f" % (length, layer, x0, y0))
        if "met5" not in lengths:
            misses.append("no met5 wiring")
        summary = ", ".join("%s %.0f um" % (layer, lengths[layer]) for layer in sorted(lengths))
        if misses:
            failed = True
            print("FAIL htree:%s %s; %s" % (name, summary, "; ".join(misses[:4])))
        else:
            print("PASS htree:%s %s" % (name, summary))
    if checked < 8:
        print("FAIL htree:nets %d H-tree nets found, expected 8" % checked)
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
