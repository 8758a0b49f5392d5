import re
import subprocess
import sys

# Draws the global route's demand as a map: each gcell takes the fullest of the layers M2 to M5, counted as the
# nets whose guides run through it over the tracks that the layer offers there after the adjustment. A guide of one
# gcell only lands a via, so it is not counted.
# Arguments: guide file, DEF (for the die), PNG out, adjustment.
guide_file, def_file, png_file, adjustment = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
pitch = {"M2": 39, "M3": 36, "M4": 48, "M5": 48}   # nm, the tracks of the kit

with open(def_file) as handle:
    for line in handle:
        found = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if found:
            die_x, die_y = int(found.group(3)), int(found.group(4))
            break

# GCELL SIZE
# The smallest box of the guides is one gcell.
nets = []
with open(guide_file) as handle:
    for line in handle:
        fields = line.split()
        if fields == ["("]:
            nets.append([])
        elif len(fields) == 5 and fields[4] in pitch:
            nets[-1].append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
gcell = min(min(x2 - x1, y2 - y1) for net in nets for x1, y1, x2, y2, _ in net)
columns, rows = -(-die_x // gcell), -(-die_y // gcell)

# DEMAND
demand = {layer: [[0] * columns for _ in range(rows)] for layer in pitch}
for net in nets:
    covered = set()
    for x1, y1, x2, y2, layer in net:
        if x2 - x1 <= gcell and y2 - y1 <= gcell:
            continue
        for row in range(y1 // gcell, min(rows, -(-y2 // gcell))):
            for column in range(x1 // gcell, min(columns, -(-x2 // gcell))):
                covered.add((layer, row, column))
    for layer, row, column in covered:
        demand[layer][row][column] += 1
capacity = {layer: gcell / pitch[layer] * (1.0 - adjustment) for layer in pitch}
usage = [[max(demand[layer][row][column] / capacity[layer] for layer in pitch) for column in range(columns)]
         for row in range(rows)]

# PICTURE
# Blue is empty, red is full, white is over the capacity.
pixels = []
for row in reversed(usage):
    for value in row:
        if value > 1.0:
            pixels.append((255, 255, 255))
        else:
            pixels.append((int(255 * value), 0, int(255 * (1.0 - value))))
header = f"P6 {columns} {rows} 255\n".encode()
body = bytes(channel for pixel in pixels for channel in pixel)
subprocess.run(["convert", "ppm:-", "-filter", "point", "-resize", "640x640", png_file], input=header + body, check=True)
worst = max(max(row) for row in usage)
full = sum(value > 0.9 for row in usage for value in row)
print(f"congestion: {columns} x {rows} gcells of {gcell / 1000:.3f} um, fullest {100 * worst:.0f}%, "
      f"{full} gcells over 90%")
