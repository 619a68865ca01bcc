# Respin A1 routing of the changed nets

import os
import sys
import time
from collections import defaultdict

import odb
import openroad
from openroad import Design, Tech

build_dir = os.environ.get("FLOW_BUILD", "build/a1")
connected_def = f"{build_dir}/a1_pruned.def"
routed_def = f"{build_dir}/a1_routed.def"
started = time.time()
sys.stdout.reconfigure(line_buffering=True)


def log(message):
    print(f"[flow] {message}")


# Load the settings and views, then the connected design from its DEF
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/lib/load.tcl; source flow/$block_name/route.tcl; source flow/$block_name/a1.tcl")
design.evalTclString("set_thread_count $a1_thread_count; read_physical_views")
design.evalTclString(f"read_def {connected_def}")
block = openroad.get_db_block()
changed = set()
for listed in ("a1_nets.txt", "a1_reroute.txt", "a1_freed.txt"):
    if listed == "a1_freed.txt" and not os.path.exists(f"{build_dir}/{listed}"):
        continue
    with open(f"{build_dir}/{listed}") as names:
        changed.update(name for name in names.read().split() if name)
log(f"read {connected_def}, {len(changed)} nets to route")


# Walk the shapes of a routed net
def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape.shape


def is_mcon(via):
    return via is not None and via.getName().startswith("L1M1")


# Collect A0's mcons on the changed nets and take their stale wires off
a0_mcons = []
for name in sorted(changed):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"[flow] ERROR no net {name} in {connected_def}")
    if net.isSpecial():
        sys.exit(f"[flow] ERROR {name} is a special net")
    if net.getWire() is not None:
        for item in wire_shapes(net.getWire()):
            if item.isVia() and is_mcon(item.getTechVia()):
                a0_mcons.append((*item.getViaXY(), item.getTechVia(), "wire"))
        odb.dbWire.destroy(net.getWire())
with open(f"{build_dir}/a1_cut_vias.txt") as cut:
    for line in cut:
        if line.strip():
            x, y, name = line.split()
            a0_mcons.append((int(x), int(y), tech.getDB().getTech().findVia(name), "cut"))


# Hold every other routed net as special wiring, so that routing can neither rip nor move it
def hold(net):
    wire = net.getWire()
    special = odb.dbSWire.create(net, "ROUTED")
    count = 0
    for item in wire_shapes(wire):
        if item.isVia():
            x, y = item.getViaXY()
            via = item.getTechVia() or item.getVia()
            odb.dbSBox.create(special, via, x, y, "NONE")
        else:
            odb.dbSBox.create(special, item.getTechLayer(), item.xMin(), item.yMin(),
                              item.xMax(), item.yMax(), "NONE")
        count += 1
    odb.dbWire.destroy(wire)
    net.setSpecial()
    return count


held_nets = 0
held_shapes = 0
for net in block.getNets():
    if net.getName() in changed or net.isSpecial() or net.getWire() is None:
        continue
    held_shapes += hold(net)
    held_nets += 1
log(f"held {held_nets} nets as {held_shapes} special shapes after {time.time() - started:.0f} s")

# Index the signal pins by place, to find the pin under each of A0's mcons
BUCKET = 20000
pins_by_bucket = defaultdict(list)
for inst in block.getInsts():
    box = inst.getBBox()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
            continue
        pin = iterm.getBBox()
        for bucket_x in range(pin.xMin() // BUCKET, pin.xMax() // BUCKET + 1):
            for bucket_y in range(pin.yMin() // BUCKET, pin.yMax() // BUCKET + 1):
                pins_by_bucket[(bucket_x, bucket_y)].append(iterm)


def pin_under(x, y):
    found = []
    for iterm in pins_by_bucket[(x // BUCKET, y // BUCKET)]:
        if any(layer.getName() == "li1" and rect.xMin() <= x <= rect.xMax() and rect.yMin() <= y <= rect.yMax()
               for layer, rect in iterm.getGeometries()):
            found.append(iterm)
    return found


# Keep an A0 mcon only where its li1 square stands outside its pin
# Removing such an mcon would change the li1 mask, so its met1 pad stands in for the pin and the router must
# reach the pin through it. Every other A0 mcon of a changed net is dropped, and the router places new ones
# inside the pins. Kept pads of different nets closer than the met1 spacing are reported, because no route
# can separate them.
kept = []
lost = []
met1 = tech.getDB().getTech().findLayer("met1")
met1_spacing = met1.getSpacing()
taken = {}


def uncovered(box, rects):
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
    return pieces


def via_boxes(via, layer, x, y):
    return [(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
            for box in via.getBoxes() if box.getTechLayer().getName() == layer]


def near_marker(x, y):
    return any(x0 - reach <= x <= x1 + reach and y0 - reach <= y <= y1 + reach for x0, y0, x1, y1 in marker_boxes)


def keep_mcon(x, y, via, origin):
    pins = pin_under(x, y)
    if len(pins) != 1:
        log(f"WARNING A0's mcon at ({x}, {y}) lies on {len(pins)} pins and is not kept")
        lost.append((x, y))
        return
    iterm = pins[0]
    net = iterm.getNet() or taken.get(iterm.getId())
    if net.getName() not in changed:
        sys.exit(f"[flow] ERROR A0's mcon at ({x}, {y}) is on held net {net.getName()}")
    pin_rects = [(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                 for layer, rect in iterm.getGeometries() if layer.getName() == "li1"]
    stands_out = any(uncovered(square, pin_rects) for square in via_boxes(via, "li1", x, y))
    if not stands_out and not (origin == "wire" and near_marker(x, y)):
        return
    term = odb.dbBTerm.create(net, f"a1_mcon_{len(kept)}")
    term.setSigType("SIGNAL")
    term.setIoType("INOUT")
    pin = odb.dbBPin.create(term)
    for pad in via_boxes(via, "met1", x, y):
        odb.dbBox.create(pin, met1, *pad)
    pin.setPlacementStatus("FIRM")
    if iterm.getNet() is not None:
        taken[iterm.getId()] = net
        iterm.disconnect()
    kept.append((net.getName(), x, y, via.getName(), via_boxes(via, "met1", x, y)))


# Markers that earlier rounds left near a pin keep A0's mcons on that net's own pins nearby
# The router then lands where A0 did, beside held wires that its own access points can't clear.
reach = block.getDbUnitsPerMicron()
marker_boxes = []
if os.path.exists(f"{build_dir}/a1_markers.txt"):
    with open(f"{build_dir}/a1_markers.txt") as boxes:
        marker_boxes = [tuple(int(value) for value in line.split()) for line in boxes if line.strip()]

unique = {(x, y, via.getName()): (via, origin) for x, y, via, origin in a0_mcons}
for (x, y, _), (via, origin) in unique.items():
    keep_mcon(x, y, via, origin)
log(f"kept {len(kept)} of {len(unique)} A0 mcons on the changed nets, those whose li1 stands outside the pin "
    f"or near {len(marker_boxes)} earlier markers; {len(lost)} on no single pin")

# Report kept pads of different nets that stand too close
for index, (name, x, y, _, pads) in enumerate(kept):
    for other, other_x, other_y, _, other_pads in kept[index + 1:]:
        if other == name:
            continue
        for a in pads:
            for b in other_pads:
                gap_x = max(b[0] - a[2], a[0] - b[2], 0)
                gap_y = max(b[1] - a[3], a[1] - b[3], 0)
                if max(gap_x, gap_y) < met1_spacing:
                    log(f"WARNING kept pads of {name} at ({x}, {y}) and {other} at ({other_x}, {other_y}) "
                        f"stand {max(gap_x, gap_y)} apart")

# Route the changed nets on met1 to met4 around the held wiring
# Every new mcon must lie inside its pin, because li1 stays as A0 drew it.
design.evalTclString("set_routing_layers -signal $signal_layers")


def route():
    report = f"{build_dir}/reports/a1_drc.rpt"
    design.evalTclString(f"global_route -allow_congestion -congestion_report_file {build_dir}/reports/a1_congestion.rpt")
    design.evalTclString("detailed_route -via_in_pin_bottom_layer li1 -via_in_pin_top_layer li1 "
                         f"-droute_end_iter $a1_route_end_iteration -output_drc {report} -verbose 1")
    log(f"detailed route done after {time.time() - started:.0f} s")
    found = []
    with open(report) as lines:
        for line in lines:
            words = line.split()
            if line.strip().startswith("srcs:"):
                sources = words[1:]
            elif line.strip().startswith("bbox"):
                numbers = [float(value) for value in line.replace("(", " ").replace(")", " ").replace(",", " ").split()
                           if value.replace(".", "", 1).lstrip("-").isdigit()]
                found.append((sources, [round(value * reach) for value in numbers[:4]]))
    return found


# Name the held nets that a marker finds beside a changed net, and note where the marker lies
# A held net can't give way, so a changed net that finds no legal path beside it keeps its marker. The make
# rule then runs this script again with those nets routed too, and with A0's mcons kept near the marker,
# because the router takes no new pin after its first run in a session. Clock nets stay held, so that the
# clock tree keeps A0's wires. Markers left after the last round stop the stage.
route_round = int(os.environ.get("A1_ROUTE_ROUND", "1"))
route_rounds = int(os.environ.get("A1_ROUTE_ROUNDS", "1"))
markers = route()
freed = set()
boxes = set()
for sources, box in markers:
    names = [source.split(":", 1)[1] for source in sources if source.startswith("net:")]
    if not any(name in changed for name in names):
        continue
    boxes.add(tuple(box))
    for name in names:
        net = block.findNet(name)
        if name not in changed and net is not None and net.isSpecial() \
                and net.getSigType() not in ("POWER", "GROUND", "CLOCK"):
            freed.add(name)
new_boxes = boxes - set(marker_boxes)
log(f"{len(markers)} markers, {len(boxes)} places on changed nets, {len(freed)} held nets beside them")
if boxes:
    if route_round >= route_rounds or not (freed or new_boxes):
        for sources, box in markers:
            log(f"ERROR marker left on {' '.join(sources)} at {' '.join(str(value) for value in box)}")
        sys.exit(f"[flow] ERROR {len(markers)} markers left after routing round {route_round} of {route_rounds}")
    with open(f"{build_dir}/a1_freed.txt", "a") as names:
        names.write("".join(f"{name}\n" for name in sorted(freed)))
    with open(f"{build_dir}/a1_markers.txt", "a") as places:
        places.write("".join(" ".join(str(value) for value in box) + "\n" for box in sorted(new_boxes)))
    log(f"wrote {build_dir}/a1_freed.txt and a1_markers.txt, route again with those nets and mcons")
    sys.exit(3)

# Write the routed nets and the mcons that the splice puts back on them
with open(f"{build_dir}/a1_routed_nets.txt", "w") as names:
    names.write("".join(f"{name}\n" for name in sorted(changed)))
with open(f"{build_dir}/a1_kept_vias.txt", "w") as vias:
    vias.write("".join(f"{name} {x} {y} {via}\n" for name, x, y, via, _ in kept))
design.evalTclString(f"write_def {routed_def}")
log(f"wrote {routed_def}, {len(changed)} nets routed, {len(kept)} of A0's mcons kept")
