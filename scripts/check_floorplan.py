# Floorplan and scan check of a placed level

import json
import os
import re
import sys

import odb

# Targets by level
TARGETS = {
    "viterbi_decoder": {
        "start_utilization_max": 0.64,
        "placed_utilization_max": 0.70,
        "macros": {"fakeram7_64x256": 2},
        "macro_orientations": {"R0", "MY"},
        "macro_halo_um": 2.16,
        "macro_column": True,
        "pin_sides": [(r".*", "north")],
        "pin_order": ["job_", "fetch_", "report_", "scan_", "core_"],
        "centre_pins": ["core_clk"],
        "signal_layers": ("M2", "M7"),
        "supply_pin_layer": "M7",
        "chain_clocks": ["core_clk"] * 4,
        "unscanned_flops": [],
    },
    "hsscch_detector": {
        "start_utilization_max": 0.56,
        "aspect_ratio": 1.6,
        "partition": "viterbi_decoder",
        "decoders": 3,
        "partition_start_utilization_max": 0.64,
        "partition_channel_um": 1.08,
        "bank_row_offset_um": 1.08,
        "placed_utilization_max": 0.70,
        "macros": {"fakeram7_64x21": 8},
        "macro_orientations": {"R0", "MY"},
        "macro_halo_um": 2.16,
        "macro_column": False,
        "pin_sides": [(r"soft[0-9]_", "west"), (r"result_", "east"), (r".*", "north")],
        "pin_order": [],
        "signal_layers": ("M2", "M7"),
        "supply_pin_layer": "M9",
        "chains_per_partition": 4,
        "chain_clocks": ["core_clk"] * 3 + ["reg_clk"],
        "unscanned_flops": [r"u_.*reset_sync.*"],
    },
}

failures = []


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}", flush=True)
    if not ok:
        failures.append(item)


if len(sys.argv) not in (3, 4) or sys.argv[1] not in TARGETS:
    print(f"usage: check_floorplan.py {{{'|'.join(TARGETS)}}} DATABASE [AREA_REPORT]")
    sys.exit(2)
level, path = sys.argv[1], sys.argv[2]
target = TARGETS[level]
print(f"checking {level} in {path}", flush=True)

db = odb.dbDatabase.create()
odb.read_db(db, path)
if db.getChip() is None:
    print(f"FAIL  database: {path} holds no design")
    sys.exit(1)
block = db.getChip().getBlock()
if block.getName() != level:
    print(f"FAIL  database: {path} holds {block.getName()}, not {level}")
    sys.exit(1)
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
layers = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
instances = list(block.getInsts())
partition_master = target.get("partition")
partitions = sorted((inst for inst in instances if inst.getMaster().getName() == partition_master),
                    key=lambda inst: inst.getName())
macros = [inst for inst in instances if inst.getMaster().isBlock() and inst not in partitions]


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu


def microns(value):
    return value / dbu


def layer_within(name, bounds):
    low, high = bounds
    return layers.index(low) <= layers.index(name) <= layers.index(high)


def pin_centre_x(iterms):
    xs = [(iterm.getBBox().xMin() + iterm.getBBox().xMax()) / 2 for iterm in iterms]
    return sum(xs) / len(xs) if xs else None


# Outline and starting utilization
start = odb.dbDoubleProperty.find(block, "start_utilization")
if start is None:
    report(False, "utilization/start", "the floorplan stage recorded no starting utilization")
else:
    report(start.getValue() <= target["start_utilization_max"], "utilization/start",
           f"{100 * start.getValue():.2f}% of the outline at the floorplan, limit {100 * target['start_utilization_max']:.0f}%")
if "aspect_ratio" in target:
    width, height = microns(die.dx()), microns(die.dy())
    ratio = width / height
    report(abs(ratio - target["aspect_ratio"]) <= 0.01 * target["aspect_ratio"], "outline/aspect",
           f"{width:.3f} x {height:.3f} um, {ratio:.3f}:1 with the long side east-west, target {target['aspect_ratio']}:1")

# Starting utilization of each partition, from the top's floorplan report, which
# stands in reports/ beside the database's folder unless it is named
if partitions:
    default_report = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(path))), "reports",
                                  "2_1_floorplan_area.txt")
    area_report = sys.argv[3] if len(sys.argv) == 4 else default_report
    try:
        with open(area_report) as handle:
            text = handle.read()
        cells = float(re.search(r"decoder cells with scan flops: \d+ x ([0-9.]+) um2", text).group(1))
        rams = float(re.search(r"survivor RAMs: \d+ x ([0-9.]+) um2", text).group(1))
    except (OSError, AttributeError):
        report(False, "utilization/partition_start", f"{area_report} gives no partition cell or RAM area")
    else:
        master = partitions[0].getMaster()
        outline = microns(master.getWidth()) * microns(master.getHeight())
        share = (cells + rams) / outline
        report(share <= target["partition_start_utilization_max"], "utilization/partition_start",
               f"{cells:.1f} um2 of cells and {rams:.1f} um2 of RAMs fill {100 * share:.1f}% of the "
               f"{outline:.1f} um2 outline, limit {100 * target['partition_start_utilization_max']:.0f}%")

# Placed utilization: the whole core at the partition, the area free of partitions at the top
placed_area = sum(area(inst.getBBox()) for inst in instances if inst.isPlaced() and inst not in partitions)
free_area = area(core) - sum(area(inst.getBBox()) for inst in partitions)
utilization = placed_area / free_area
report(utilization <= target["placed_utilization_max"], "utilization/placed",
       f"{100 * utilization:.1f}% of the {'core' if not partitions else 'core outside the partitions'} "
       f"({placed_area:.1f} of {free_area:.1f} um2), limit {100 * target['placed_utilization_max']:.0f}%")
unplaced = [inst.getName() for inst in instances if not inst.isPlaced()]
report(not unplaced, "placement/all", f"{len(unplaced)} instances unplaced {unplaced[:3]}")

# Macros: count, orientation, grid and fixed place
counts = {}
for inst in macros:
    counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
report(counts == target["macros"], "macros/count", f"{counts}, expected {target['macros']}")
grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
for inst in macros + partitions:
    name = inst.getName()
    box = inst.getBBox()
    x, y = inst.getLocation()
    report(inst.getOrient() in target["macro_orientations"], f"macros/orientation/{name}",
           f"{inst.getOrient()}, allowed {sorted(target['macro_orientations'])}")
    report(x % grid == 0 and y % grid == 0, f"macros/grid/{name}", f"origin ({x}, {y}) dbu on a {grid} dbu grid")
    report(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin()
           and box.yMax() <= core.yMax(), f"macros/inside/{name}", "within the core")
    report(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"macros/fixed/{name}",
           inst.getPlacementStatus())
for first in macros + partitions:
    for second in macros + partitions:
        if first.getName() < second.getName():
            a, b = first.getBBox(), second.getBBox()
            overlap = a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()
            report(not overlap, f"macros/overlap/{first.getName()}/{second.getName()}", "apart")


def signal_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]


# Survivor RAMs: pins toward the logic, in one column
if not partitions:
    centre_x = (core.xMin() + core.xMax()) / 2
    for inst in macros:
        box = inst.getBBox()
        pin_x = pin_centre_x(signal_pins(inst))
        middle_x = (box.xMin() + box.xMax()) / 2
        facing = pin_x is not None and (pin_x - middle_x) * (centre_x - middle_x) > 0
        report(facing, f"macros/pins_face_logic/{inst.getName()}", "signal pins on the side toward the core centre")
    if target["macro_column"] and macros:
        columns = {inst.getBBox().xMin() for inst in macros}
        report(len(columns) == 1, "macros/column", f"{len(columns)} distinct left edges")

# Partitions: one row on the south edge, apart, ports on their north edge
if partition_master:
    report(len(partitions) == target["decoders"], "partitions/count",
           f"{len(partitions)} {partition_master} copies, expected {target['decoders']}")
if partitions:
    row = sorted(partitions, key=lambda inst: inst.getBBox().xMin())
    south = [inst.getName() for inst in row if inst.getBBox().yMin() != core.yMin()]
    report(not south, "partitions/south_edge", f"{len(row) - len(south)} of {len(row)} stand on the core's south edge {south}")
    edges = [core.xMin()] + [edge for inst in row for edge in (inst.getBBox().xMin(), inst.getBBox().xMax())] + [core.xMax()]
    channels = [microns(edges[index + 1] - edges[index]) for index in range(0, len(edges), 2)]
    report(min(channels) >= target["partition_channel_um"], "partitions/channels",
           f"channels of {min(channels):.3f} to {max(channels):.3f} um at the ends and between copies, "
           f"at least {target['partition_channel_um']} um")
    die_centre = (die.xMin() + die.xMax()) / 2
    for inst in partitions:
        box = inst.getBBox()
        pins = signal_pins(inst)
        off_north = [iterm.getMTerm().getName() for iterm in pins if iterm.getBBox().yMax() != box.yMax()]
        report(bool(pins) and not off_north, f"partitions/ports_north/{inst.getName()}",
               f"{len(pins) - len(off_north)} of {len(pins)} ports on the north edge {off_north[:3]}")

        # the fetch ports lie on the side toward the banks, unless the copy spans the middle
        fetch_x = pin_centre_x([iterm for iterm in pins if iterm.getMTerm().getName().startswith("fetch_")])
        middle_x = (box.xMin() + box.xMax()) / 2
        spans = box.xMin() < die_centre < box.xMax()
        toward = fetch_x is not None and (spans or (fetch_x - middle_x) * (die_centre - middle_x) > 0)
        report(toward, f"partitions/fetch_toward_banks/{inst.getName()}",
               f"{inst.getOrient()}, fetch ports {'around the middle' if spans else 'toward the middle of the die'}")

# Banks: a row flush with the core's north edge, centred, each pair's pins facing each other
banks = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeram7_64x21"),
               key=lambda inst: int(re.search(r"g_bank\\?\[(\d+)\\?\]", inst.getName()).group(1)))
if partitions and banks:
    row_height = block.getRows()[0].getSite().getHeight()
    low = [inst.getName() for inst in banks if core.yMax() - inst.getBBox().yMax() >= row_height]
    report(not low, "banks/north_edge", f"{len(banks) - len(low)} of {len(banks)} within a row of the core's north edge {low}")
    left = min(inst.getBBox().xMin() for inst in banks)
    right = max(inst.getBBox().xMax() for inst in banks)
    offset = microns((left + right) / 2 - (core.xMin() + core.xMax()) / 2)
    report(abs(offset) <= target["bank_row_offset_um"], "banks/centred",
           f"row from {microns(left):.3f} to {microns(right):.3f} um, {offset:+.3f} um from the core's centre, "
           f"at most {target['bank_row_offset_um']} um")
    for index in range(0, len(banks) - 1, 2):
        west, east = sorted(banks[index:index + 2], key=lambda inst: inst.getBBox().xMin())
        west_box, east_box = west.getBBox(), east.getBBox()
        facing = (pin_centre_x(signal_pins(west)) > (west_box.xMin() + west_box.xMax()) / 2
                  and pin_centre_x(signal_pins(east)) < (east_box.xMin() + east_box.xMax()) / 2)
        report(facing, f"banks/pair_facing/{index // 2}",
               f"{west.getName()} {west.getOrient()} and {east.getName()} {east.getOrient()} turn their pins toward each other")

# Keep-outs: no cell inside a macro's halo, and a channel kept along the pin edge
halo = round(target["macro_halo_um"] * dbu)
for macro in macros + partitions:
    box = macro.getBBox()
    ring = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
    inside = [inst.getName() for inst in instances if not inst.getMaster().isBlock() and inst.isPlaced()
              and inst.getBBox().xMin() < ring[2] and ring[0] < inst.getBBox().xMax()
              and inst.getBBox().yMin() < ring[3] and ring[1] < inst.getBBox().yMax()]
    report(not inside, f"keepout/halo/{macro.getName()}",
           f"{len(inside)} cells within {target['macro_halo_um']} um {inside[:3]}")
    rows = [row.getName() for row in block.getRows()
            if row.getBBox().xMin() < ring[2] and ring[0] < row.getBBox().xMax()
            and row.getBBox().yMin() < ring[3] and ring[1] < row.getBBox().yMax()]
    report(not rows, f"keepout/rows/{macro.getName()}", f"{len(rows)} rows enter the halo")
if target["macro_column"] and macros:
    left = min(inst.getBBox().xMin() for inst in macros)
    channels = [blockage for blockage in block.getBlockages() if blockage.isSoft()
                and blockage.getBBox().xMax() == left - halo]
    report(bool(channels), "keepout/pin_channel", f"{len(channels)} soft blockage along the RAMs' pin edge")

# Pins: sides, order and layers
sides = {"north": lambda box: box.yMax() == die.yMax(), "south": lambda box: box.yMin() == die.yMin(),
         "west": lambda box: box.xMin() == die.xMin(), "east": lambda box: box.xMax() == die.xMax()}
positions = []
pin_faults = 0
for bterm in block.getBTerms():
    name = bterm.getName()
    supply = bterm.getSigType() in ("POWER", "GROUND")
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        report(False, f"pins/placed/{name}", "no pin shape")
        pin_faults += 1
        continue
    if supply:
        pin_layers = {box.getTechLayer().getName() for box in boxes}
        report(pin_layers == {target["supply_pin_layer"]}, f"pins/supply_layer/{name}",
               f"{sorted(pin_layers)}, expected {target['supply_pin_layer']}")
        continue
    box = boxes[0]
    side = next(side for pattern, side in target["pin_sides"] if re.match(pattern, name))
    if not sides[side](box):
        report(False, f"pins/side/{name}", f"not on the {side} edge")
        pin_faults += 1
    if sides["south"](box):
        report(False, f"pins/south/{name}", "on the south edge")
        pin_faults += 1
    layer = box.getTechLayer().getName()
    if not layer_within(layer, target["signal_layers"]):
        report(False, f"pins/layer/{name}", f"{layer} outside {target['signal_layers']}")
        pin_faults += 1
    positions.append(((box.xMin() + box.xMax()) / 2, name))
signal_count = len(positions)
report(not pin_faults, "pins/sides_and_layers", f"{signal_count} signal pins checked, {pin_faults} misplaced")
if target["pin_order"]:
    groups = []
    for x, name in sorted(positions):
        if name in target.get("centre_pins", []):
            continue
        group = next((index for index, prefix in enumerate(target["pin_order"]) if name.startswith(prefix)),
                     len(target["pin_order"]))
        groups.append(group)
    report(groups == sorted(groups), "pins/order", f"interfaces along the edge: {' '.join(target['pin_order'])}")
die_box = block.getDieArea()
for name in target.get("centre_pins", []):
    x = next((x for x, pin in positions if pin == name), None)
    offset = None if x is None else abs(x - (die_box.xMin() + die_box.xMax()) / 2) / dbu
    report(offset is not None and offset <= 1.0, f"pins/centre/{name}",
           "no pin" if offset is None else f"{offset:.2f} um from the middle of the edge, limit 1 um")

# Read the spare cell plan for its name prefix and the level's count of spare flops
spare_plan = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common", "spares.json")
try:
    with open(spare_plan) as handle:
        plan_data = json.load(handle)
    spare_prefix = plan_data["prefix"]
    planned_spare_flops = sum(region["clusters"] for region in plan_data["levels"][level]["regions"]) * \
        sum(entry["count"] for entry in plan_data["cluster"] if entry["kind"] == "flop")
except (OSError, ValueError, KeyError) as error:
    print(f"FAIL  scan/spares: the spare cell plan {spare_plan} can't be read ({error})")
    sys.exit(1)


def is_spare(inst):
    return inst.getName().replace("\\", "").startswith(spare_prefix)


# Scan flops, their share and their enable
# Spare flops stay off the chains with SE and SI on their own tie cell, so they are left out of
# the scan items here and judged in scan/spares.
all_flops = [inst for inst in instances if re.match(r"(DFF|SDF|DHL|DLL)", inst.getMaster().getName())]
spare_flops = [inst for inst in all_flops if is_spare(inst)]
flops = [inst for inst in all_flops if not is_spare(inst)]
plain = [inst for inst in flops if not inst.getMaster().getName().startswith("SDF")
         and not any(re.match(pattern, inst.getName()) for pattern in target["unscanned_flops"])]
scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDF")]
report(not plain, "scan/share", f"{len(scan)} of {len(flops)} flops are scan flops, "
       f"{len(plain)} plain outside the allowed list {[inst.getName() for inst in plain[:3]]}, "
       f"{len(spare_flops)} spare flops left out")
async_scan = [inst.getName() for inst in scan if inst.getMaster().findMTerm("RESETN") or inst.getMaster().findMTerm("SETN")]
report(not async_scan, "scan/no_async", f"{len(async_scan)} scan flops with an asynchronous pin")

sources = {}


def source_port(net):
    """The input port that drives a net, through buffers and clock gates, or None."""
    first = net
    if first is not None and first.getId() in sources:
        return sources[first.getId()]
    found = None
    for _ in range(64):
        if net is None:
            break
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            found = ports[0].getName()
            break
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            break
        master = drivers[0].getInst().getMaster().getName()
        if master.startswith("BUF"):
            net = drivers[0].getInst().findITerm("A").getNet()
        elif master.startswith("ICG"):
            net = drivers[0].getInst().findITerm("CLK").getNet()
        else:
            break
    if first is not None:
        sources[first.getId()] = found
    return found


loose = [inst.getName() for inst in scan if source_port(inst.findITerm("SE").getNet()) != "scan_en"]
report(not loose, "scan/enable", f"{len(loose)} scan flops without SE driven from scan_en {loose[:3]}")


def next_hop(net):
    """The SI pins, partition scan inputs and output ports that a net reaches, through
    buffers and the scan-enable gates on the scan outputs."""
    found = []
    nets = [net]
    while nets:
        net = nets.pop()
        found.extend(bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if pin == "SI" or (inst in partitions and pin.startswith("scan_in")):
                found.append(iterm)
            elif master.startswith("BUF") or (master.startswith("AND2") and pin == "A"
                                              and source_port(inst.findITerm("B").getNet()) == "scan_en"):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    nets.append(output)
    return found


def trace(start_net):
    """Follow a chain from a net to its output port; returns (flops, partition pins, end port or None)."""
    members = []
    crossed = []
    net = start_net
    for _ in range(len(all_flops) + len(partitions) * 8 + 1):
        hops = next_hop(net) if net is not None else []
        if len(hops) != 1:
            return members, crossed, None
        if isinstance(hops[0], odb.dbBTerm):
            return members, crossed, hops[0].getName()
        inst = hops[0].getInst()
        if inst in partitions:
            pin = hops[0].getMTerm().getName()
            crossed.append(f"{inst.getName()}/{pin}")
            net = inst.findITerm(pin.replace("scan_in", "scan_out")).getNet()
        else:
            members.append(inst)
            net = inst.findITerm("QN").getNet()
    return members, crossed, None


# Chains: the partitions' own first, in name order, then the level's by clock
plan = [("partition", f"{inst.getName()}/scan_in[{bit}]") for inst in partitions
        for bit in range(target.get("chains_per_partition", 0))]
plan += [("clock", clock) for clock in target["chain_clocks"]]
stitched = [inst for inst in scan if inst.findITerm("SI").getNet() is not None]
visited = set()
if not stitched:
    report(False, "scan/chains", "no chain is stitched")
else:
    lengths = {}
    for chain, (kind, expected) in enumerate(plan):
        port = block.findBTerm(f"scan_in[{chain}]")
        members, crossed, end = trace(port.getNet()) if port else ([], [], None)
        ok = end == f"scan_out[{chain}]"
        if kind == "partition":
            ok = ok and crossed == [expected] and not members
            detail = f"through {' '.join(crossed) or 'no partition'}, {len(members)} top flops"
        else:
            clocks = sorted({str(source_port(inst.findITerm("CLK").getNet())) for inst in members})
            ok = ok and not crossed and clocks == [expected]
            if members and "stage1_reg" in members[-1].getName():
                ok = False
            lengths[chain] = len(members)
            detail = f"{len(members)} flops on {' '.join(clocks) or 'no clock'}, last {members[-1].getName() if members else None}"
        report(ok, f"scan/chain/{chain}", f"scan_in[{chain}] to {end}, {detail}")
        visited.update(inst.getName() for inst in members)
    extra = block.findBTerm(f"scan_in[{len(plan)}]")
    report(extra is None, "scan/chain_count", f"{len(plan)} chains expected")
    chained = [inst for inst in scan if inst.getName() in visited]
    report(len(chained) == len(scan), "scan/chains",
           f"{len(chained)} of {len(scan)} scan flops on the level's chains")
    by_clock = {}
    for chain, length in lengths.items():
        by_clock.setdefault(plan[chain][1], []).append(length)
    for clock, group in sorted(by_clock.items()):
        report(max(group) - min(group) <= 1, f"scan/balance/{clock}", f"lengths {min(group)} to {max(group)}")


def own_tie_net(inst, pin):
    """True when the pin's net is driven by the spare's own tie cell alone."""
    net = inst.findITerm(pin).getNet() if inst.findITerm(pin) else None
    if net is None:
        return False
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    return (len(drivers) == 1 and drivers[0].getName().replace("\\", "") == inst.getName().replace("\\", "") + "_tie"
            and drivers[0].getMaster().getName() == plan_data["tie"] and not list(net.getBTerms()))


# Judge the spare flops: off the chains, SE and SI on their own tie cell, every other flop scanned
on_chain = [inst.getName() for inst in spare_flops if inst.getName() in visited]
loose_spares = [inst.getName() for inst in spare_flops if not (own_tie_net(inst, "SE") and own_tie_net(inst, "SI"))]
enabled = {inst.getName() for inst in scan} - set(loose)
unscanned = [inst.getName() for inst in plain] + [inst.getName() for inst in scan
                                                   if inst.getName() not in visited or inst.getName() not in enabled]
report(not on_chain and not loose_spares and not unscanned and len(spare_flops) == planned_spare_flops, "scan/spares",
       f"{len(spare_flops)} spare flops named {spare_prefix}* (the plan has {planned_spare_flops}), "
       f"{len(on_chain)} on a chain {on_chain[:3]}, {len(loose_spares)} with SE or SI off their own tie net "
       f"{loose_spares[:3]}, {len(unscanned)} other flops unscanned {unscanned[:3]}")

# Routing layers in the flow's settings
settings = {}
config = f"flow/{level}/config.mk"
try:
    with open(config) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
except OSError:
    report(False, "layers/settings", f"{config} can't be read")
low, high = target["signal_layers"]
report(settings.get("MIN_ROUTING_LAYER") == low and settings.get("MAX_ROUTING_LAYER") == high, "layers/settings",
       f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')}, MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, "
       f"expected {low} to {high}")


def wire_layers(wire):
    """Routing layers that a net's wire touches, vias included."""
    found = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            found.update({via.getBottomLayer().getName(), via.getTopLayer().getName()})
        elif operation == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            found.update({via.getBottomLayer().getName(), via.getTopLayer().getName()})
        elif operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                           odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
            found.add(decoder.getLayer().getName())
        operation = decoder.next()
    return {name for name in found if name in layers}


# Signal wires, where the database has any
wired = 0
stray = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    wired += 1
    for name in wire_layers(net.getWire()):
        if not layer_within(name, (low, high)):
            stray.setdefault(name, []).append(net.getName())
report(not stray, "layers/signal_wires",
       f"{wired} wired signal nets, " + (", ".join(f"{len(nets)} on {name} {nets[:2]}" for name, nets in sorted(stray.items()))
                                         if stray else f"all on {low} to {high}"))

# Supply grid
supply_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None and box.getTechLayer().getType() == "ROUTING":
                    supply_layers.add(box.getTechLayer().getName())
top_supply = max(supply_layers, key=layers.index) if supply_layers else None
report(top_supply == target["supply_pin_layer"], "layers/supply",
       f"supply grid reaches {top_supply}, expected {target['supply_pin_layer']}")

print(f"{len(failures)} failed", flush=True)
sys.exit(1 if failures else 0)
