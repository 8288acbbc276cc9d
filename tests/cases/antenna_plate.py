# Metal plate on one SRAM input net, and the strict antenna report read against it:
#   antenna_plate.py plate GDS TOPCELL DEF INSTANCE PIN OUT_GDS OUT_JSON
#   antenna_plate.py report LYRDB PLATE_JSON
import json
import os
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
SRAM_LEF = os.path.join(KIT, "libs.ref/sg13g2_sram/lef")
RULES = os.path.join(KIT, "libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")

LAYERS = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
          "Via3": (49, 0), "Metal4": (50, 0)}
STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"]

TRACE_REACH = 40.0     # um around the pin in which its stub must close
PLATE_REACH = 120.0    # um along the macro edge on either side of the pin
PLATE_DEPTH = 5.5      # um out from the macro edge, inside the 6 um halo
CLEARANCE = 0.3        # um from any other shape on the plate layer
MARGIN = 10.0          # the plate must exceed the metal ratio limit by this factor


def stop(message):
    print(f"antenna plate: {message}")
    sys.exit(1)


# DEF AND LEF
def read_def(def_file, instance, pin):
    place = None
    net = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    connection = f"( {instance} {pin} )"
    units = 1000
    section = None
    current = None
    with open(def_file) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif section == "COMPONENTS" and instance in line:
                found = component.match(line)
                if found and found.group(1) == instance:
                    place = (found.group(2), int(found.group(3)) / units, int(found.group(4)) / units, found.group(5))
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1]
                if connection in line:
                    net = current
                    break
    if place is None:
        stop(f"no placement of {instance} in {def_file}")
    if net is None:
        stop(f"no net on {instance}/{pin} in {def_file}")
    return place, net


def read_lef(macro, pin):
    lef_file = os.path.join(SRAM_LEF, f"{macro}.lef")
    if not os.path.isfile(lef_file):
        stop(f"no LEF view {lef_file}")
    size = None
    rect = None
    gate_area = None
    layer = None
    inside_pin = False
    with open(lef_file) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                inside_pin = words[1] == pin
            elif inside_pin and words[0] == "ANTENNAGATEAREA":
                gate_area = float(words[1])
            elif inside_pin and words[0] == "LAYER":
                layer = words[1]
            elif inside_pin and words[0] == "RECT" and rect is None:
                rect = (layer, [float(value) for value in words[1:5]])
            elif inside_pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                inside_pin = False
    if size is None or rect is None or gate_area is None:
        stop(f"no size, shape or gate area of {macro}/{pin} in {lef_file}")
    return size, rect, gate_area


def placed_box(origin_x, origin_y, orient, size, box):
    width, height = size
    x0, y0, x1, y1 = box
    if orient == "N":
        corners = (x0, y0, x1, y1)
    elif orient == "FS":
        corners = (x0, height - y1, x1, height - y0)
    elif orient == "S":
        corners = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FN":
        corners = (width - x1, y0, width - x0, y1)
    else:
        stop(f"orientation {orient} is not handled")
    return db.DBox(origin_x + corners[0], origin_y + corners[1], origin_x + corners[2], origin_y + corners[3])


# PLATE
def plate(gds, topcell, def_file, instance, pin, out_gds, out_json):
    (macro, origin_x, origin_y, orient), net = read_def(def_file, instance, pin)
    size, (pin_layer, pin_rect), gate_area = read_lef(macro, pin)
    macro_box = placed_box(origin_x, origin_y, orient, size, (0, 0, size[0], size[1]))
    pin_box = placed_box(origin_x, origin_y, orient, size, pin_rect)
    if pin_layer != "Metal2":
        stop(f"{instance}/{pin} is on {pin_layer}, the trace starts on Metal2")

    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(topcell)
    if top is None:
        stop(f"no top cell {topcell} in {gds}")
    dbu = layout.dbu

    def region(name, box):
        index = layout.find_layer(*LAYERS[name])
        if index is None:
            stop(f"no {name} in {gds}")
        shapes = db.Region(top.begin_shapes_rec_touching(index, box.to_itype(dbu)))
        return (shapes & db.Region(box.to_itype(dbu))).merged()

    # Stub of the net outside the macro, traced from the pin up to Metal4
    center = pin_box.center()
    window = db.DBox(center.x - TRACE_REACH, center.y - TRACE_REACH, center.x + TRACE_REACH, center.y + TRACE_REACH)
    outside = db.Region(window.to_itype(dbu)) - db.Region(macro_box.to_itype(dbu))
    shapes = {name: region(name, window) & outside for name in STACK}
    stub = {name: db.Region() for name in STACK}
    stub["Metal2"] = shapes["Metal2"].interacting(db.Region(pin_box.enlarged(0.01, 0.01).to_itype(dbu)))
    while True:
        count = sum(part.count() for part in stub.values())
        for position, name in enumerate(STACK):
            grown = stub[name].dup()
            for neighbour in STACK[max(position - 1, 0):position + 2]:
                grown += shapes[name].interacting(stub[neighbour])
            stub[name] = grown.merged()
        if sum(part.count() for part in stub.values()) == count:
            break

    # The stub must close inside the window and climb without a cell below it, so that up to Metal4 the net's part
    # on the SRAM holds the SRAM's gates and no driver diffusion.
    border = db.Region(window.to_itype(dbu)) - db.Region(window.enlarged(-0.05, -0.05).to_itype(dbu))
    for name in STACK:
        if not stub[name].interacting(border).is_empty():
            stop(f"the stub of {net} on {name} leaves the {2 * TRACE_REACH:.0f} um window around the pin")
    if stub["Metal2"].is_empty():
        stop(f"no Metal2 wire on {instance}/{pin} in {gds}")
    if not stub["Via1"].is_empty():
        stop(f"the stub of {net} goes down to Metal1 near the pin")
    plate_layer = next((name for name in ("Metal4", "Metal3", "Metal2") if not stub[name].is_empty()), None)

    # Free area along the macro edge on the plate layer
    if abs(pin_box.bottom - macro_box.bottom) < 1e-3:
        bottom, top_edge = macro_box.bottom - PLATE_DEPTH, macro_box.bottom - 0.25
    elif abs(pin_box.top - macro_box.top) < 1e-3:
        bottom, top_edge = macro_box.top + 0.25, macro_box.top + PLATE_DEPTH
    else:
        stop(f"{instance}/{pin} is not on the north or south edge of the macro")
    left = max(center.x - PLATE_REACH, macro_box.left)
    right = min(center.x + PLATE_REACH, macro_box.right)
    area_box = db.DBox(left, bottom, right, top_edge)
    neighbours = region(plate_layer, area_box.enlarged(1.0, 1.0)).not_interacting(stub[plate_layer])
    free = (db.Region(area_box.to_itype(dbu)) - neighbours.sized(int(round(CLEARANCE / dbu)))).merged()
    shape = free.interacting(stub[plate_layer])
    if shape.is_empty():
        stop(f"no free {plate_layer} beside the stub of {net}")
    plate_area = shape.area() * dbu * dbu

    limit = json.load(open(RULES))["drc_rules"]["Ant_b"]
    ratio = plate_area / gate_area
    if ratio < MARGIN * limit:
        stop(f"a plate of {plate_area:.1f} um2 gives a ratio of {ratio:.0f}, under {MARGIN:.0f} times {limit}")

    plate_box = shape.bbox().to_dtype(dbu)
    top.shapes(layout.layer(*LAYERS[plate_layer])).insert(shape)
    layout.write(out_gds)
    record = {"net": net, "instance": instance, "pin": pin, "macro": macro, "layer": plate_layer,
              "plate_area": round(plate_area, 2), "gate_area": gate_area, "ratio": round(ratio), "limit": limit,
              "plate_box": [plate_box.left, plate_box.bottom, plate_box.right, plate_box.top],
              "macro_box": [round(edge, 3) for edge in (macro_box.left, macro_box.bottom, macro_box.right,
                                                        macro_box.top)]}
    with open(out_json, "w") as text:
        json.dump(record, text, indent=1)
    print(f"antenna plate: {plate_area:.1f} um2 of {plate_layer} ({plate_box}) on {net} at "
          f"{instance}/{pin}, ratio {ratio:.0f} against {limit} for {gate_area} um2 of gate")


# REPORT
def report(lyrdb, plate_json):
    record = json.load(open(plate_json))
    macro_box = db.DBox(*record["macro_box"])
    database = rdb.ReportDatabase("")
    try:
        database.load(lyrdb)
    except RuntimeError as error:
        stop(f"unreadable report {lyrdb}: {error}")

    # Items in a child cell are carried to the top through the cell's references
    placements = {}

    def to_top(cell):
        if cell.rdb_id() in placements:
            return placements[cell.rdb_id()]
        references = list(cell.each_reference())
        if not references:
            found = [db.DCplxTrans()]
        else:
            found = []
            for reference in references:
                parent = database.cell_by_id(reference.parent_cell_id)
                found += [outer * reference.trans for outer in to_top(parent)]
        placements[cell.rdb_id()] = found
        return found

    # Every item must be a gate inside the SRAM whose ratio comes from the plate
    fired = {}
    foreign = []
    largest = 0.0
    for item in database.each_item():
        category = database.category_by_id(item.category_id()).name()
        cell = database.cell_by_id(item.cell_id())
        values = list(item.each_value())
        ratio = max([value.float() for value in values if value.is_float()], default=0.0)
        largest = max(largest, ratio)
        for value in values:
            if value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_box():
                box = value.box()
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
            else:
                continue
            for trans in to_top(cell):
                placed = trans * box
                fired.setdefault(category, []).append(placed)
                if not macro_box.contains(placed.center()) or ratio < 0.5 * record["ratio"]:
                    foreign.append(f"{category} at {placed} with ratio {ratio:.0f}")
    name = f"{record['net']} ({record['instance']}/{record['pin']}, {record['plate_area']} um2 of {record['layer']}, " \
           f"ratio {record['ratio']} against {record['limit']})"
    rules = ", ".join(f"{category} {len(boxes)}" for category, boxes in sorted(fired.items()))
    if not fired:
        stop(f"no item for {name}")
    if foreign:
        stop(f"{len(foreign)} items not on the plated net, first {foreign[0]}")
    if f"Ant.b_{record['layer']}" not in fired:
        stop(f"plate on {name}, but no Ant.b_{record['layer']} item: {rules}")
    first = fired[f"Ant.b_{record['layer']}"][0]
    print(f"antenna plate: {name} rejected by {rules}, largest ratio {largest:.0f}, gates at {first} inside "
          f"{record['instance']}")

if __name__ == "__main__":
    if len(sys.argv) == 9 and sys.argv[1] == "plate":
        plate(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "report":
        report(*sys.argv[2:])
    else:
        stop("usage: antenna_plate.py plate GDS TOPCELL DEF INSTANCE PIN OUT_GDS OUT_JSON | report LYRDB PLATE_JSON")
