# Spare cells
#
# usage: openroad -python -exit flow/common/spares.py insert LEVEL IN.odb OUT.odb REPORT
#
# The plan is spares.json beside this file (Floorplan, section Spare cells).

import collections
import json
import os
import re
import sys

from openroad import Design, Tech  # before odb, or readDb crashes
import odb

PLAN_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "spares.json")

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
NOT_LOGIC = re.compile(r"^(TIE|TAPCELL|FILLER|DECAP)")
# Cells that the flow adds on ports and scan paths, which belong to no unit
PORT_CELLS = re.compile(r"^(input|output)\d+$|^scan_(in|out)_(buffer|gate)\d+$")
CONTROL_PINS = {"CLK", "SE", "SI"}
SYNTHESIS_GATE = re.compile(r"^_\d+_$")


def load_plan(level, path=PLAN_FILE):
    with open(path) as handle:
        plan = json.load(handle)
    if level not in plan["levels"]:
        raise SystemExit(f"spares: no plan for level {level} in {path}")
    return plan, plan["levels"][level]


def plain_name(inst):
    return inst.getName().replace("\\", "")


def in_unit(name, units):
    return any(name.startswith(unit + ".") or name.startswith(unit + "/") for unit in units)


def in_other_unit(name, units):
    """A cell that its name places in a unit other than the region's (the partition keeps its
    units' names; the top's synthesis names only registers)."""
    if "/" in name:
        return not in_unit(name, units)
    return False


def is_spare(inst, prefix):
    return plain_name(inst).startswith(prefix)


def centre(inst, dbu):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def made_by_synthesis(inst):
    """Synthesis names its gates _N_; the flow's repairs, trees and port cells have names of
    their own, and a cone passes through them without counting them."""
    return SYNTHESIS_GATE.match(plain_name(inst).split("/")[-1]) is not None


def region_cells(block, units, prefix):
    """The region's registers by name and the synthesized gates of their fan-in cones."""
    registers = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_spare(inst, prefix):
            continue
        if SEQUENTIAL.match(master.getName()) and in_unit(plain_name(inst), units):
            registers.append(inst)
    cells = {inst.getId(): inst for inst in registers}
    pending = list(registers)
    while pending:
        inst = pending.pop()
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or iterm.getMTerm().getName() in CONTROL_PINS:
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() not in ("SIGNAL", "RESET", "SCAN"):
                continue
            for driver in net.getITerms():
                if not driver.isOutputSignal():
                    continue
                source = driver.getInst()
                master = source.getMaster()
                if (source.getId() in cells or master.isBlock() or SEQUENTIAL.match(master.getName())
                        or NOT_LOGIC.match(master.getName()) or PORT_CELLS.match(plain_name(source))
                        or is_spare(source, prefix) or in_other_unit(plain_name(source), units)):
                    continue
                cells[source.getId()] = source
                pending.append(source)
    return registers, [inst for inst in cells.values()
                       if SEQUENTIAL.match(inst.getMaster().getName()) or made_by_synthesis(inst)]


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def split(points, count):
    """k-centre split in Manhattan distance: farthest-point seeds, then minimax refinement."""
    points = sorted(points)
    mean = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    centres = [min(points, key=lambda p: manhattan(p, mean))]
    while len(centres) < count:
        centres.append(max(points, key=lambda p: min(manhattan(p, c) for c in centres)))
    for _ in range(30):
        groups = [[] for _ in centres]
        for p in points:
            groups[min(range(len(centres)), key=lambda k: manhattan(p, centres[k]))].append(p)
        moved = []
        for group, old in zip(groups, centres):
            if not group:
                moved.append(old)
                continue
            # The Manhattan minimax centre is the middle of the box in (x + y, x - y)
            u = [p[0] + p[1] for p in group]
            v = [p[0] - p[1] for p in group]
            uc, vc = (min(u) + max(u)) / 2, (min(v) + max(v)) / 2
            moved.append(((uc + vc) / 2, (uc - vc) / 2))
        if moved == centres:
            break
        centres = moved
    return centres


def clock_nets(registers):
    """The nets on the clock pins of the region's registers: the most common, and a second one
    when it clocks at least a fifth of them. Returns the nets and the count of each."""
    counts = collections.Counter()
    nets = {}
    for inst in registers:
        iterm = inst.findITerm("CLK")
        if iterm is not None and iterm.getNet() is not None:
            counts[iterm.getNet().getId()] += 1
            nets[iterm.getNet().getId()] = iterm.getNet()
    if not counts:
        raise SystemExit("spares: the region's registers have no clock net")
    ranked = counts.most_common(2)
    chosen = [nets[ranked[0][0]]]
    if len(ranked) > 1 and ranked[1][1] >= 0.2 * len(registers):
        chosen.append(nets[ranked[1][0]])
    return chosen, {nets[key].getName(): count for key, count in counts.items()}


def clear_of_macros(block, x, y, dbu, margin_um=3.0):
    """Move a point off every macro, with a margin, to the nearest free side."""
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        x0, y0 = box.xMin() / dbu - margin_um, box.yMin() / dbu - margin_um
        x1, y1 = box.xMax() / dbu + margin_um, box.yMax() / dbu + margin_um
        if x0 < x < x1 and y0 < y < y1:
            core = block.getCoreArea()
            options = [(x - x0, x0, y), (x1 - x, x1, y), (y - y0, x, y0), (y1 - y, x, y1)]
            options = [o for o in options if core.xMin() / dbu < o[1] < core.xMax() / dbu
                       and core.yMin() / dbu < o[2] < core.yMax() / dbu]
            _, x, y = min(options)
    return x, y


def insert(level, source, target, report_path):
    plan, level_plan = load_plan(level)
    prefix = plan["prefix"]
    tech = Tech()  # kept: the design needs it alive
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    db = design.getDb()
    dbu = block.getDbUnitsPerMicron()
    if any(is_spare(inst, prefix) for inst in block.getInsts()):
        raise SystemExit(f"spares: {source} already holds spare cells")
    tie_master = db.findMaster(plan["tie"])
    masters = {entry["kind"]: db.findMaster(entry["master"]) for entry in plan["cluster"]}
    for kind, master in list(masters.items()) + [("tie", tie_master)]:
        if master is None:
            raise SystemExit(f"spares: no master for {kind}")
    tie_pin = [m.getName() for m in tie_master.getMTerms() if m.getIoType() == "OUTPUT"][0]
    rows = list(block.getRows())
    site_width = rows[0].getSite().getWidth()
    row_height = rows[0].getSite().getHeight()
    core = block.getCoreArea()

    lines = [f"spares: {level}, plan {PLAN_FILE}"]
    created = []
    for region in level_plan["regions"]:
        registers, cells = region_cells(block, region["units"], prefix)
        if not registers:
            raise SystemExit(f"spares: region {region['name']} has no registers")
        points = [centre(inst, dbu) for inst in cells]
        clocks, clock_counts = clock_nets(registers)
        lines.append(f"region {region['name']}: {len(registers)} registers, {len(cells)} cells, "
                     f"{region['clusters']} clusters, spare flops on "
                     f"{' and '.join(net.getName() for net in clocks)} (registers by clock net: "
                     f"{', '.join(f'{name} {count}' for name, count in sorted(clock_counts.items()))})")
        for index, (cx, cy) in enumerate(split(points, region["clusters"])):
            cx, cy = clear_of_macros(block, cx, cy, dbu)
            members = []
            for entry in plan["cluster"]:
                for number in range(entry["count"]):
                    members.append((entry["kind"], number))
            # Lay the cluster out in rows of about 3.5 um around its centre; legalization follows
            width = 3.5 * dbu
            rows_needed = 3
            x = cx * dbu - width / 2
            y = cy * dbu - row_height * (rows_needed // 2)
            start_x = x
            cluster_name = f"{prefix}{region['name']}_{index}"
            for kind, number in members:
                name = f"{cluster_name}_{kind}_{number}"
                spare = odb.dbInst_create(block, masters[kind], name)
                tie = odb.dbInst_create(block, tie_master, f"{name}_tie")
                for inst in (spare, tie):
                    w = inst.getMaster().getWidth()
                    if x + w > start_x + width:
                        x = start_x
                        y += row_height
                    sx = core.xMin() + round((x - core.xMin()) / site_width) * site_width
                    sy = core.yMin() + round((y - core.yMin()) / row_height) * row_height
                    sx = min(max(sx, core.xMin()), core.xMax() - w)
                    sy = min(max(sy, core.yMin()), core.yMax() - row_height)
                    inst.setLocation(int(sx), int(sy))
                    inst.setPlacementStatus("PLACED")
                    x += w
                net = odb.dbNet_create(block, f"{name}_tie_net")
                tie.findITerm(tie_pin).connect(net)
                for iterm in spare.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    if iterm.getMTerm().getName() == "CLK":
                        iterm.connect(clocks[number % len(clocks)])
                    else:
                        iterm.connect(net)
                created.append((region["name"], index, kind, spare, tie, net))
            lines.append(f"  cluster {cluster_name}: target ({cx:.1f}, {cy:.1f}) um, {len(members)} spares")

    # Legalize the level with the spares in it, then hold the spares where they are. Spare flops
    # stay free of dont_touch until the clock tree stage has connected them (ODB-0370).
    design.evalTclString("detailed_placement")
    design.evalTclString("check_placement -verbose")
    design.evalTclString("global_connect")
    for _, _, kind, spare, tie, net in created:
        spare.setPlacementStatus("FIRM")
        tie.setPlacementStatus("FIRM")
        tie.setDoNotTouch(True)
        net.setDoNotTouch(True)
        if kind != "flop":
            spare.setDoNotTouch(True)

    # Counts by region and kind, and where each cluster ended
    counts = collections.Counter((r, k) for r, _, k, _, _, _ in created)
    kinds = [entry["kind"] for entry in plan["cluster"]]
    lines.append("counts by region: " + " ".join(kinds) + " tie")
    for region in level_plan["regions"]:
        row = [counts[(region["name"], kind)] for kind in kinds]
        lines.append(f"  {region['name']}: {' '.join(str(c) for c in row)} {sum(row)}")
    clusters = collections.defaultdict(list)
    for r, i, _, spare, tie, _ in created:
        clusters[(r, i)] += [centre(spare, dbu), centre(tie, dbu)]
    for (r, i), places in clusters.items():
        xs = [p[0] for p in places]
        ys = [p[1] for p in places]
        lines.append(f"  cluster {prefix}{r}_{i} after legalization: x {min(xs):.1f} to {max(xs):.1f}, "
                     f"y {min(ys):.1f} to {max(ys):.1f} um")
    lines.append(f"spares: {len(created)} spare cells and {len(created)} tie cells placed")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
    with open(report_path, "w") as handle:
        handle.write(text)
    design.writeDb(target)


if __name__ == "__main__":
    if len(sys.argv) != 6 or sys.argv[1] != "insert":
        raise SystemExit("usage: spares.py insert LEVEL IN.odb OUT.odb REPORT")
    insert(*sys.argv[2:])
