# Pin table of the integration notes, from the hand-off LEF (python3 doc/pin_table.py [LEF])

import re
import sys
from collections import OrderedDict

path = sys.argv[1] if len(sys.argv) > 1 else "views/jaufen_ldpc.lef"
text = open(path).read()

width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text).groups())
overlap = re.search(r"LAYER OVERLAP ;\s*POLYGON([^;]*);", text).group(1).split()
corners = [(float(x), float(y)) for x, y in zip(overlap[0::2], overlap[1::2])]

# The notch corner is the one corner of the L inside the bounding rectangle
notch_x, notch_y = next((x, y) for x, y in corners if 0 < x < width and 0 < y < height)


def edge_of(x0, y0, x1, y1):
    if x0 == 0:
        return "west", (y0 + y1) / 2
    if y0 == 0:
        return "south", (x0 + x1) / 2
    if x1 == width:
        return "east", (y0 + y1) / 2
    if y1 == height:
        return "north", (x0 + x1) / 2
    if x1 == notch_x:
        return "notch, vertical", (y0 + y1) / 2
    if y1 == notch_y:
        return "notch, horizontal", (x0 + x1) / 2
    return "inside", x0


# Signal pins, grouped by bus, edge and layer
groups = OrderedDict()
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
    if "USE POWER" in body or "USE GROUND" in body:
        continue
    direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
    layer = re.search(r"LAYER (\w+)", body).group(1)
    x0, y0, x1, y1 = map(float, re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body).groups())
    edge, position = edge_of(x0, y0, x1, y1)
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    bus, index = (match.group(1), int(match.group(2))) if match else (name, None)
    group = groups.setdefault((bus, edge, layer), {"direction": direction, "positions": [], "indices": []})
    group["positions"].append(position)
    if index is not None:
        group["indices"].append(index)

rows = []
for (bus, edge, layer), group in sorted(groups.items(), key=lambda item: (item[0][1], min(item[1]["positions"]))):
    indices = sorted(group["indices"])
    if not indices:
        name = f"``{bus}``"
    elif indices == list(range(indices[0], indices[-1] + 1)):
        name = f"``{bus}[{indices[-1]}:{indices[0]}]``"
    else:
        name = f"``{bus}`` ({len(indices)} bits)"
    low, high = min(group["positions"]), max(group["positions"])
    span = f"{low:.2f}" if low == high else f"{low:.2f} to {high:.2f}"
    rows.append((name, group["direction"], edge, layer, span))

header = ("pin", "direction", "edge", "layer", "position (um)")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
print(rule)
for row in rows:
    print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
print(rule)
