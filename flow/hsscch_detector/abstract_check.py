# Check that a top routed on one abstract of the partition holds with another
#
# usage: openroad -python -exit flow/hsscch_detector/abstract_check.py TOP.odb ROUTING.lef FINAL.lef [OUT.tcl]
#
# The top may be placed and routed on the abstract of the partition's global routes while the
# partition routes, and take its final views from the routed-database repair on. The two
# abstracts must then have the same size and the same pins, and wherever the final abstract
# obstructs a layer that the routing abstract left open, the top's routed wires must leave that
# layer free. The supply grid is not the router's: the DRC of the merged layout judges it.
# Prints PASS or FAIL lines and exits 1 on any failure, or when a file can't be read.
#
# With OUT.tcl it prepares the routed-database repair instead: it writes a Tcl file that puts a
# routing obstruction over each new region of each copy and lists the nets whose wires lie there,
# for the repair to route again, and fails only on a size or pin difference.

import re
import sys

import odb

MACRO = "viterbi_decoder"


def fail(message):
    print("FAIL  " + message)
    sys.exit(1)


def read_lef(path):
    """Size, pin text and obstruction rectangles by layer of the macro"""
    try:
        text = open(path).read()
    except OSError as error:
        fail("abstract %s can't be read: %s" % (path, error))
    macro = re.search(r"^MACRO %s\n(.*?)^END %s" % (MACRO, MACRO), text, re.S | re.M)
    if not macro:
        fail("%s has no macro %s" % (path, MACRO))
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        fail("%s gives no size" % path)
    pins = re.findall(r"^\s*PIN\s.*?^\s*END\s+\S+\s*$", body, re.S | re.M)
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if not pins or not obs:
        fail("%s has no pins or no obstructions" % path)
    layers = {}
    layer = None
    for line in obs.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            layers.setdefault(layer, [])
        elif words[0] == "RECT" and layer is not None:
            layers[layer].append(tuple(float(value) for value in words[1:5]))
        else:
            fail("%s: obstruction line not understood: %s" % (path, line.strip()))
    return (float(size.group(1)), float(size.group(2))), pins, layers


def difference(outer, inner):
    """Parts of rectangle outer that rectangle inner leaves open"""
    ox1, oy1, ox2, oy2 = outer
    ix1, iy1, ix2, iy2 = inner
    if ix2 <= ox1 or ix1 >= ox2 or iy2 <= oy1 or iy1 >= oy2:
        return [outer]
    parts = []
    if ix1 > ox1:
        parts.append((ox1, oy1, ix1, oy2))
    if ix2 < ox2:
        parts.append((ix2, oy1, ox2, oy2))
    x1, x2 = max(ox1, ix1), min(ox2, ix2)
    if iy1 > oy1:
        parts.append((x1, oy1, x2, iy1))
    if iy2 < oy2:
        parts.append((x1, iy2, x2, oy2))
    return parts


def place(rect, inst, dbu, width, height):
    """A rectangle in the partition's microns, in the top's database units"""
    x1, y1, x2, y2 = rect
    orient = inst.getOrient()
    if orient == "R0":
        pass
    elif orient == "MY":
        x1, x2 = width - x2, width - x1
    elif orient == "MX":
        y1, y2 = height - y2, height - y1
    elif orient == "R180":
        x1, x2, y1, y2 = width - x2, width - x1, height - y2, height - y1
    else:
        fail("%s: orientation %s not handled" % (inst.getName(), orient))
    box = inst.getBBox()
    return (box.xMin() + round(x1 * dbu), box.yMin() + round(y1 * dbu),
            box.xMin() + round(x2 * dbu), box.yMin() + round(y2 * dbu))


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: abstract_check.py TOP.odb ROUTING.lef FINAL.lef [OUT.tcl]")
    top, routing_lef, final_lef = sys.argv[1:4]
    prepare = sys.argv[4] if len(sys.argv) == 5 else None
    size, pins, routing = read_lef(routing_lef)
    final_size, final_pins, final = read_lef(final_lef)
    if size != final_size:
        fail("the final abstract is %s x %s um, the routing one %s x %s um" % (final_size + size))
    if pins != final_pins:
        changed = sum(1 for a, b in zip(pins, final_pins) if a != b) + abs(len(pins) - len(final_pins))
        fail("%d pins differ between the abstracts" % changed)
    print("PASS  size and %d pins equal" % len(pins))

    # Regions that the final abstract obstructs and the routing abstract left open
    opened = {}
    for layer, rects in final.items():
        for rect in rects:
            parts = [rect]
            for inner in routing.get(layer, []):
                parts = [piece for part in parts for piece in difference(part, inner)]
            if parts:
                opened.setdefault(layer, []).extend(parts)
    print("obstructions new in the final abstract: %s" % (
        ", ".join("%s %d" % (layer, len(parts)) for layer, parts in sorted(opened.items())) or "none"))

    db = odb.dbDatabase.create()
    if odb.read_db(db, top) is None or db.getChip() is None:
        fail("top database %s can't be read" % top)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    copies = [inst for inst in block.getInsts() if inst.getMaster().getName() == MACRO]
    if not copies:
        fail("%s has no instance of %s" % (top, MACRO))
    regions = {}
    for inst in copies:
        for layer, parts in opened.items():
            for part in parts:
                regions.setdefault(layer, []).append((inst.getName(), place(part, inst, dbu, *size)))

    # Routed wires, vias on both of their layers. The supply grid is drawn from the floorplan,
    # not by the router, and the DRC of the merged layout judges it against the partition's shapes.
    hits = []
    nets = set()

    def test(net, layer, box):
        for name, region in regions.get(layer, []):
            if overlaps(box, region):
                nets.add(net.getName())
                hits.append("%s on %s at (%.3f %.3f) - (%.3f %.3f) in %s's new obstruction" % (
                    net.getName(), layer, box[0] / dbu, box[1] / dbu, box[2] / dbu, box[3] / dbu, name))

    shapes = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            item = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(item):
                    shape = item.shape
                    box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                    shapes += 1
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        layers = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
                    else:
                        layers = [shape.getTechLayer().getName()]
                    for layer in layers:
                        test(net, layer, box)
    if shapes == 0:
        fail("%s holds no wires" % top)
    for hit in hits[:20]:
        print("  " + hit)
    if prepare:
        with open(prepare, "w") as out:
            out.write("# Generated by flow/hsscch_detector/abstract_check.py from %s and %s\n" % (routing_lef, final_lef))
            out.write("set abstract_block [ord::get_db_block]\n")
            out.write("set abstract_tech [ord::get_db_tech]\n")
            for layer, placed in sorted(regions.items()):
                # Routing layers only; the implant layers bar no wire
                if not re.fullmatch(r"M[0-9]+", layer):
                    continue
                for name, region in placed:
                    out.write("odb::dbObstruction_create $abstract_block [$abstract_tech findLayer %s] %d %d %d %d\n"
                              % ((layer,) + region))
            out.write("set abstract_nets {%s}\n" % " ".join("{%s}" % name for name in sorted(nets)))
        print("prepared %s: %d obstructions, %d nets with %d wire shapes in them" % (
            prepare, sum(len(placed) for layer, placed in regions.items() if re.fullmatch(r"M[0-9]+", layer)),
            len(nets), len(hits)))
        return
    if hits:
        fail("%d top wire shapes lie in obstructions that only the final abstract has" % len(hits))
    print("PASS  none of %d top wire shapes lies in the final abstract's new obstructions" % shapes)


main()
