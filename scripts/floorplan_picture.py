import argparse
import collections
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="draw the floorplan of a placed or routed DEF by unit")
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--run", default=os.environ.get("PICTURE_RUN", ""), help="run name for the title line")
parser.add_argument("--width", type=int, default=1100, help="picture width in pixels")
args = parser.parse_args()

platform = os.environ["PLATFORM_DIR"]
lef_files = [
    os.path.join(platform, "lef", name)
    for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef",
        "fakeram_256x64.lef",
    )
]

units = {
    "u_in_fifo": ("input FIFO", "#8e44ad"),
    "u_unpack": ("unpack", "#a0522d"),
    "u_ctrl": ("control", "#e84393"),
    "u_nbr": ("neighbor store", "#9aa60f"),
    "u_pred": ("prediction", "#00a8b5"),
    "u_fwd": ("forward transform", "#1f6fd1"),
    "u_requant": ("requantizer", "#f08a00"),
    "u_inv": ("inverse transform", "#2e9e3e"),
    "u_recon": ("reconstruction", "#d32f2f"),
    "u_pack": ("output packing", "#d4ac0d"),
    "reset": ("reset syncs", "#303030"),
}
other_colour = "#5d6d7e"
clock_colour = "#6e6e6e"
repair_colour = "#ababab"
tap_colour = "#cfcfcf"
row_colour = "#f0f0f0"
halo_colour = "#ffc400"
keepout_colour = "#202020"
clock_buffer = re.compile(r"clkbuf")
repair_buffer = re.compile(r"(rebuffer|hold|shift_hold|load_slew|input|output)\d+$")
reset_sync = re.compile(r"u_\w*rst_sync$")
# high-fanout nets (clocks, resets, enables) would join every unit, so only smaller nets carry a unit over
fanout_limit = 16
scan_pins = {"SI", "SE"}

# cell sizes
masters = {}
site_height = None
for path in lef_files:
    with open(path) as lef:
        library = lef.read()
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", library, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        master_class = re.search(r"CLASS\s+([^;]+);", body).group(1).split()
        masters[name] = (float(size.group(1)), float(size.group(2)), master_class)
    site = re.search(r"^SITE \S+.*?SIZE\s+[\d.]+\s+BY\s+([\d.]+)", library, re.S | re.M)
    if site:
        site_height = float(site.group(1))

# layout
die = None
rows = []
components = {}
pins = []
keepout = []
nets = []
reading = False
section = None
statement = []
point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
with open(args.def_file) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        head = words[0]
        if section is None:
            if head == "UNITS":
                units_per_micron = int(words[3])
            elif head == "DIEAREA":
                (x0, y0), (x1, y1) = point.findall(line)
                die = db.Box(int(x0), int(y0), int(x1), int(y1))
            elif head == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append(db.Box(x, y, x + count * step, y + round(site_height * units_per_micron)))
            elif head in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                section = head
            continue
        if head == "END":
            section = None
            continue

        if section == "NETS":
            # only the connections are read, never the routing that follows them
            if head == "-":
                nets.append([])
                reading = True
            elif head in ("+", "NEW") or not reading:
                reading = False
                continue
            connections = line.split(" + ", 1)[0]
            if " + " in line:
                reading = False
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                if instance != "PIN" and pin not in scan_pins:
                    nets[-1].append(instance)
            continue

        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        whole = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            placed = re.search(r"\+ (?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", whole)
            if placed:
                fields = whole.split()
                x, y = int(placed.group(1)), int(placed.group(2))
                components[fields[1]] = (fields[2], x, y, placed.group(3))
        elif section == "PINS":
            if re.search(r"USE (POWER|GROUND)", whole):
                continue
            name = whole.split()[1]
            placed = re.search(r"\+ (?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", whole)
            pins.append((name, int(placed.group(1)), int(placed.group(2))))
        elif section == "BLOCKAGES":
            if "PLACEMENT" in whole:
                (x0, y0), (x1, y1) = point.findall(whole)[:2]
                keepout.append(db.Box(int(x0), int(y0), int(x1), int(y1)))


def dbu(microns):
    return round(microns * units_per_micron)


def box_of(name):
    master, x, y, orient = components[name]
    width, height = masters[master][:2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + dbu(width), y + dbu(height))


# cell kinds
# The netlist is flat, so only registers, macros and a few kept cells still carry their unit in the name.
kind = {}
unit_of = {}
for name, (master, x, y, orient) in components.items():
    master_class = masters[master][2]
    if master_class[0] == "BLOCK":
        kind[name] = "macro"
    elif master_class[-1] == "SPACER":
        kind[name] = "fill"
    elif master_class[-1] in ("WELLTAP", "ENDCAP"):
        kind[name] = "tap"
    elif clock_buffer.match(name):
        kind[name] = "clock"
    elif repair_buffer.match(name):
        kind[name] = "repair"
    else:
        kind[name] = "logic"
    top = name.split(".", 1)[0]
    if "." in name and top.startswith("u_"):
        unit_of[name] = "reset" if reset_sync.match(top) else top
named = collections.Counter(unit_of[name] for name in unit_of if kind[name] == "logic")

# unit by connectivity
# Every other cell takes the unit of its nearest named cell in net hops, by majority at equal distance, so a
# cell on the border between two units may be drawn in either colour. Buffers are looked through, so that a
# buffered broadcast counts with its whole fanout and stays under the limit only if it was small to begin with.
parent = list(range(len(nets)))


def root(index):
    while parent[index] != index:
        parent[index] = parent[parent[index]]
        index = parent[index]
    return index


buffer_nets = collections.defaultdict(list)
for index, members in enumerate(nets):
    for instance in members:
        if kind.get(instance) in ("clock", "repair"):
            buffer_nets[instance].append(index)
for indices in buffer_nets.values():
    for index in indices[1:]:
        parent[root(index)] = root(indices[0])
merged = collections.defaultdict(set)
for index, members in enumerate(nets):
    merged[root(index)].update(instance for instance in members if kind.get(instance) == "logic")
cell_nets = collections.defaultdict(list)
for index, members in merged.items():
    if 1 < len(members) <= fanout_limit:
        for instance in members:
            cell_nets[instance].append(index)
frontier = [name for name in unit_of if name in cell_nets]
seen_nets = set()
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for name in frontier:
        for index in cell_nets[name]:
            if index in seen_nets:
                continue
            for instance in merged[index]:
                if instance not in unit_of:
                    votes[instance][unit_of[name]] += 1
    seen_nets.update(index for name in frontier for index in cell_nets[name])
    frontier = []
    for instance, ballot in sorted(votes.items()):
        unit_of[instance] = max(sorted(ballot), key=ballot.get)
        frontier.append(instance)

# picture geometry
# Everything is drawn in layout units, at a pixel size that gives the die the width of the picture less the pin labels.
layout = db.Layout()
layout.dbu = 1.0 / units_per_micron
cell = layout.create_cell("floorplan")
pixel = die.width() / (args.width - 80)


def px(count):
    return round(count * pixel)


layers = {}
styles = []


def layer(name, fill, frame=None, pattern=0, width=0):
    number = len(styles) + 1
    layers[name] = layout.layer(number, 0)
    styles.append((number, fill, frame or fill, pattern, width))


def shapes(name):
    return cell.shapes(layers[name])


alignments = {"left": db.Text.HAlignLeft, "center": db.Text.HAlignCenter, "right": db.Text.HAlignRight}


def text(string, x, y, size=14, name="text", align="left", rotate=False):
    label = db.Text(string, db.Trans(db.Trans.R90 if rotate else db.Trans.R0, x, y))
    label.size = px(size)
    label.font = 2
    label.halign = alignments[align]
    label.valign = db.Text.VAlignCenter
    shapes(name).insert(label)


def text_length(string, size=14):
    # the stroke font runs at about 0.85 of its size a character
    return px(0.85 * size * len(string))


# draw order, bottom first
layer("rows", row_colour)
layer("tap", tap_colour)
layer("other", other_colour)
for unit, (description, colour) in units.items():
    layer(unit, colour)
layer("repair", repair_colour)
layer("clock", clock_colour)
layer("halo", halo_colour)
layer("keep-out", keepout_colour, keepout_colour, pattern=5, width=2)
layer("macro", other_colour, "#000000", width=1)
for unit, (description, colour) in units.items():
    shade = "#" + "".join(f"{int(colour[i:i + 2], 16) * 11 // 20:02x}" for i in (1, 3, 5))
    layer("macro " + unit, shade, "#000000", width=1)
layer("die", "#000000", pattern=1, width=1)
layer("pins", "#000000")
layer("label background", "#ffffff")
layer("text", "#000000")
layer("macro text", "#ffffff")

# die, rows and blockages
shapes("die").insert(die)
row_region = db.Region(rows).merged()
shapes("rows").insert(row_region)
macro_region = db.Region([box_of(name) for name in components if kind[name] == "macro"])
keepout_region = db.Region(keepout).merged()
shapes("keep-out").insert(keepout_region)
core = row_region.bbox()
halo = db.Region(core) - row_region - macro_region - keepout_region
shapes("halo").insert(halo.merged())
for box in keepout_region.each():
    center = box.bbox().center()
    shapes("label background").insert(db.Box(center.x - text_length("keep-out", 15) // 2 - px(4), center.y - px(11),
                                       center.x + text_length("keep-out", 15) // 2 + px(4), center.y + px(11)))
    text("keep-out", center.x, center.y, 15, align="center")

# cells by unit
counts = collections.Counter()
regions = collections.defaultdict(db.Region)
for name in components:
    if kind[name] in ("fill", "macro"):
        continue
    if kind[name] == "logic":
        group = unit_of.get(name, "other")
    else:
        group = kind[name]
    counts[group] += 1
    regions[group].insert(box_of(name))
# Each unit is closed over gaps narrower than a row or two, so that it reads as an area rather than as a
# scatter of cells, and the picture stays small.
closing = dbu(0.4)
for group, region in regions.items():
    if group in units:
        region = region.merged().sized(closing).sized(-closing)
    shapes(group).insert(region.merged())

# macros, labelled by name and filled with a dark shade of their unit's colour
macro_names = [name for name in components if kind[name] == "macro"]
leaves = collections.Counter(name.split(".")[-2] for name in macro_names)
for name in sorted(macro_names):
    parts = name.split(".")
    unit = parts[0] if parts[0] in units else None
    box = box_of(name)
    shapes("macro " + unit if unit else "macro").insert(box)
    label = parts[-2].removeprefix("u_").removesuffix("_ram").replace("_", " ")
    if leaves[parts[-2]] > 1:
        label = parts[0].removeprefix("u_") + " " + label
    text(label, box.center().x, box.center().y, 15, "macro text", align="center", rotate=True)

# pin edges
# Ports are grouped by edge and by gaps of more than a few microns along it, and each group gets one bar and one label.
edges = collections.defaultdict(list)
for name, x, y in pins:
    distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    edge = min(distances, key=distances.get)
    edges[edge].append((y if edge in ("west", "east") else x, name))


def group_label(names):
    buses = collections.Counter(re.sub(r"\[\d+\]$", "", name) for name in names)
    if len(buses) > 4:
        prefix = os.path.commonprefix(list(buses))
        if prefix:
            return f"{prefix}* ({len(names)})"
    return ", ".join(bus if count == 1 else f"{bus} ({count})" for bus, count in sorted(buses.items()))


bar = px(6)
gap = px(3)
south = []
for edge, members in sorted(edges.items()):
    members.sort()
    groups = [[members[0]]]
    for position, name in members[1:]:
        if position - groups[-1][-1][0] > dbu(5.0):
            groups.append([])
        groups[-1].append((position, name))
    for group in groups:
        low = group[0][0] - px(2)
        high = group[-1][0] + px(2)
        middle = (low + high) // 2
        label = group_label([name for position, name in group])
        if edge == "west":
            shapes("pins").insert(db.Box(die.left - gap - bar, low, die.left - gap, high))
            text(label, die.left - 2 * gap - bar - px(9), middle, rotate=True, align="center")
        elif edge == "east":
            shapes("pins").insert(db.Box(die.right + gap, low, die.right + gap + bar, high))
            text(label, die.right + 2 * gap + bar + px(9), middle, rotate=True, align="center")
        elif edge == "north":
            shapes("pins").insert(db.Box(low, die.top + gap, high, die.top + gap + bar))
            text(label, middle, die.top + 2 * gap + bar + px(9), align="center")
        else:
            shapes("pins").insert(db.Box(low, die.bottom - gap - bar, high, die.bottom - gap))
            length = text_length(label)
            start = min(max(middle - length // 2, die.left), die.right - length)
            south.append([start, middle, label, 0])

# A south label that would run into its left neighbour drops a line, starts at its own leader, and pushes the
# neighbour clear of that leader.
first_line = []
for entry in south:
    start, middle, label, line = entry
    if first_line and first_line[-1][0] + text_length(first_line[-1][2]) > start - px(12):
        entry[0] = middle + px(4)
        entry[3] = 1
        neighbour = first_line[-1]
        neighbour[0] = min(neighbour[0], middle - px(10) - text_length(neighbour[2]))
    else:
        first_line.append(entry)
line_top = die.bottom - 2 * gap - bar - px(10)
for start, middle, label, line in south:
    level = line_top - line * px(20)
    if line:
        shapes("pins").insert(db.Box(middle - px(0.5), level, middle + px(0.5), die.bottom - gap - bar))
    text(label, start, level)
south_bottom = line_top - max([line for start, middle, label, line in south], default=0) * px(20) - px(10)

# legend
step = px(24)
swatch = px(15)
entries = [(unit, unit if unit != "reset" else "u_*rst_sync", units[unit][0], counts[unit]) for unit in units if counts[unit]]
if counts["other"]:
    entries.append(("other", "other logic", "", counts["other"]))
entries += [
    ("clock", "clock tree buffers", "", counts["clock"]),
    ("repair", "repair buffers", "", counts["repair"]),
]
rows_per_column = -(-len(entries) // 2)
entries += [None] * (2 * rows_per_column - len(entries)) + [
    ("tap", "taps and end caps", "", None),
    ("rows", "rows and fill", "", None),
    ("macro u_nbr", "SRAM macro", "", None),
    ("halo", "macro halo", "", None),
    ("keep-out", "keep-out", "", None),
    ("pins", "pin group", "", None),
]
top = south_bottom - px(20)
for index, entry in enumerate(entries):
    if entry is None:
        continue
    group, name, description, count = entry
    x = die.left - px(30) + (index // rows_per_column) * px(430)
    y = top - (index % rows_per_column) * step
    if group == "pins":
        shapes(group).insert(db.Box(x, y - px(3), x + swatch, y + px(3)))
    else:
        shapes(group).insert(db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
    text(name, x + swatch + px(8), y, 13)
    if description:
        text(description, x + px(150), y, 13)
    if count is not None:
        text(f"{count:,}", x + px(420), y, 13, align="right")
bottom = top - (rows_per_column - 1) * step - px(16)

# title
run = f", run {args.run}" if args.run else ""
text(f"Periclase-TRQ floorplan{run} ({os.path.basename(args.def_file)})", die.left - px(30), die.top + px(30), 17)
size = f"die {die.width() / units_per_micron:.3f} x {die.height() / units_per_micron:.3f} um"
text(size, die.right + px(30), die.top + px(30), 15, align="right")

# rendering
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
# the view draws the last layer of its list on top
for number, fill, frame, pattern, width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
frame = die.enlarged(px(40), px(40))
frame += db.Box(die.left, bottom, die.right, die.top + px(45))
height = round(args.width * frame.height() / frame.width())
view.save_image_with_options(args.png, args.width, height, 0, 2, 0, frame.to_dtype(layout.dbu), False)

for group, count in counts.most_common():
    print(f"{group:<12} {count:>7}  named {named.get(group, 0)}")
print(f"wrote {args.png}: {args.width} x {height} px")
