import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, lef_folder = sys.argv[1], sys.argv[2], sys.argv[3]
tile = 20000
pitches = {"met1": 340, "met2": 460, "met3": 680, "met4": 920}
capacity = sum(tile * tile / pitch for pitch in pitches.values())

# signal wire per tile, over the track length of met1 to met4 in it
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
usage = {}
macros = []
die = None
section = None
with open(def_file) as lines:
    for line in lines:
        if section is None and "sky130_sram" in line and "PLACED" not in line and "FIXED" in line:
            fields = line.split()
            origin = point.search(line)
            macros.append((fields[2], int(origin.group(1)), int(origin.group(2)), fields[fields.index(")") + 1]))
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            section = None
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END NETS"):
            section = None
        elif section == "nets":
            match = re.search(r"(?:ROUTED|NEW)\s+(met[1-4])\s+(.*)", line)
            if not match:
                continue
            x = y = None
            path = []
            for text_x, text_y in point.findall(match.group(2)):
                x = x if text_x == "*" else int(text_x)
                y = y if text_y == "*" else int(text_y)
                path.append((x, y))
            for (x0, y0), (x1, y1) in zip(path, path[1:]):
                steps = max(abs(x1 - x0), abs(y1 - y0)) // tile + 1
                for step in range(steps + 1):
                    fraction = step / steps
                    key = (int((x0 + (x1 - x0) * fraction) // tile), int((y0 + (y1 - y0) * fraction) // tile))
                    usage[key] = usage.get(key, 0) + (abs(x1 - x0) + abs(y1 - y0)) / (steps + 1)
if die is None:
    sys.exit("route_density: no DIEAREA in %s" % def_file)

# eight shades from light to dark red
shades = [0xfff5f0, 0xfee0d2, 0xfcbba1, 0xfc9272, 0xfb6a4a, 0xef3b2c, 0xcb181d, 0x99000d]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("density")
layers = [layout.layer(index, 0) for index in range(len(shades))]
for (column, row), length in usage.items():
    level = min(len(shades) - 1, int(length / capacity * 2 * len(shades)))
    top.shapes(layers[level]).insert(db.Box(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile))

# macros grey, die outline black
sizes = {}
for master in {macro[0] for macro in macros}:
    with open("%s/%s.lef" % (lef_folder, master)) as lef:
        width, height = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", lef.read()).groups()
        sizes[master] = (round(float(width) * 1000), round(float(height) * 1000))
grey = layout.layer(len(shades), 0)
for master, x, y, orient in macros:
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    top.shapes(grey).insert(db.Box(x, y, x + width, y + height))
frame = layout.layer(len(shades) + 1, 0)
edge = 2000
for box in (db.Box(die.left, die.bottom, die.right, die.bottom + edge), db.Box(die.left, die.top - edge, die.right, die.top),
            db.Box(die.left, die.bottom, die.left + edge, die.top), db.Box(die.right - edge, die.bottom, die.right, die.top)):
    top.shapes(frame).insert(box)

view = lay.LayoutView()
view.show_layout(layout, False)
for index, color in enumerate(shades + [0x909090, 0x000000]):
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@1" % index
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, 520)
print("route_density: %d tiles, peak %.0f %% of the met1 to met4 track" % (len(usage), 100 * max(usage.values()) / capacity))
