# Spare check fault copy
#
# usage: openroad -python -exit scripts/spare_fault.py IN.odb OUT.odb CLUSTER... [--untouch SPARE]
#
# Writes a copy of a database without the clusters named (such as spare_traceback_1: their
# spares, tie cells and tie nets), and with dont_touch lifted from the spare given.

import sys

from openroad import Design, Tech  # before odb, or readDb crashes
import odb

arguments = sys.argv[1:]
untouch = None
if "--untouch" in arguments:
    index = arguments.index("--untouch")
    untouch = arguments[index + 1]
    del arguments[index:index + 2]
source, target, clusters = arguments[0], arguments[1], arguments[2:]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

# Remove each cluster's cells and tie nets, lifting dont_touch first, since the database refuses
# to rewire or destroy a dont_touch object
for cluster in clusters:
    doomed = [inst for inst in block.getInsts() if inst.getName().replace("\\", "").startswith(cluster + "_")]
    if not doomed:
        raise SystemExit(f"spare_fault: no cell of {cluster} in {source}")
    nets = {iterm.getNet().getName(): iterm.getNet() for inst in doomed for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getNet().getName().endswith("_tie_net")}
    for net in nets.values():
        net.setDoNotTouch(False)
    for inst in doomed:
        inst.setDoNotTouch(False)
        odb.dbInst_destroy(inst)
    for net in nets.values():
        odb.dbNet_destroy(net)
    print(f"spare_fault: removed {len(doomed)} cells and {len(nets)} tie nets of {cluster}")

# Lift dont_touch from one spare
if untouch:
    inst = block.findInst(untouch)
    if inst is None:
        raise SystemExit(f"spare_fault: no cell {untouch} in {source}")
    inst.setDoNotTouch(False)
    print(f"spare_fault: dont_touch lifted from {untouch}")
design.writeDb(target)
