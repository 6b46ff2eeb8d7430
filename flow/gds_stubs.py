"""Short wire ends drawn back into the GDS"""

import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]

# layer, GDS layer and half width in DEF units
LAYERS = {"M2": (20, 9), "M3": (30, 9), "M4": (40, 12), "M5": (50, 12), "M6": (60, 16), "M7": (70, 16)}
POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+(-?\d+))?\s*\)|(VIA\w+|[A-Z]\w*)")

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
scale = 1.0 / (layout.dbu * 1000.0)
indexes = {name: layout.layer(number, 0) for name, (number, _) in LAYERS.items()}


def add_stub(layer, previous, point):
    """Draw the segment from previous to point, widened to the wire on both sides."""
    if layer not in LAYERS:
        return 0
    half = LAYERS[layer][1]
    (x0, y0), (x1, y1) = previous, point
    box = db.Box(
        round((min(x0, x1) - half) * scale),
        round((min(y0, y1) - half) * scale),
        round((max(x0, x1) + half) * scale),
        round((max(y0, y1) + half) * scale),
    )
    top.shapes(indexes[layer]).insert(box)
    return 1


# Walk each routed path, following the layer through its vias. A segment shorter than the wire
# width with no end extension, written by the router as a patch at a via, is what the reader
# joins away, and the sign-off layout check then misses it in the GDS.
added = 0
in_nets = False
statement = []
for line in open(def_file):
    if line.startswith("NETS "):
        in_nets = True
        continue
    if line.startswith("END NETS"):
        break
    if not in_nets:
        continue
    statement.append(line)
    if not line.rstrip().endswith(";"):
        continue
    text = " ".join(statement)
    statement = []
    for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        tokens = part.split(None, 1)
        if not tokens or tokens[0] not in LAYERS and tokens[0] != "M1":
            continue
        layer = tokens[0]
        previous = None
        for match in POINT.finditer(tokens[1] if len(tokens) > 1 else ""):
            x, y, extension, word = match.groups()
            if word is not None:
                via = re.match(r"VIA(\d)(\d)", word)
                if via:
                    low, high = "M" + via.group(1), "M" + via.group(2)
                    layer = high if layer == low else low
                continue
            point = (
                previous[0] if x == "*" else int(x),
                previous[1] if y == "*" else int(y),
            )
            short = previous is not None and abs(point[0] - previous[0]) + abs(point[1] - previous[1]) < 2 * LAYERS.get(layer, (0, 0))[1]
            if short and extension == "0" and point != previous:
                added += add_stub(layer, previous, point)
            previous = point

layout.write(gds_file)
print(f"gds_stubs: {added} short wire ends drawn into {gds_file}")
