"""Tile map of a global route's congestion report: the overflow of each tile."""
import re
import sys

report, die_width, die_height, tile = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), float(sys.argv[4])
columns = int(die_width // tile) + 1
rows = int(die_height // tile) + 1
overflow = [[0] * columns for _ in range(rows)]
entries = 0
congestion = None
with open(report) as lines:
    for line in lines:
        found = re.search(r"congestion:(\d+)", line)
        if found:
            congestion = int(found.group(1))
            continue
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found:
            if congestion is None:
                sys.exit("congestion map: a box without its congestion in " + report)
            x = (float(found.group(1)) + float(found.group(3))) / 2
            y = (float(found.group(2)) + float(found.group(4))) / 2
            overflow[int(y // tile)][int(x // tile)] += congestion
            entries += 1
            congestion = None
if entries == 0:
    sys.exit("congestion map: no boxes in " + report)

print(f"overflow tracks by {tile:g} um tile, north at the top, {entries} gcell edges")
for row in reversed(range(rows)):
    cells = "".join(f"{value:4d}" if value else "   ." for value in overflow[row])
    print(f"{row * tile:6.0f} |{cells}")
print("        " + "".join(f"{column * tile:4.0f}" for column in range(columns)))
