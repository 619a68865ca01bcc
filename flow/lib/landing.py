# Spare output landings

import os
import sys
import time
from collections import defaultdict

import odb
import openroad
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wires import wire_patches, wire_shapes  # noqa: E402

build_dir = os.environ.get("FLOW_BUILD", "build/pimc")
started = time.time()
sys.stdout.reconfigure(line_buffering=True)


def log(message):
    print(f"[flow] {message}")


# Load the antenna stage's database with the physical views only
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/lib/load.tcl; source flow/$block_name/landing.tcl; read_physical_views")
design.evalTclString(f"read_db {build_dir}/5_4_antenna.odb")
block = openroad.get_db_block()
db_tech = tech.getDB().getTech()
spare_prefix = design.evalTclString("set spare_prefix")
via_names = design.evalTclString("set landing_vias").split()
li1_enclosure = round(float(design.evalTclString("set landing_li1_enclosure")) * block.getDbUnitsPerMicron())
li1 = db_tech.findLayer("li1")
met1 = db_tech.findLayer("met1")
mcon = db_tech.findLayer("mcon")
met1_spacing = met1.getSpacing()
mcon_spacing = mcon.getSpacing()
met1_area = round(met1.getArea() * block.getDbUnitsPerMicron() ** 2)
manufacturing_grid = db_tech.getManufacturingGrid()
log(f"read {build_dir}/5_4_antenna.odb: met1 spacing {met1_spacing}, area {met1_area}, mcon spacing {mcon_spacing}")


def is_scan_flop(master):
    return master.findMTerm("SCD") is not None and master.findMTerm("SCE") is not None


# List the spare gate outputs that A0's logic leaves open
targets = []
for inst in block.getInsts():
    name = inst.getName()
    parts = name.split("_")
    if len(parts) != 3 or parts[0] != spare_prefix or not parts[2].isdigit() or is_scan_flop(inst.getMaster()):
        continue
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is None:
            targets.append(iterm)
log(f"{len(targets)} open spare gate outputs")
if not targets:
    sys.exit("[flow] ERROR no open spare gate output found")

# Index the neighbourhood of every target in square buckets
BUCKET = 5000
wanted = set()
for iterm in targets:
    box = iterm.getInst().getBBox()
    for bucket_x in range((box.xMin() - BUCKET) // BUCKET, (box.xMax() + BUCKET) // BUCKET + 1):
        for bucket_y in range((box.yMin() - BUCKET) // BUCKET, (box.yMax() + BUCKET) // BUCKET + 1):
            wanted.add((bucket_x, bucket_y))
obstacles = {"met1": defaultdict(list), "mcon": defaultdict(list), "met2": defaultdict(list)}


def add_obstacle(layer, x0, y0, x1, y1):
    if layer not in obstacles:
        return
    for bucket_x in range(x0 // BUCKET, x1 // BUCKET + 1):
        for bucket_y in range(y0 // BUCKET, y1 // BUCKET + 1):
            if (bucket_x, bucket_y) in wanted:
                obstacles[layer][(bucket_x, bucket_y)].append((x0, y0, x1, y1))


def add_via(via, x, y):
    for box in via.getBoxes():
        add_obstacle(box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())


# Collect met1 and mcon shapes: routed wires, supply wiring, and the pins and obstructions of the cells
shapes = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is not None:
        for item in wire_shapes(wire):
            if item.isVia():
                add_via(item.getTechVia() or item.getVia(), *item.getViaXY())
            else:
                add_obstacle(item.getTechLayer().getName(), item.xMin(), item.yMin(), item.xMax(), item.yMax())
            shapes += 1
        for patch in wire_patches(wire):
            add_obstacle(*patch)
            shapes += 1
    for special in net.getSWires():
        for sbox in special.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                add_via(via, *sbox.getViaXY())
            else:
                add_obstacle(sbox.getTechLayer().getName(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
            shapes += 1
for inst in block.getInsts():
    box = inst.getBBox()
    if not any((bucket_x, bucket_y) in wanted for bucket_x in range(box.xMin() // BUCKET, box.xMax() // BUCKET + 1)
               for bucket_y in range(box.yMin() // BUCKET, box.yMax() // BUCKET + 1)):
        continue
    for iterm in inst.getITerms():
        for layer, rect in iterm.getGeometries():
            add_obstacle(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
    # Turn each obstruction by the instance's orientation; the bindings offer no transform of a rectangle
    width, height = inst.getMaster().getWidth(), inst.getMaster().getHeight()
    orient = inst.getOrient()
    for obstruction in inst.getMaster().getObstructions():
        layer = obstruction.getTechLayer()
        if layer is None or layer.getName() not in obstacles:
            continue
        xs = (obstruction.xMin(), obstruction.xMax())
        ys = (obstruction.yMin(), obstruction.yMax())
        if orient in ("MY", "R180"):
            xs = (width - xs[1], width - xs[0])
        if orient in ("MX", "R180"):
            ys = (height - ys[1], height - ys[0])
        if orient not in ("R0", "MX", "MY", "R180"):
            sys.exit(f"[flow] ERROR {inst.getName()} stands in orientation {orient}")
        add_obstacle(layer.getName(), box.xMin() + xs[0], box.yMin() + ys[0], box.xMin() + xs[1], box.yMin() + ys[1])
log(f"indexed {shapes} wiring shapes near the spares after {time.time() - started:.0f} s")


def nearby(layer, box, reach):
    found = []
    for bucket_x in range((box[0] - reach) // BUCKET, (box[2] + reach) // BUCKET + 1):
        for bucket_y in range((box[1] - reach) // BUCKET, (box[3] + reach) // BUCKET + 1):
            found.extend(obstacles[layer].get((bucket_x, bucket_y), ()))
    return found


def gap(first, second):
    return max(second[0] - first[2], first[0] - second[2], second[1] - first[3], first[1] - second[3])


def covered(box, rects):
    pieces = [box]
    for x0, y0, x1, y1 in rects:
        left = []
        for a0, b0, a1, b1 in pieces:
            if a1 <= x0 or a0 >= x1 or b1 <= y0 or b0 >= y1:
                left.append((a0, b0, a1, b1))
                continue
            if a0 < x0:
                left.append((a0, b0, x0, b1))
            if a1 > x1:
                left.append((x1, b0, a1, b1))
            if b0 < y0:
                left.append((max(a0, x0), b0, min(a1, x1), y0))
            if b1 > y1:
                left.append((max(a0, x0), y1, min(a1, x1), b1))
        pieces = left
    return not pieces


def on_grid(value):
    return value // manufacturing_grid * manufacturing_grid


# Shape each landing: the via, and its met1 pad grown to the minimum area along its longer side (on both
# sides or one), or to a square
def grown(pad, axis, low, high):
    grown = list(pad)
    grown[axis] -= low
    grown[axis + 2] += high
    return tuple(grown)


def ceil_grid(value):
    return -(-value // manufacturing_grid) * manufacturing_grid


landing_shapes = []
for name in via_names:
    via = db_tech.findVia(name)
    if via is None:
        sys.exit(f"[flow] ERROR no via {name} in the technology")
    boxes = {box.getTechLayer().getName(): box for box in via.getBoxes()}
    cut = boxes["mcon"]
    pad = (boxes["met1"].xMin(), boxes["met1"].yMin(), boxes["met1"].xMax(), boxes["met1"].yMax())
    width, height = pad[2] - pad[0], pad[3] - pad[1]
    long_axis, long_side, short_side = (0, width, height) if width >= height else (1, height, width)
    pads = [pad]
    if width * height < met1_area:
        extra = ceil_grid(-(-met1_area // short_side) - long_side)
        half = ceil_grid(-(-extra // 2))
        side = ceil_grid(-(-met1_area // long_side))
        pads = [grown(pad, long_axis, half, half), grown(pad, long_axis, extra, 0), grown(pad, long_axis, 0, extra),
                grown(pad, 1 - long_axis, ceil_grid(-(-(side - short_side) // 2)), ceil_grid(-(-(side - short_side) // 2)))]
    for shape in pads:
        landing_shapes.append((via, (cut.xMin(), cut.yMin(), cut.xMax(), cut.yMax()), shape))

# Room for a via up to met2 on the pad's point lets a respin reach the pad from above
access_via = db_tech.findVia(design.evalTclString("set landing_access_via"))
if access_via is None:
    sys.exit("[flow] ERROR no access via in the technology")
access_boxes = {box.getTechLayer().getName(): (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                for box in access_via.getBoxes() if box.getTechLayer().getName() in ("met1", "met2")}
met2_spacing = db_tech.findLayer("met2").getSpacing()

met1_tracks = block.findTrackGrid(met1).getGridY()


def track_rows(low, high):
    return [y for y in met1_tracks if low <= y <= high]


def clear(layer, box, spacing):
    for other in nearby(layer, box, 2 * spacing):
        wide = min(other[2] - other[0], other[3] - other[1]) >= 3000
        if gap(box, other) < (2 * spacing if wide else spacing):
            return False
    return True


# Test a landing at a point: the cut enclosed by the pin's li1, its pad and cut clear of every other shape,
# and where asked, room for the access via
def legal(point, shape, rects, access):
    x, y = point
    via, cut, pad = shape
    cut_box = (x + cut[0], y + cut[1], x + cut[2], y + cut[3])
    across = (cut_box[0] - li1_enclosure, cut_box[1], cut_box[2] + li1_enclosure, cut_box[3])
    along = (cut_box[0], cut_box[1] - li1_enclosure, cut_box[2], cut_box[3] + li1_enclosure)
    if not covered(cut_box, rects) or not (covered(across, rects) or covered(along, rects)):
        return "li1 enclosure"
    pad_box = (x + pad[0], y + pad[1], x + pad[2], y + pad[3])
    if not clear("met1", pad_box, met1_spacing):
        return "met1 spacing"
    for other in nearby("mcon", cut_box, mcon_spacing):
        if gap(cut_box, other) < mcon_spacing:
            return "mcon spacing"
    if access:
        for layer, spacing in (("met1", met1_spacing), ("met2", met2_spacing)):
            box = access_boxes[layer]
            if not clear(layer, (x + box[0], y + box[1], x + box[2], y + box[3]), spacing):
                return "access via"
    return ""


# Try points on the met1 tracks first, nearest the pin's centre, and then the edges of its rectangles
def candidates(rects):
    half_cut = (landing_shapes[0][1][2] - landing_shapes[0][1][0]) // 2
    xs, ys = set(), set()
    for x0, y0, x1, y1 in rects:
        for reach in (half_cut, half_cut + li1_enclosure):
            xs.update({on_grid((x0 + x1) // 2), x0 + reach, x1 - reach})
            ys.update({on_grid((y0 + y1) // 2), y0 + reach, y1 - reach})
    low_y = min(rect[1] for rect in rects)
    high_y = max(rect[3] for rect in rects)
    tracks = set(track_rows(low_y, high_y))
    ys |= tracks
    centre_x = (min(rect[0] for rect in rects) + max(rect[2] for rect in rects)) // 2
    centre_y = (low_y + high_y) // 2
    points = [(x, y) for x in xs for y in ys]
    return sorted(points, key=lambda point: (point[1] not in tracks, abs(point[0] - centre_x) + abs(point[1] - centre_y),
                                             point))


# Land each output on the first legal point, as a one-pin net with the via and its pad
landed = defaultdict(int)
reachable = 0
unlanded = []
for iterm in sorted(targets, key=lambda iterm: (iterm.getInst().getName(), iterm.getMTerm().getName())):
    inst = iterm.getInst()
    pin = iterm.getMTerm().getName()
    rects = [(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()) for layer, rect in iterm.getGeometries()
             if layer.getName() == "li1"]
    reasons = defaultdict(int)
    found = None
    for access in (True, False):
        for point in candidates(rects):
            for shape in landing_shapes:
                reason = legal(point, shape, rects, access)
                if not reason:
                    found = (point, shape, access)
                    break
                reasons[reason] += 1
            if found:
                break
        if found:
            break
    if not found:
        why = ", ".join(f"{count} on {reason}" for reason, count in sorted(reasons.items()))
        log(f"WARNING {inst.getName()}/{pin} ({inst.getMaster().getName()}) has no legal landing: {why}")
        odb.dbStringProperty.create(inst, "spare_landing", f"none on {pin}: {why}")
        unlanded.append(f"{inst.getName()}/{pin}")
        continue
    (x, y), (via, cut, pad), access = found
    reachable += access
    net = odb.dbNet.create(block, f"{inst.getName()}_{pin}_landing")
    net.setSigType("SIGNAL")
    held = inst.isDoNotTouch()
    inst.setDoNotTouch(False)
    iterm.connect(net)
    inst.setDoNotTouch(held)
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(li1, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addTechVia(via)
    encoder.newPath(met1, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addRect(*pad)
    encoder.end()
    net.setDoNotTouch(True)
    add_obstacle("met1", x + pad[0], y + pad[1], x + pad[2], y + pad[3])
    add_obstacle("mcon", x + cut[0], y + cut[1], x + cut[2], y + cut[3])
    landed[inst.getMaster().getName()] += 1

# Report the counts and the outputs left open, which no ECO may take
# Each open one is marked on its instance, so that the floorplan check can tell it from a lost landing.
for master, count in sorted(landed.items()):
    log(f"landed {master:28s} {count:5d}")
with open(f"{build_dir}/reports/5_5_landing_open.txt", "w") as report:
    report.write("".join(f"{name}\n" for name in unlanded))
log(f"{sum(landed.values())} spare outputs landed, {reachable} of them with room for a via to met2, "
    f"{len(unlanded)} without a legal landing "
    f"(listed in {build_dir}/reports/5_5_landing_open.txt)")
design.evalTclString(f"save_stage 5_5_landing")
log(f"landing stage took {time.time() - started:.0f} s")
