import argparse
import csv
import functools
import math
import re
import statistics
import subprocess
import sys
from pathlib import Path

# PICTURE LAYOUT
WIDTH = 1000
FONT = "DejaVu-Sans"
FONT_NARROW = "DejaVu-Sans-Condensed"
TEXT_SIZE = 11
SMALL_SIZE = 10
TICK = 6                              # pin marks outside the die, pixels
LEADER = 14                           # room for leaders between pin marks and side labels
MARGIN_EDGE = 8
MARGIN_LABEL = 34
LEGEND_HEIGHT = 50
CLUSTER_GAP = 40.0                    # um along an edge that splits a pin group into clusters
SCALE_BAR = 500.0                     # um

BACKGROUND = "#1c1c1c"
DIE_FILL = "#2c2c2c"
DIE_LINE = "#c8c8c8"
TEXT = "#e6e6e6"
MACRO_FILL = "#3c5573"
MACRO_LINE = "#b4c8e6"
NAME_PLATE = "#101822"

# Strap colour and opacity
STRAP_STYLES = {
    "TopMetal2": ("#ffffff", 0.60),
    "TopMetal1": ("#dcdcff", 0.36),
    "Metal5": ("#7dffb0", 0.50),
    "Metal5 SRAM": ("#e8f0ff", 0.22),
}
STRAP_LEAST = 1.0                     # pixels, for straps narrower than that at the picture's scale

# Pin groups in order of matching: label, pattern, colour
PIN_GROUPS = [
    ("req_*", r"^req_", "#4fc3f7"),
    ("wb_*", r"^wb_", "#aed581"),
    ("axi_ar*, axi_aw*", r"^axi_a[rw]", "#ffb74d"),
    ("axi_w*", r"^axi_w", "#fff176"),
    ("axi_r*, axi_b*", r"^axi_[rb]", "#ff8a80"),
    ("ahb_*", r"^ahb_", "#ce93d8"),
    ("clk_core", r"^clk_core$", "#80deea"),
    ("clk_fabric", r"^clk_fabric$", "#4dd0b0"),
    ("rst_*_n", r"^rst_", "#f48fb1"),
    ("scan_*", r"^scan_", "#c5b4ab"),
]

# Inferno colour map, sampled at nine points
DENSITY_MAP = [
    (0, 0, 4), (31, 12, 72), (85, 15, 109), (136, 34, 106), (186, 54, 85),
    (227, 89, 51), (249, 140, 10), (249, 201, 50), (252, 255, 164),
]
DENSITY_FLOOR = 0.10                  # of the map, so that an empty bin stands apart from the background


def density_colour(percent):
    position = DENSITY_FLOOR + (1 - DENSITY_FLOOR) * min(max(percent / 100.0, 0.0), 1.0)
    scaled = position * (len(DENSITY_MAP) - 1)
    index = min(int(scaled), len(DENSITY_MAP) - 2)
    fraction = scaled - index
    low, high = DENSITY_MAP[index], DENSITY_MAP[index + 1]
    return tuple(round(a + (b - a) * fraction) for a, b in zip(low, high))


@functools.cache
def text_width(text, size, font=FONT):
    result = subprocess.run(
        ["convert", "-font", font, "-pointsize", str(size), f"label:{text}", "-format", "%w", "info:"],
        check=True, capture_output=True, text=True)
    return int(result.stdout)


def spread(items, low, high, gap):
    """Centres for (wanted centre, size) items along one axis, moved apart so that none overlap within [low, high]."""
    order = sorted(range(len(items)), key=lambda i: items[i][0])
    starts = {}
    cursor = low
    for i in order:
        wanted, size = items[i]
        starts[i] = max(wanted - size / 2, cursor)
        cursor = starts[i] + size + gap
    limit = high
    for i in reversed(order):
        starts[i] = min(starts[i], limit - items[i][1])
        limit = starts[i] - gap
    return [starts[i] + items[i][1] / 2 for i in range(len(items))]


class Drawing:
    """ImageMagick draw commands in pixels, each in a graphic context of its own."""

    def __init__(self):
        self.commands = []

    def add(self, command):
        self.commands.append(f"push graphic-context {command} pop graphic-context")

    def rectangle(self, x0, y0, x1, y1, fill, stroke="none", opacity=1.0):
        # An opacity given after "fill none" would bring back a black fill.
        fill = "none" if fill == "none" else f"'{fill}' fill-opacity {opacity}"
        stroke = "none" if stroke == "none" else f"'{stroke}' stroke-width 1"
        self.add(f"fill {fill} stroke {stroke} rectangle {x0:.2f},{y0:.2f} {x1:.2f},{y1:.2f}")

    def line(self, x0, y0, x1, y1, colour, opacity=1.0, width=1.0):
        self.add(f"stroke '{colour}' stroke-opacity {opacity} stroke-width {width:.2f} fill none "
                 f"line {x0:.2f},{y0:.2f} {x1:.2f},{y1:.2f}")

    def text(self, x, y, content, colour=TEXT, size=TEXT_SIZE, anchor="start", font=FONT):
        content = content.replace("\\", "\\\\").replace("'", "\\'")
        self.add(f"font '{font}' font-size {size} text-anchor {anchor} fill '{colour}' stroke none "
                 f"text {x:.2f},{y:.2f} '{content}'")


def read_dumps(work_dir):
    shapes_file = work_dir / "floorplan_shapes.csv"
    density_file = work_dir / "floorplan_density.csv"
    shapes = {"die": [], "core": [], "macro": [], "pin": [], "strap": []}
    with shapes_file.open() as handle:
        for row in csv.DictReader(handle):
            box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
            shapes[row["kind"]].append((row["name"], row["layer"], box))
    with density_file.open() as handle:
        reader = csv.reader(handle)
        next(reader)
        bins = [tuple(float(value) for value in row) for row in reader]
    if len(shapes["die"]) != 1 or len(shapes["core"]) != 1:
        sys.exit(f"{shapes_file}: no die or core outline")
    for kind in ("macro", "pin", "strap"):
        if not shapes[kind]:
            sys.exit(f"{shapes_file}: no {kind} shapes")
    if not bins:
        sys.exit(f"{density_file}: no density bins")
    return shapes, bins


def group_pins(pins, die):
    groups = [{"label": label, "pattern": re.compile(pattern), "colour": colour, "pins": []}
              for label, pattern, colour in PIN_GROUPS]
    unmatched = []
    for name, layer, box in pins:
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        for group in groups:
            if group["pattern"].search(name):
                group["pins"].append((edge, x, y))
                break
        else:
            unmatched.append(name)
    if unmatched:
        sys.exit(f"pins in no group: {len(unmatched)}, such as {', '.join(unmatched[:5])}")
    groups = [group for group in groups if group["pins"]]
    for group in groups:
        count = len(group["pins"])
        group["text"] = group["label"] if count == 1 else f"{group['label']} ({count})"
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work_dir", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    shapes, bins = read_dumps(args.work_dir)
    die = shapes["die"][0][2]
    core = shapes["core"][0][2]
    groups = group_pins(shapes["pin"], die)
    edges_used = {edge for group in groups for edge, _, _ in group["pins"]}

    # SCALE
    side_texts = [text_width(group["text"], TEXT_SIZE, FONT_NARROW) for group in groups
                  if {edge for edge, _, _ in group["pins"]} & {"west", "east"}]
    side_margin = TICK + LEADER + max(side_texts, default=0) + 2
    left = side_margin if "west" in edges_used else MARGIN_EDGE
    right = side_margin if "east" in edges_used else MARGIN_EDGE
    top = MARGIN_LABEL if "north" in edges_used else MARGIN_EDGE
    bottom = MARGIN_LABEL if "south" in edges_used else MARGIN_EDGE
    scale = (WIDTH - left - right) / (die[2] - die[0])
    die_height = (die[3] - die[1]) * scale
    height = math.ceil(top + die_height + bottom + LEGEND_HEIGHT)

    def px(x):
        return left + (x - die[0]) * scale

    def py(y):
        return top + (die[3] - y) * scale

    die_px = (px(die[0]), py(die[3]), px(die[2]), py(die[1]))

    # DENSITY RASTER
    # Each pixel of the core takes the value of the heat map bin under its centre.
    columns = sorted({row[0] for row in bins})
    rows = sorted({row[1] for row in bins})
    column_index = {value: i for i, value in enumerate(columns)}
    row_index = {value: i for i, value in enumerate(rows)}
    values = [[0.0] * len(columns) for _ in rows]
    for x0, y0, _, _, value in bins:
        values[row_index[y0]][column_index[x0]] = value
    bin_x = columns[1] - columns[0]
    bin_y = rows[1] - rows[0]
    raster_x0, raster_x1 = math.floor(px(core[0])), math.ceil(px(core[2]))
    raster_y0, raster_y1 = math.floor(py(core[3])), math.ceil(py(core[1]))
    outside = bytes.fromhex(DIE_FILL[1:])
    raster = bytearray()
    for pixel_y in range(raster_y0, raster_y1):
        y = die[3] - (pixel_y + 0.5 - top) / scale
        row = min(max(int((y - rows[0]) // bin_y), 0), len(rows) - 1)
        for pixel_x in range(raster_x0, raster_x1):
            x = die[0] + (pixel_x + 0.5 - left) / scale
            if core[0] <= x <= core[2] and core[1] <= y <= core[3]:
                column = min(max(int((x - columns[0]) // bin_x), 0), len(columns) - 1)
                raster += bytes(density_colour(values[row][column]))
            else:
                raster += outside
    raster_file = args.work_dir / "floorplan_density.ppm"
    with raster_file.open("wb") as handle:
        handle.write(b"P6 %d %d 255\n" % (raster_x1 - raster_x0, raster_y1 - raster_y0))
        handle.write(raster)

    drawing = Drawing()
    drawing.rectangle(*die_px, "none", DIE_LINE)

    # MACROS AND STRAPS
    for _, _, box in shapes["macro"]:
        drawing.rectangle(px(box[0]), py(box[3]), px(box[2]), py(box[1]), MACRO_FILL)

    # A Metal5 strap that stays within a macro's halo belongs to the grid over the SRAMs.
    def over_macro(box):
        return any(box[0] >= m[0] - 10 and box[2] <= m[2] + 10 and box[1] >= m[1] - 10 and box[3] <= m[3] + 10
                   for _, _, m in shapes["macro"])

    strap_counts = {}
    strap_widths = {}
    strap_nets = {}
    for net, layer, box in shapes["strap"]:
        style = "Metal5 SRAM" if layer == "Metal5" and over_macro(box) else layer
        if style not in STRAP_STYLES:
            sys.exit(f"strap on an unexpected layer: {net} {layer}")
        colour, opacity = STRAP_STYLES[style]
        upright = (box[3] - box[1]) > (box[2] - box[0])
        width = (box[2] - box[0]) if upright else (box[3] - box[1])
        strap_counts[style] = strap_counts.get(style, 0) + 1
        strap_widths.setdefault(style, set()).add(round(width, 2))
        strap_nets.setdefault(style, set()).add(net)
        stroke = max(width * scale, STRAP_LEAST)
        if upright:
            x = px((box[0] + box[2]) / 2)
            drawing.line(x, py(box[3]), x, py(box[1]), colour, opacity, stroke)
        else:
            y = py((box[1] + box[3]) / 2)
            drawing.line(px(box[0]), y, px(box[2]), y, colour, opacity, stroke)

    # MACRO NAMES
    # A name too long for its macro is broken after the first level of hierarchy.
    pitch = SMALL_SIZE + 2
    for name, _, box in shapes["macro"]:
        drawing.rectangle(px(box[0]), py(box[3]), px(box[2]), py(box[1]), "none", MACRO_LINE)
        lines = [name]
        if text_width(name, SMALL_SIZE, FONT_NARROW) > (box[2] - box[0]) * scale - 6:
            head, _, tail = name.partition(".")
            lines = [head + ".", tail]
        centre_x = px((box[0] + box[2]) / 2)
        centre_y = py((box[1] + box[3]) / 2)
        half_width = max(text_width(content, SMALL_SIZE, FONT_NARROW) for content in lines) / 2
        half_height = pitch * len(lines) / 2 + 1
        drawing.rectangle(centre_x - half_width, centre_y - half_height, centre_x + half_width,
                          centre_y + half_height, NAME_PLATE, opacity=0.6)
        first = centre_y - pitch * (len(lines) - 1) / 2 + SMALL_SIZE * 0.36
        for i, content in enumerate(lines):
            drawing.text(centre_x, first + i * pitch, content, "#ffffff", SMALL_SIZE, "middle", FONT_NARROW)

    # PIN MARKS
    tips = {"north": die_px[1] - TICK, "south": die_px[3] + TICK, "west": die_px[0] - TICK, "east": die_px[2] + TICK}
    for group in groups:
        for edge, x, y in group["pins"]:
            if edge in ("north", "south"):
                drawing.line(px(x), py(y), px(x), tips[edge], group["colour"], 0.9)
            else:
                drawing.line(px(x), py(y), tips[edge], py(y), group["colour"], 0.9)

    # GROUP LABELS
    # Each label sits beside its edge, clear of its neighbours, with a leader to every cluster of its pins.
    for edge in ("north", "south", "west", "east"):
        entries = []
        for group in groups:
            along = sorted(px(x) if edge in ("north", "south") else py(y)
                           for pin_edge, x, y in group["pins"] if pin_edge == edge)
            if not along:
                continue
            clusters = [[along[0]]]
            for position in along[1:]:
                if position - clusters[-1][-1] > CLUSTER_GAP * scale:
                    clusters.append([])
                clusters[-1].append(position)
            largest = max(clusters, key=len)
            entries.append((group, [statistics.median(cluster) for cluster in clusters], statistics.median(largest)))
        if not entries:
            continue
        if edge in ("north", "south"):
            sizes = [text_width(group["text"], TEXT_SIZE) for group, _, _ in entries]
            centres = spread([(wanted, size) for (_, _, wanted), size in zip(entries, sizes)],
                             die_px[0], die_px[2], 12)
            if edge == "north":
                baseline = tips["north"] - 14
                foot = baseline + 3
            else:
                baseline = tips["south"] + 14 + TEXT_SIZE
                foot = baseline - TEXT_SIZE - 1
            for (group, cluster_centres, _), centre in zip(entries, centres):
                drawing.text(centre, baseline, group["text"], group["colour"], anchor="middle")
                for cluster in cluster_centres:
                    drawing.line(centre, foot, cluster, tips[edge], group["colour"], 0.7)
        else:
            centres = spread([(wanted, TEXT_SIZE + 3) for _, _, wanted in entries], die_px[1], die_px[3], 1)
            end = tips["west"] - LEADER if edge == "west" else tips["east"] + LEADER
            for (group, cluster_centres, _), centre in zip(entries, centres):
                drawing.text(end, centre + TEXT_SIZE * 0.36, group["text"], group["colour"],
                             anchor="end" if edge == "west" else "start", font=FONT_NARROW)
                start = end + 2 if edge == "west" else end - 2
                for cluster in cluster_centres:
                    drawing.line(start, centre, tips[edge], cluster, group["colour"], 0.7)

    # SCALE BAR
    bar_end = die_px[2]
    bar_start = bar_end - SCALE_BAR * scale
    bar_y = 12
    drawing.line(bar_start, bar_y, bar_end, bar_y, TEXT)
    drawing.line(bar_start, bar_y - 4, bar_start, bar_y + 4, TEXT)
    drawing.line(bar_end, bar_y - 4, bar_end, bar_y + 4, TEXT)
    drawing.text(bar_start - 6, bar_y + 4, f"{SCALE_BAR:g} um", size=SMALL_SIZE, anchor="end")

    # LEGEND
    row_1 = top + die_height + bottom + 12
    row_2 = row_1 + 20
    x = left
    bar_width = 160
    for step in range(bar_width):
        colour = "#%02x%02x%02x" % density_colour(100.0 * step / (bar_width - 1))
        drawing.rectangle(x + step, row_1 - 6, x + step + 1, row_1 + 4, colour)
    for percent in (0, 50, 100):
        mark = x + percent / 100 * (bar_width - 1)
        drawing.line(mark, row_1 + 4, mark, row_1 + 7, TEXT)
        drawing.text(mark, row_1 + 17, f"{percent} %", size=SMALL_SIZE,
                     anchor={0: "start", 50: "middle", 100: "end"}[percent])
    caption = f"placement density, {bin_x:g} x {bin_y:g} um bins"
    drawing.text(x + bar_width / 2, row_2 + 14, caption, size=SMALL_SIZE, anchor="middle")
    x += max(bar_width, text_width(caption, SMALL_SIZE)) + 24

    def entry(style, label, column_x, row_y):
        if style == "macro":
            drawing.rectangle(column_x, row_y - 6, column_x + 20, row_y + 4, MACRO_FILL, MACRO_LINE)
        else:
            colour, opacity = STRAP_STYLES[style]
            for offset in (3, 9, 15):
                drawing.line(column_x + offset, row_y - 6, column_x + offset, row_y + 4, colour,
                             min(1.0, opacity * 1.8))
        drawing.text(column_x + 26, row_y + 3, label, size=SMALL_SIZE)
        return 26 + text_width(label, SMALL_SIZE)

    def widths(style):
        return ", ".join(f"{width:g}" for width in sorted(strap_widths.get(style, ())))

    def nets(style):
        return " and ".join(sorted(strap_nets.get(style, ())))

    sizes = ", ".join(sorted({re.sub(r".*_(\d+x\d+)_.*", r"\1", master) for _, master, _ in shapes["macro"]}))
    used = entry("macro", f"SRAM macros ({len(shapes['macro'])}, {sizes})", x, row_1)
    used = max(used, entry("TopMetal1", f"TopMetal1 {nets('TopMetal1')} straps ({strap_counts.get('TopMetal1', 0)}, "
                                        f"{widths('TopMetal1')} um)", x, row_2))
    x += used + 24
    used = entry("Metal5", f"Metal5 straps over the cells ({widths('Metal5')} um)", x, row_1)
    used = max(used, entry("Metal5 SRAM", f"Metal5 grid over the SRAMs ({widths('Metal5 SRAM')} um)", x, row_2))
    x += used + 24
    if strap_counts.get("TopMetal2"):
        entry("TopMetal2", f"TopMetal2 straps ({strap_counts['TopMetal2']})", x, row_1)
    else:
        drawing.text(x, row_1 + 3, "no TopMetal2 in the block", size=SMALL_SIZE)
    drawing.text(x, row_2 + 3, "Metal1 rails and signal wires not drawn", size=SMALL_SIZE)

    overlay_file = args.work_dir / "floorplan_overlay.mvg"
    overlay_file.write_text(f"viewbox 0 0 {WIDTH} {height}\n" + "\n".join(drawing.commands) + "\n")

    # COMPOSE
    subprocess.run(
        ["convert", "-size", f"{WIDTH}x{height}", f"xc:{BACKGROUND}",
         "-fill", DIE_FILL, "-draw", "rectangle %.2f,%.2f %.2f,%.2f" % die_px,
         str(raster_file), "-geometry", f"+{raster_x0}+{raster_y0}", "-composite",
         "-background", "none", f"mvg:{overlay_file}", "-geometry", "+0+0", "-composite",
         "-alpha", "off", "-depth", "8", "-dither", "None", "-colors", "256", "-strip", str(args.output)],
        check=True)


if __name__ == "__main__":
    main()
