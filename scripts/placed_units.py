"""Placed layout coloured by unit, drawn by KLayout from a DEF."""
import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("lefs", nargs="*", help="cell and SRAM LEFs, the kit's by default")
arguments = parser.parse_args()
if not arguments.lefs:
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    arguments.lefs = [
        os.path.join(kit, name)
        for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram7_2048x39.lef")
    ]

# Units by instance-name prefix, in the order of the data flow
UNITS = [
    ("u_input", "input", 0x1F4E9A),
    ("u_raw_buffer", "raw row buffer", 0x19B5C8),
    ("u_raw_window", "raw window", 0x2CA02C),
    ("u_direction_estimator", "direction estimator", 0xA8A800),
    ("u_interpolator", "interpolator", 0xFF7F0E),
    ("u_chroma_buffer", "chroma row buffer", 0x9467BD),
    ("u_chroma_window", "chroma window", 0xE377C2),
    ("u_alias_blend", "alias blend", 0xD62728),
    ("u_output", "output", 0x8C564B),
    ("u_ring_node", "ring node", 0x6B6B6B),
    ("u_config_sync", "configuration sync", 0x000000),
]
CLONES = ("clones", "register clones", 0xFF00FF)
REPAIR = ("repair", "repair and port buffers", 0xB0B0B0)
OTHER = ("other", "clock gates and resets", 0x5A3A1A)
CLASSES = UNITS + [CLONES, REPAIR, OTHER]

# LEF: sizes and output pins of every master
sizes = {}
outputs = collections.defaultdict(set)
for path in arguments.lefs:
    master = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1]
        elif words[0] == "SIZE" and master:
            sizes[master] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and master:
            pin = words[1]
        elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
            outputs[master].add(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None


def sequential(master):
    return master.startswith(("SDF", "DFF", "ICG")) or "_ASAP7_" not in master


# DEF: die, components, pins and nets
text = open(arguments.def_file).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]


def section(name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    return [entry for entry in match.group(1).split(";") if entry.strip().startswith("-")]


components = {}
for entry in section("COMPONENTS"):
    match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
    if not match:
        sys.exit(f"unplaced or unread component: {entry.strip()[:80]}")
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        sys.exit(f"{name} is a {master}, which no LEF given here defines")
    components[name.replace("\\", "")] = (master, float(x) / scale, float(y) / scale, orient)

ports = {}
for entry in section("PINS"):
    match = re.search(r"- (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, re.S)
    if match and "+ USE SIGNAL" in entry:
        ports[match.group(1)] = (float(match.group(2)) / scale, float(match.group(3)) / scale)

drivers = {}
loads = collections.defaultdict(list)
for entry in section("NETS"):
    net = entry.split()[1]
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry):
        inst = inst.replace("\\", "")
        if inst == "PIN":
            if pin.startswith(("m_axis", "ring_out")):
                loads[net].append((inst, pin))
            continue
        if inst not in components:
            continue
        if pin in outputs[components[inst][0]]:
            drivers[net] = inst
        else:
            loads[net].append((inst, pin))
input_nets = collections.defaultdict(list)
for net, pins in loads.items():
    for inst, pin in pins:
        if inst != "PIN":
            input_nets[inst].append(net)


def named_unit(name):
    for prefix, _, _ in UNITS:
        if name.startswith(prefix + "."):
            return prefix
    return None


# Class of each cell
# Registers, SRAMs and named cells carry their unit in their name. A
# synthesized gate has none, so it takes the unit of the nearest register,
# SRAM or output port that it feeds, found by walking back from every
# capture pin one level at a time.
unit_of = {}
for name, (master, _, _, _) in components.items():
    if master.startswith("TAPCELL"):
        continue
    if sequential(master):
        unit_of[name] = named_unit(name)
frontier = collections.defaultdict(collections.Counter)
for net, pins in loads.items():
    for inst, pin in pins:
        if inst == "PIN":
            unit = "u_output" if pin.startswith("m_axis") else "u_ring_node"
        elif sequential(components[inst][0]) and pin not in ("SI", "SE", "CLK", "clk"):
            unit = unit_of.get(inst)
        else:
            continue
        if unit and net in drivers:
            frontier[drivers[net]][unit] += 1
while frontier:
    following = collections.defaultdict(collections.Counter)
    for inst, votes in frontier.items():
        if inst in unit_of:
            continue
        unit_of[inst] = votes.most_common(1)[0][0]
        for net in input_nets[inst]:
            if net in drivers and drivers[net] not in unit_of:
                following[drivers[net]][unit_of[inst]] += 1
    frontier = following


def cell_class(name, master):
    if "_clone" in name or name.endswith("_true"):
        return CLONES[0]
    if re.match(r"(rebuffer|load_slew|max_cap|input|output)\d", name):
        return REPAIR[0]
    return unit_of.get(name) or named_unit(name) or OTHER[0]


# Layout: one layer a class, SRAMs and channels apart
layout = db.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("placed_units")
layers = {key: layout.layer(index + 1, 0) for index, (key, _, _) in enumerate(CLASSES)}
sram_layer = layout.layer(100, 0)
channel_layer = layout.layer(101, 0)
die_layer = layout.layer(102, 0)
text_layer = layout.layer(103, 0)


def box(layer, left, bottom, right, top_edge):
    top.shapes(layer).insert(db.DBox(left, bottom, right, top_edge))


outline = db.DPolygon(db.DBox(*die))
outline.insert_hole(db.DBox(die[0] + 0.6, die[1] + 0.6, die[2] - 0.6, die[3] - 0.6))
top.shapes(die_layer).insert(outline)
counts = collections.Counter()
macros = []
for name, (master, x, y, orient) in components.items():
    if master.startswith("TAPCELL"):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if height > 10.0:
        macros.append((x, y, x + width, y + height, orient, name))
        box(sram_layer, x, y, x + width, y + height)
        continue
    key = cell_class(name, master)
    counts[key] += 1
    box(layers[key], x, y, x + width, y + height)

# Channels: the gaps that SRAM pins face (MY shows its pins east, R0 west)
macros.sort()
for left, right in zip(macros, macros[1:]):
    if right[0] - left[2] > 1.0 and (left[4] == "FN" or right[4] == "N"):
        box(channel_layer, left[2], max(left[1], right[1]), right[0], min(left[3], right[3]))

# Ports, drawn larger than life so that they show
for name, (x, y) in ports.items():
    if name.startswith("s_axis"):
        key = "u_input"
    elif name.startswith("m_axis"):
        key = "u_output"
    elif name.startswith("clk_pix"):
        key = OTHER[0]
    else:
        key = "u_ring_node"
    box(layers[key], x - 1.2, y - 1.2, x + 1.2, y + 1.2)

# Legend, right of the die
legend_x = die[2] + 6.0
legend_y = die[3] - 6.0
entries = [(layers[key], f"{label} ({counts[key]})") for key, label, _ in CLASSES]
entries += [(sram_layer, "SRAM"), (channel_layer, "channel, SRAM pins face it")]
for layer, label in entries:
    box(layer, legend_x, legend_y - 3.0, legend_x + 5.0, legend_y + 1.0)
    top.shapes(text_layer).insert(db.DText(label, legend_x + 8.0, legend_y - 1.0))
    legend_y -= 9.0

# Picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "5")
view.set_config("text-color", "#000000")
view.set_config("text-lazy-rendering", "false")
view.set_config("bitmap-oversampling", "2")
index = view.show_layout(layout, False)
view.max_hier()


def show(layer_index, fill, frame, dither, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer_index).layer}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


show(die_layer, 0x000000, 0x000000, 0)
show(sram_layer, 0xE8E8E8, 0x404040, 0, 2)
show(channel_layer, 0xFFF4C0, 0xC09000, 0, 1)
for key, _, colour in CLASSES:
    show(layers[key], colour, colour, 0)
show(text_layer, 0x000000, 0x000000, 1)

legend_right = legend_x + 95.0
margin = 4.0
view.zoom_box(db.DBox(die[0] - margin, die[1] - margin, legend_right, die[3] + margin))
height = int(arguments.width * (die[3] - die[1] + 2 * margin) / (legend_right - die[0] + margin))
view.save_image(arguments.png, arguments.width, height)

# Where each unit sits: the middle 90% of its cells from west to east, the
# height under which 95% stand, and its count in the logic band, the
# channels and the other gaps between SRAMs
band_top = min(macro[1] for macro in macros)
gaps = []
for left, right in zip(macros, macros[1:]):
    if right[0] - left[2] > 1.0:
        kind = "channel" if left[4] == "FN" or right[4] == "N" else "gap"
        gaps.append((kind, left[2], right[0]))
placed = collections.defaultdict(list)
for name, (master, x, y, orient) in components.items():
    if master.startswith("TAPCELL") or sizes[master][1] > 10.0:
        continue
    placed[cell_class(name, master)].append((x + sizes[master][0] / 2, y + sizes[master][1] / 2))
print(f"{'class':24} {'cells':>6} {'x 5%':>6} {'x 95%':>6} {'y 95%':>6} {'band':>6} {'channel':>8} {'gap':>6}")
for key, label, _ in CLASSES:
    points = placed[key]
    if not points:
        continue
    where = collections.Counter()
    for x, y in points:
        if y < band_top:
            where["band"] += 1
            continue
        for kind, left, right in gaps:
            if left <= x <= right:
                where[kind] += 1
    xs = sorted(x for x, _ in points)
    ys = sorted(y for _, y in points)
    low = xs[len(xs) // 20]
    high = xs[len(xs) * 19 // 20]
    print(f"{label:24} {len(points):6} {low:6.1f} {high:6.1f} {ys[len(ys) * 19 // 20]:6.1f} "
          f"{where['band']:6} {where['channel']:8} {where['gap']:6}")
print(f"band top {band_top:.1f} um; " + ", ".join(f"{kind} {left:.1f} to {right:.1f} um" for kind, left, right in gaps))
print(f"wrote {os.path.abspath(arguments.png)}")
