import os
import re
import sys
from collections import defaultdict

import pya


# KLayout exits with status 0 after sys.exit with a message, so a failure prints its message and
# exits with 1.
def stop(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


# KLayout passes in_def, platform and out_png with -rd.
lef_dir = f"{platform}/lef"
lef_files = [f"{lef_dir}/asap7_tech_1x_201209.lef"] + \
    [f"{lef_dir}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + \
    [f"{lef_dir}/{macro}.lef" for macro in ("fakeram7_256x256", "fakeram7_256x32", "fakeram7_128x64")]

# UNITS, MACROS AND PIN GROUPS
units = [
    (r"u_act_ingress\.", "act_ingress", "#e377c2"),
    (r"u_fwd_engine\.", "fwd_engine", "#1f77b4"),
    (r"u_mode_buffer\.", "mode_buffer", "#17becf"),
    (r"u_weight_stage\.", "weight_stage", "#98a617"),
    (r"u_mix_ctrl\.", "mix_ctrl", "#9467bd"),
    (r"gen_lane\[\d+\]\.", "mix_lane 0 to 7", "#d62728"),
    (r"u_mixed_buffer\.", "mixed_buffer", "#8c564b"),
    (r"u_inv_engine\.", "inv_engine", "#2ca02c"),
    (r"u_out_egress\.", "out_egress", "#ff7f0e"),
    (r"u_(apb_regs|tile_ctrl|core_reset_sync|apb_reset_sync|apb_clock_select)\.", "apb_regs, tile_ctrl", "#17365d"),
]
buffer_unit = len(units)  # top-level cells, nearly all from the clock tree and repair
buffer_legend = ("clock tree, repair", "#a8a8a8")
physical_cells = re.compile(r"(FILLER|DECAP|TAPCELL)")

macro_groups = [
    (r"u_fwd_engine\.u_rowbin_b\d+\.", "row bins"),
    (r"u_mode_buffer\.u_sram_b\d+_m\d+\.", "mode buffer"),
    (r"u_weight_stage\.u_sram_b\d+_m\d+\.", "weights"),
    (r"u_mixed_buffer\.u_sram_b\d+_m\d+\.", "mixed buffer"),
    (r"u_inv_engine\.u_turn_b\d+\.", "corner turn"),
]

pin_groups = [
    (r"act_", "act"),
    (r"wgt_", "wgt"),
    (r"res_", "res"),
    (r"out_", "out"),
    (r"apb_", "APB"),
    (r"(clk|rst_n|busy)$", "clk, rst, busy"),
    (r"(scan_|test_mode)", "scan"),
]

bin_size = 3.0  # um
density_steps = [0.3, 0.5, 0.7]  # logic cell area over bin area
shades = [0.3, 0.5, 0.72, 1.0]

# CELL SIZES
sizes = {}
for path in lef_files:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words == ["END", macro]:
                macro = None

# READ THE LAYOUT
# Only placement and pins are needed, so routing is not read.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = lef_files
lefdef.produce_routing = False
lefdef.produce_special_routing = False
lefdef.produce_via_geometry = False
lefdef.produce_lef_pins = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_labels = False
lefdef.instance_property_name = "name"
lefdef.pin_property_name = "pin"

design = pya.Layout()
design.read(in_def, options)
top = design.top_cell()
dbu = design.dbu
outline = next((index for index in design.layer_indexes() if design.get_info(index).name == "OUTLINE"), None)
if outline is None:
    stop("no die area in the DEF")
die = top.dbbox_per_layer(outline)

# INSTANCES
macros = defaultdict(list)
bins = defaultdict(lambda: defaultdict(float))
unit_counts = defaultdict(int)
lane_points = defaultdict(list)
spare_clusters = defaultdict(list)
for instance in top.each_inst():
    name = instance.property("name")
    if name is None:
        continue
    master = instance.cell.name
    if master not in sizes:
        stop(f"no LEF size for {master} ({name})")
    width, height = sizes[master]
    box = instance.dcplx_trans * pya.DBox(0, 0, width, height)

    if master.startswith("fakeram"):
        group = next((label for pattern, label in macro_groups if re.match(pattern, name)), None)
        if group is None:
            stop(f"macro {name} belongs to no group")
        macros[group].append(box)
        continue
    if physical_cells.match(master):
        continue
    spare = re.match(r"(spare_x\d+_y\d+)_", name)
    if spare:
        spare_clusters[spare.group(1)].append(box.center())
        continue

    unit = next((index for index, (pattern, _, _) in enumerate(units) if re.match(pattern, name)), None)
    if unit is None:
        if "." in name:
            stop(f"cell {name} belongs to no unit")
        unit = buffer_unit
    unit_counts[unit] += 1
    center = box.center()
    bins[(int(center.x // bin_size), int(center.y // bin_size))][unit] += width * height
    lane = re.match(r"gen_lane\[(\d+)\]", name)
    if lane:
        lane_points[int(lane.group(1))].append(center)

if not bins:
    stop("no standard cells found")
for _, label in macro_groups:
    if not macros[label]:
        stop(f"no macro found for {label}")
for index, (_, legend, _) in enumerate(units):
    if not unit_counts[index]:
        stop(f"no cell found for {legend}")

# PINS
pins = defaultdict(list)
for layer in design.layer_indexes():
    for shape in top.shapes(layer).each():
        pin = shape.property("pin")
        if pin is None or pin in ("VDD", "VSS"):
            continue
        group = next((label for pattern, label in pin_groups if re.match(pattern, pin)), None)
        if group is None:
            stop(f"pin {pin} belongs to no group")
        pins[group].append(shape.dbbox().center())
for _, label in pin_groups:
    if not pins[label]:
        stop(f"no pin found for {label}")

print(f"picture: die {die.width():.3f} x {die.height():.3f} um, {sum(len(boxes) for boxes in macros.values())} macros, "
      f"{sum(unit_counts.values())} logic cells, {sum(len(points) for points in pins.values())} signal pins, "
      f"{len(spare_clusters)} spare clusters")

# PICTURE LAYOUT
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("picture")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = picture.layer(len(layers) + 1, 0)
    return layers[name]


def blend(color, fraction):
    channels = [int(color[i:i + 2], 16) for i in (1, 3, 5)]
    red, green, blue = (round(255 - fraction * (255 - value)) for value in channels)
    return (red << 16) | (green << 8) | blue


generator = pya.TextGenerator.default_generator()
glyph = generator.text("H", dbu).bbox()


def text(string, x, y, height, layer_name, align="center", angle=0, background=None):
    scale = height / (glyph.height() * dbu)
    region = generator.text(string, dbu, scale)
    region.transform(pya.ICplxTrans(1, angle, False, 0, 0))
    bounds = region.bbox()
    dx = {"left": -bounds.left, "center": -bounds.center().x, "right": -bounds.right}[align]
    region.move(round(x / dbu) + dx, round(y / dbu) - bounds.center().y)
    if background:
        canvas.shapes(layer(background)).insert(region.bbox().enlarged(round(height * 0.35 / dbu)))
    canvas.shapes(layer(layer_name)).insert(region)


# CELL MAP
# Each bin takes the colour of the unit with the most cell area in it. Top-level cells belong to no
# unit, so they colour a bin only where no unit cell is. Every logic cell counts for the density.
colors = [color for _, _, color in units] + [buffer_legend[1]]
for (column, row), areas in bins.items():
    density = sum(areas.values()) / (bin_size * bin_size)
    if density < 0.05:
        continue
    unit_areas = {unit: area for unit, area in areas.items() if unit != buffer_unit}
    unit = max(unit_areas, key=unit_areas.get) if unit_areas else buffer_unit
    step = sum(density >= limit for limit in density_steps)
    box = pya.DBox(column * bin_size, row * bin_size, (column + 1) * bin_size, (row + 1) * bin_size)
    canvas.shapes(layer(f"map {unit} {step}")).insert(box & die)

# MACROS
label_height = 6.0
for _, label in macro_groups:
    for box in macros[label]:
        canvas.shapes(layer("macro")).insert(box)
    group_box = pya.DBox()
    for box in macros[label]:
        group_box += box
    angle = 90 if group_box.height() > 3 * group_box.width() else 0
    text(label, group_box.center().x, group_box.center().y, label_height, "text", angle=angle, background="label box")

# LANE NUMBERS
for lane, points in sorted(lane_points.items()):
    x = sorted(point.x for point in points)[len(points) // 2]
    y = sorted(point.y for point in points)[len(points) // 2]
    text(str(lane), x, y, 4.5, "text", background="label box")

# SPARE CLUSTERS
# One mark at the mean place of each cluster's cells, which are too small to show.
for points in spare_clusters.values():
    x = sum(point.x for point in points) / len(points)
    y = sum(point.y for point in points) / len(points)
    canvas.shapes(layer("spare")).insert(pya.DBox(x - 1.6, y - 1.6, x + 1.6, y + 1.6))

# DIE AND PINS
canvas.shapes(layer("die")).insert(die)
tick = 4.0
pin_height = 5.0
for _, label in pin_groups:
    points = pins[label]
    xs = [point.x for point in points]
    ys = [point.y for point in points]
    if max(ys) - die.bottom < tick:
        for x in xs:
            canvas.shapes(layer("pin")).insert(pya.DBox(x - 0.25, die.bottom - tick, x + 0.25, die.bottom))
        text(label, (min(xs) + max(xs)) / 2, die.bottom - tick - 2 - pin_height / 2, pin_height, "text")
    elif min(xs) - die.left < tick:
        for y in ys:
            canvas.shapes(layer("pin")).insert(pya.DBox(die.left - tick, y - 0.25, die.left, y + 0.25))
        text(label, die.left - tick - 2, (min(ys) + max(ys)) / 2, pin_height, "text", align="right")
    else:
        stop(f"pins of {label} are not on the south or west edge")

# LEGEND
legend_x = die.right + 10
legend_y = die.top - 4
row_pitch = 9.5
entries = [(legend, color) for _, legend, color in units] + [buffer_legend]
for legend, color in entries:
    canvas.shapes(layer(f"swatch {color}")).insert(pya.DBox(legend_x, legend_y - 3, legend_x + 6, legend_y + 3))
    text(legend, legend_x + 9, legend_y, 4.5, "text", align="left")
    legend_y -= row_pitch

legend_y -= 3
text("cell density", legend_x, legend_y, 4.5, "text", align="left")
legend_y -= row_pitch
for step in range(len(shades)):
    canvas.shapes(layer(f"map {buffer_unit} {step}")).insert(
        pya.DBox(legend_x + 7 * step, legend_y - 3, legend_x + 7 * step + 6, legend_y + 3))
text("low to high", legend_x + 7 * len(shades) + 2, legend_y, 4.5, "text", align="left")
legend_y -= row_pitch

legend_y -= 3
canvas.shapes(layer("macro")).insert(pya.DBox(legend_x, legend_y - 3, legend_x + 6, legend_y + 3))
text("SRAM macro", legend_x + 9, legend_y, 4.5, "text", align="left")
legend_y -= row_pitch
if spare_clusters:
    canvas.shapes(layer("spare")).insert(pya.DBox(legend_x + 1.4, legend_y - 1.6, legend_x + 4.6, legend_y + 1.6))
    text("spare cell cluster", legend_x + 9, legend_y, 4.5, "text", align="left")
    legend_y -= row_pitch
text(f"die {die.width():.1f} x {die.height():.1f} um", legend_x, legend_y, 4.5, "text", align="left")

# RENDER
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()


def show(name, fill, frame=None, width=1, hollow=False):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer(name)).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# The view draws the last layer of its list on top.
for name in sorted(layers):
    if name.startswith("swatch"):
        show(name, int(name.split("#")[1], 16))
    if name.startswith("map"):
        _, unit, step = name.split()
        show(name, blend(colors[int(unit)], shades[int(step)]))
show("macro", 0xe6e6e6, 0x303030, width=2)
show("die", 0x000000, 0x404040, width=2, hollow=True)
show("pin", 0x404040)
show("spare", 0x000000, 0xffffff)
show("label box", 0xffffff)
show("text", 0x202020)

view_box = canvas.dbbox().enlarged(4, 4)
image_width = 900
image_height = round(image_width * view_box.height() / view_box.width())
view.max_hier()
if os.path.exists(out_png):
    os.remove(out_png)
view.save_image_with_options(out_png, image_width, image_height, 1, 3, 0, view_box, False)
if not os.path.isfile(out_png):
    stop(f"no picture written to {out_png}")
print(f"picture: wrote {out_png}, {image_width} x {image_height} px")
