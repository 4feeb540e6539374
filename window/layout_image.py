import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
def_path, image_path = sys.argv[1], sys.argv[2]

# CELL SIZES
sizes = {}
for name in os.listdir(platform):
    if not name.endswith(".lef"):
        continue
    macro = None
    for line in open(os.path.join(platform, name)):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# UNITS
units = [
    ("tcp_state", ["u_tcp_state."], "#e6194b"),
    ("rtx_store", ["u_rtx_store."], "#f58231"),
    ("task_in", ["u_task_in."], "#ffe119"),
    ("sched, elig", ["u_sched.", "u_elig."], "#3cb44b"),
    ("segmenter", ["u_segmenter."], "#42d4f4"),
    ("dma_req, staging", ["u_dma_req.", "u_staging."], "#4363d8"),
    ("framer", ["u_framer."], "#911eb4"),
    ("axi_ctl, clk_rst", ["u_axi_ctl.", "u_clk_rst."], "#f032e6"),
    ("burst length ECO", ["burst_"], "#808000"),
    ("spare cells", ["spare_"], "#000000"),
]

def short_name(name):
    for pattern, label in (
        (r"u_tcp_state\.u_ram_(\w+)", "TCP {}"),
        (r"u_rtx_store\.u_ram(\d)", "desc {}"),
        (r"u_staging\.u_ram(\d)", "stage {}"),
        (r"u_task_in\.u_ram_slot(\d)", "task {}"),
        (r"u_task_in\.u_ram_(window)", "{}"),
        (r"u_sched\.u_ram_(\w)", "sess {}"),
    ):
        match = re.match(pattern, name)
        if match:
            return label.format(match.group(1).upper() if label.startswith("sess") else match.group(1))
    return name


layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
unit_layers = [layout.layer(index + 10, 0) for index in range(len(units))]
other_layer = layout.layer(9, 0)
macro_layer = layout.layer(1, 0)
die_layer = layout.layer(2, 0)
trunk_layer = layout.layer(3, 0)
label_layer = layout.layer(4, 0)

# DEF
text = open(def_path).read()
units_per_um = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
scale = 1000.0 / units_per_um
die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
top.shapes(die_layer).insert(db.Box(*[round(v * scale) for v in die]))

components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
    name, master, x, y, orient = match.groups()
    if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = round(int(x) * scale), round(int(y) * scale)
    box = db.Box(x0, y0, x0 + round(width * 1000), y0 + round(height * 1000))
    if master.startswith("fakeram"):
        top.shapes(macro_layer).insert(box)
        label = short_name(name)
        label_text = db.Text(label, db.Trans(box.center()))
        label_text.halign = db.HAlign.HAlignCenter
        label_text.valign = db.VAlign.VAlignCenter
        top.shapes(label_layer).insert(label_text)
        continue
    layer = other_layer
    for index, (unit, prefixes, color) in enumerate(units):
        if name.startswith(tuple(prefixes)):
            layer = unit_layers[index]
            break
    top.shapes(layer).insert(box)

# CLOCK TRUNK
# Nets under the trunk rule: the trunk and the tree levels above the leaves.
nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
for block in nets.split("\n    - ")[1:]:
    if "NONDEFAULTRULE clock_trunk" not in block:
        continue
    for segment in re.finditer(r"(?:ROUTED|NEW) (M\d)((?: \( [-\d*]+ [-\d*]+(?: \d+)? \))+)", block):
        points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", segment.group(2))
        path, last = [], None
        for px, py in points:
            x = last[0] if px == "*" else int(px)
            y = last[1] if py == "*" else int(py)
            last = (x, y)
            path.append(db.Point(round(x * scale), round(y * scale)))
        if len(path) > 1:
            top.shapes(trunk_layer).insert(db.Path(path, 350))

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "3.5")
view.set_config("text-color", "#000000")
view.show_layout(layout, True)

def add_layer(layer_index, fill, frame, dither, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer_index).layer}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

view.clear_layers()
add_layer(die_layer, "#ffffff", "#000000", 1)
add_layer(other_layer, "#bbbbbb", "#bbbbbb", 0)
for index, (unit, prefixes, color) in enumerate(units):
    add_layer(unit_layers[index], color, color, 0)
add_layer(macro_layer, "#d0d0d0", "#303030", 0, 2)
add_layer(trunk_layer, "#000000", "#000000", 0)
add_layer(label_layer, "#000000", "#000000", 0)
view.max_hier()
view.zoom_fit()
view.save_image(image_path, 1040, 800)
for unit, prefixes, color in units:
    print(f"{color} {unit}")
