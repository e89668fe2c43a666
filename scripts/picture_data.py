# Cell units and clock tree of a level, for its pictures
#
# usage: openroad -python -exit scripts/picture_data.py DATABASE JSON

import collections
import json
import os
import re
import sys

import odb

# Legend groups of each level, by the first name in the instance path
GROUPS = {
    "hsscch_detector": [
        ("input units", ["g_carrier"]),
        ("soft-bit banks", ["g_bank"]),
        ("bank crossbar and scheduler", ["u_bank_crossbar", "u_scheduler"]),
        ("report arbiter", ["u_report_arbiter"]),
        ("code selector", ["u_code_selector"]),
        ("CRC checker", ["u_crc_checker"]),
        ("result queue", ["u_result_queue"]),
        ("register block and configuration",
         ["u_register_block", "u_config_sync", "u_config_store", "u_core_reset_sync", "u_reg_reset_sync"]),
    ],
    "viterbi_decoder": [
        ("add-compare-select array", ["u_acs_array"]),
        ("path metric store", ["u_path_metric_store"]),
        ("branch metric unit", ["u_branch_metric"]),
        ("fetch unit and job intake", ["u_fetch_unit", "u_job_intake"]),
        ("survivor memory", ["u_survivor_memory"]),
        ("traceback", ["u_traceback"]),
        ("decoder control and clock gate", ["u_decoder_control", "u_clock_gate"]),
    ],
}

# Nets wider than this carry scan enable, resets and the like, which tie every unit together
PROPAGATION_FANOUT = 24

SPARE_PLAN = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common", "spares.json")

if len(sys.argv) != 3:
    print("usage: picture_data.py DATABASE JSON")
    sys.exit(2)
database, out_path = sys.argv[1], sys.argv[2]

if not os.path.isfile(database):
    print(f"picture_data: {database} not found")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, database)
if db.getChip() is None:
    print(f"picture_data: {database} holds no design")
    sys.exit(1)
block = db.getChip().getBlock()
level = block.getName()
if level not in GROUPS:
    print(f"picture_data: no unit groups for {level}")
    sys.exit(1)
dbu = block.getDbUnitsPerMicron()
print(f"picture_data: read {level} from {database}", flush=True)
try:
    with open(SPARE_PLAN) as handle:
        spare_prefix = json.load(handle)["prefix"]
except (OSError, ValueError, KeyError) as error:
    print(f"picture_data: no spare cell prefix in {SPARE_PLAN} ({error})")
    sys.exit(1)


def microns(box):
    return [round(box.xMin() / dbu, 3), round(box.yMin() / dbu, 3),
            round(box.xMax() / dbu, 3), round(box.yMax() / dbu, 3)]


def centre(box):
    return [round((box.xMin() + box.xMax()) / 2 / dbu, 3), round((box.yMin() + box.yMax()) / 2 / dbu, 3)]


def plain(name):
    return name.replace("\\", "")


# Sort instances into physical cells, spare cells with their tie cells, macros and logic
group_names = [name for name, _ in GROUPS[level]]
group_of_prefix = {prefix: index for index, (_, prefixes) in enumerate(GROUPS[level]) for prefix in prefixes}
instances = list(block.getInsts())
physical = set()
spares = set()
macros = []
logic = []
for inst in instances:
    master = inst.getMaster()
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.isFiller() or master.isEndCap():
        physical.add(inst.getName())
    elif plain(inst.getName()).startswith(spare_prefix):
        spares.add(inst.getName())
    elif master.isBlock():
        macros.append(inst)
    else:
        logic.append(inst)


def group_of_name(name):
    parts = re.split(r"[./]", plain(name))
    if len(parts) < 2:
        return None
    return group_of_prefix.get(re.sub(r"\[\d+\]$", "", parts[0]))


# Find the cells that drive clock nets
clock_nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
clock_net_names = {net.getName() for net in clock_nets}
clock_cells = {}
for net in clock_nets:
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            master = iterm.getInst().getMaster().getName()
            role = "gate" if master.startswith("ICG") else "inverter" if master.startswith(("INV", "CKINV")) else "buffer"
            clock_cells[iterm.getInst().getName()] = role

# Mark inverters hung on a leaf net with nothing on their output as dummy loads
for net in clock_nets:
    for iterm in net.getITerms():
        inst = iterm.getInst()
        name = inst.getName()
        if name in clock_cells or inst.getMaster().isBlock() or inst.getMaster().isSequential():
            continue
        outputs = [other for other in inst.getITerms() if other.isOutputSignal()]
        if all(other.getNet() is None for other in outputs):
            clock_cells[name] = "load"

# Seed units from instance names, then from the names of driven nets
unit = {}
for inst in logic + macros:
    if inst.getName() in clock_cells:
        continue
    group = group_of_name(inst.getName())
    if group is None and not inst.getMaster().isBlock():
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                group = group_of_name(iterm.getNet().getName())
                if group is not None:
                    break
    if group is not None:
        unit[inst.getName()] = group
logic_cells = [inst for inst in logic if inst.getName() not in clock_cells]
named = sum(1 for inst in logic_cells if inst.getName() in unit)
print(f"picture_data: {named} of {len(logic_cells)} cells outside the clock tree named by unit, "
      f"{len(spares)} spare and tie cells ({spare_prefix}*) apart", flush=True)


# Gather the signal connections used to spread units to unnamed cells
def signal_nets(inst, outputs):
    nets = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.isOutputSignal() != outputs or net.getSigType() not in ("SIGNAL", "RESET", "SCAN"):
            continue
        if len(net.getITerms()) > PROPAGATION_FANOUT + 1:
            continue
        nets.append(net)
    return nets


def spread(frontier, backward):
    """Give each unnamed cell the most common unit of its neighbours, one level at a time."""
    added = 0
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for inst in frontier:
            for net in signal_nets(inst, outputs=not backward):
                for iterm in net.getITerms():
                    other = iterm.getInst()
                    name = other.getName()
                    if iterm.isOutputSignal() != backward or name in unit or name in clock_cells:
                        continue
                    if name in physical or name in spares or other.getMaster().isBlock():
                        continue
                    votes[name][unit[inst.getName()]] += 1
        frontier = []
        for name, counter in votes.items():
            unit[name] = counter.most_common(1)[0][0]
            frontier.append(block.findInst(name))
        added += len(frontier)
    return added


# Give unnamed logic the unit of the registers it feeds, then of the registers that feed it
seeds = [inst for inst in logic + macros if inst.getName() in unit]
fed = spread(seeds, backward=True)
fed_by = spread([inst for inst in logic + macros if inst.getName() in unit], backward=False)
print(f"picture_data: {fed} cells took the unit of their loads, {fed_by} of their drivers, "
      f"{sum(1 for inst in logic_cells if inst.getName() not in unit)} left without one", flush=True)

# Write every placed instance
cells = []
for inst in instances:
    name = inst.getName()
    if name in physical:
        role = "physical"
    elif name in spares:
        role = "spare"
    elif inst.getMaster().isBlock():
        role = "macro"
    elif name in clock_cells:
        role = "clock_" + clock_cells[name]
    else:
        role = "logic"
    cells.append([plain(name), *microns(inst.getBBox()), unit.get(name, -1), role])

macro_list = []
for inst in macros:
    macro_list.append({"name": plain(inst.getName()), "master": inst.getMaster().getName(),
                       "box": microns(inst.getBBox()), "unit": unit.get(inst.getName(), -1)})


# Sort clock nets into the trunk from the port, the branches and the leaves
def loads(net):
    return [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()]


def output_clock_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getName() in clock_net_names]


net_class = {}
sinks = []
for net in clock_nets:
    register_loads = [iterm for iterm in loads(net) if iterm.getInst().getName() not in clock_cells]
    if register_loads:
        net_class[net.getName()] = "leaf"
    for iterm in register_loads:
        inst = iterm.getInst()
        kind = "partition" if inst.getMaster().isBlock() and inst.getMaster().getName() in GROUPS else \
            "ram" if inst.getMaster().isBlock() else "spare" if inst.getName() in spares else \
            "register" if inst.getMaster().isSequential() else "load"
        sinks.append([plain(inst.getName()), iterm.getMTerm().getName(), *centre(iterm.getBBox()), kind])

for port in block.getBTerms():
    net = port.getNet()
    if net is None or net.getName() not in clock_net_names:
        continue
    while net is not None and net.getName() not in net_class:
        net_class[net.getName()] = "trunk"
        following = [iterm.getInst() for iterm in loads(net)]
        if len(following) != 1 or following[0].getName() not in clock_cells:
            break
        outputs = output_clock_nets(following[0])
        net = outputs[0] if len(outputs) == 1 else None

wires = []
for net in clock_nets:
    wire = net.getWire()
    if wire is None:
        continue
    kind = net_class.get(net.getName(), "branch")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia():
                wires.append([kind, shape.getTechLayer().getName(), *microns(shape.getBox())])

print(f"picture_data: {len(clock_nets)} clock nets ({sum(1 for kind in net_class.values() if kind == 'leaf')} leaves), "
      f"{len(clock_cells)} clock cells, {len(sinks)} clock pins, {len(wires)} wire shapes", flush=True)

with open(out_path, "w") as handle:
    json.dump({"level": level, "database": database, "die": microns(block.getDieArea()),
               "core": microns(block.getCoreArea()), "groups": group_names, "named_cells": named,
               "cells": cells, "macros": macro_list,
               "clock": {"wires": wires, "sinks": sinks}}, handle, separators=(",", ":"))
print(f"picture_data: wrote {out_path}", flush=True)
