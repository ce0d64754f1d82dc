# openroad -python -no_init -no_splash -exit flow/mute_boxes.py, with TDI_ODB and TDI_BOXES:
# the wires of every net on a spare cell in use, and the cells themselves, for the layout picture
import os
import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["TDI_ODB"])
block = db.getChip().getBlock()
margin = 5 * block.getDbUnitsPerMicron()
shared = {"CLK", "RESET_B", "SCE", "SCD"}


def tied(net):
    return net is None or any(iterm.getInst().getMaster().getName().startswith("sg13g2_tie")
                              for iterm in net.getITerms() if iterm.isOutputSignal())


cells = []
nets = set()
for inst in block.getInsts():
    if not inst.getName().startswith("spare_"):
        continue
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() not in shared]
    if all(tied(iterm.getNet()) for iterm in inputs):
        continue
    cells.append(inst)
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.getMTerm().getName() not in shared and net is not None and net.getSigType() == "SIGNAL" and not tied(net):
            nets.add(net.getName())
if not cells:
    raise SystemExit(f"no spare cell in use in {os.environ['TDI_ODB']}")

with open(os.environ["TDI_BOXES"], "w") as out:
    for inst in cells:
        box = inst.getBBox()
        out.write(f"spare {box.xMin() - margin} {box.yMin() - margin} {box.xMax() + margin} {box.yMax() + margin}\n")
    for name in sorted(nets):
        wire = block.findNet(name).getWire()
        if wire is None:
            raise SystemExit(f"net {name} has no wire")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                rect = shape.shape
                out.write(f"{name} {rect.xMin()} {rect.yMin()} {rect.xMax()} {rect.yMax()}\n")
print(f"{len(cells)} spare cells in use, {len(nets)} nets marked")
