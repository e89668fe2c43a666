# Spare cell check
#
# usage: openroad -python -exit scripts/check_spares.py [--used FILE] LEVEL DATABASE [REPORT]
#
# FILE lists the spares that a later change has used, a name a line. They must exist, and are
# left out of the cell checks and the distances. The check fails on any miss, and on a database
# that can't be read.

import collections
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common"))

from openroad import Design, Tech  # before odb, or readDb crashes
import odb  # noqa: F401  (the spares module's database calls)

import spares


def clock_root(net):
    """The source of a clock net through buffers and inverters: a port, or a gate's output."""
    for _ in range(64):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            ports = list(net.getBTerms())
            return ports[0].getName() if ports else None
        inst = drivers[0].getInst()
        if not inst.getMaster().getName().startswith(("BUF", "INV", "CKINV", "HB")):
            return f"{spares.plain_name(inst)}/{drivers[0].getMTerm().getName()}"
        inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        if not inputs:
            return None
        net = inputs[0]
    return None


def main():
    arguments = sys.argv[1:]
    used = set()
    if len(arguments) >= 2 and arguments[0] == "--used":
        with open(arguments[1]) as handle:
            used = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
        arguments = arguments[2:]
    if len(arguments) not in (2, 3):
        raise SystemExit("usage: check_spares.py [--used FILE] LEVEL DATABASE [REPORT]")
    level, path = arguments[0], arguments[1]
    report_path = arguments[2] if len(arguments) == 3 else None
    lines = []
    failures = []

    def report(ok, item, text):
        lines.append(f"{'PASS' if ok else 'FAIL'}  {item}: {text}")
        if not ok:
            failures.append(item)

    plan, level_plan = spares.load_plan(level)
    if not os.path.isfile(path):
        raise SystemExit(f"check_spares: {path} not found")
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    if block is None:
        raise SystemExit(f"check_spares: {path} holds no block")
    dbu = block.getDbUnitsPerMicron()
    prefix = plan["prefix"]
    kinds = {entry["kind"]: entry for entry in plan["cluster"]}
    regions = sorted((region["name"] for region in level_plan["regions"]), key=len, reverse=True)

    # Find and parse every spare and tie cell: PREFIX REGION _ CLUSTER _ KIND _ NUMBER [_tie]
    found = collections.defaultdict(list)
    ties = {}
    unparsed = []
    for inst in block.getInsts():
        name = spares.plain_name(inst)
        if not name.startswith(prefix):
            continue
        rest = name[len(prefix):]
        region = next((r for r in regions if rest.startswith(r + "_")), None)
        parts = rest[len(region) + 1:].split("_") if region else []
        if (region is None or len(parts) not in (3, 4) or not parts[0].isdigit() or not parts[2].isdigit()
                or parts[1] not in kinds or (len(parts) == 4 and parts[3] != "tie")):
            unparsed.append(name)
            continue
        kind = parts[1]
        if len(parts) == 4:
            ties[name[:-len("_tie")]] = inst
        else:
            found[(region, kind)].append(inst)
    report(not unparsed, "names", f"{len(unparsed)} cells named {prefix}* outside the plan's pattern {unparsed[:3]}")

    # Counts by region against the plan
    for region in level_plan["regions"]:
        for kind, entry in kinds.items():
            want = region["clusters"] * entry["count"]
            have = len(found[(region["name"], kind)])
            report(have == want, f"count/{region['name']}/{kind}", f"{have} of {want} planned")
    all_spares = [inst for insts in found.values() for inst in insts]
    report(len(ties) == len(all_spares) and all(spares.plain_name(s) in ties for s in all_spares),
           "count/ties", f"{len(ties)} tie cells for {len(all_spares)} spares")

    # Each spare as planned: master, status, tie, dont_touch, clock
    faults = []
    flop_roots = collections.defaultdict(collections.Counter)
    missing_used = sorted(used - {spares.plain_name(inst) for inst in all_spares})
    report(not missing_used, "used", f"{len(used)} spares listed as used, {len(missing_used)} of them "
           f"not found {missing_used[:3]}")
    for (region, kind), insts in sorted(found.items()):
        for inst in insts:
            name = spares.plain_name(inst)
            if name in used:
                continue
            if inst.getMaster().getName() != kinds[kind]["master"]:
                faults.append(f"{name} is a {inst.getMaster().getName()}")
            if inst.getPlacementStatus() != "FIRM":
                faults.append(f"{name} is {inst.getPlacementStatus()}")
            tie = ties.get(name)
            if tie is None:
                faults.append(f"{name} has no tie cell")
                continue
            if tie.getMaster().getName() != plan["tie"] or tie.getPlacementStatus() != "FIRM":
                faults.append(f"{name}_tie is a {tie.getMaster().getName()}, {tie.getPlacementStatus()}")
            tie_nets = {iterm.getNet().getId() for iterm in tie.getITerms()
                        if iterm.isOutputSignal() and iterm.getNet() is not None}
            if not (inst.isDoNotTouch() and tie.isDoNotTouch()):
                faults.append(f"{name} or its tie cell is not dont_touch")
            for iterm in inst.getITerms():
                if not iterm.isInputSignal():
                    continue
                pin = iterm.getMTerm().getName()
                net = iterm.getNet()
                if pin == "CLK":
                    drivers = [] if net is None else [d for d in net.getITerms() if d.isOutputSignal()]
                    if net is None or (not drivers and not list(net.getBTerms())):
                        faults.append(f"{name}/CLK has no driven clock net")
                    else:
                        flop_roots[region][clock_root(net)] += 1
                elif net is None or net.getId() not in tie_nets:
                    faults.append(f"{name}/{pin} is not on its tie cell's net")
            for cell in (inst, tie):
                for iterm in cell.getITerms():
                    if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                        faults.append(f"{spares.plain_name(cell)}/{iterm.getMTerm().getName()} is not on a supply net")
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    loads = [load for load in iterm.getNet().getITerms() if load.isInputSignal()]
                    if loads:
                        faults.append(f"{name}/{iterm.getMTerm().getName()} drives {len(loads)} pins")
    report(not faults, "cells", f"{len(all_spares) - len(used & {spares.plain_name(i) for i in all_spares})} "
           f"unused spares checked, {len(faults)} faults {faults[:4]}")

    # Distance from every cell of the named units to the nearest spare of each kind
    places = {kind: [spares.centre(inst, dbu) for (region, k), insts in found.items() if k == kind
                     for inst in insts if spares.plain_name(inst) not in used] for kind in kinds}
    limit = level_plan["max_distance_um"]
    for region in level_plan["regions"]:
        registers, cells = spares.region_cells(block, region["units"], prefix)
        if not registers:
            report(False, f"distance/{region['name']}", "the query finds no registers")
            continue
        roots = collections.Counter(clock_root(inst.findITerm("CLK").getNet()) for inst in registers
                                    if inst.findITerm("CLK") is not None and inst.findITerm("CLK").getNet() is not None)
        wanted = [root for root, count in roots.most_common(2) if count >= 0.2 * len(registers)]
        have = flop_roots.get(region["name"], collections.Counter())
        report(bool(wanted) and set(have) <= set(wanted) and all(have[root] for root in wanted),
               f"clock/{region['name']}", f"spare flops by clock source {dict(have)}, the region's registers "
               f"{dict(roots.most_common(3))}")
        points = [spares.centre(inst, dbu) for inst in cells]
        figures = []
        worst = 0.0
        for kind in kinds:
            if not places[kind]:
                figures.append(f"{kind} none")
                worst = float("inf")
                continue
            far = max(min(spares.manhattan(p, q) for q in places[kind]) for p in points)
            worst = max(worst, far)
            figures.append(f"{kind} {far:.1f}")
        report(worst <= limit, f"distance/{region['name']}",
               f"{len(cells)} cells, greatest distance to the nearest spare of each kind (um): "
               f"{', '.join(figures)}; limit {limit:.1f}")

    lines.append(f"spares: {'PASS' if not failures else 'FAIL'} {level}: {len(all_spares)} spares, "
                 f"{len(ties)} tie cells, {len(failures)} misses")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if report_path:
        with open(report_path, "w") as handle:
            handle.write(text)
    sys.exit(1 if failures else 0)


main()
