# Copy of a database with one spare cluster removed
#
# usage: openroad -python -exit scripts/spare_fault.py IN.odb OUT.odb CLUSTER
# CLUSTER is a name such as spare_traceback_1: its spares, tie cells and tie nets are removed.

import sys

from openroad import Design, Tech  # before odb, or readDb crashes
import odb

source, target, cluster = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

# Remove the cluster's cells and their tie nets
doomed = [inst for inst in block.getInsts() if inst.getName().replace("\\", "").startswith(cluster + "_")]
if not doomed:
    raise SystemExit(f"spare_fault: no cell of {cluster} in {source}")
nets = {iterm.getNet().getName(): iterm.getNet() for inst in doomed for iterm in inst.getITerms()
        if iterm.getNet() is not None and iterm.getNet().getName().endswith("_tie_net")}
# Lift dont_touch first, since the database refuses to destroy a dont_touch object
for net in nets.values():
    net.setDoNotTouch(False)
for inst in doomed:
    inst.setDoNotTouch(False)
    odb.dbInst_destroy(inst)
for net in nets.values():
    odb.dbNet_destroy(net)
print(f"spare_fault: removed {len(doomed)} cells and {len(nets)} tie nets of {cluster}")
design.writeDb(target)
