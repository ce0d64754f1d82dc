# ODB=layout.odb OUT=dump.txt openroad -python -no_init -no_splash -exit scripts/odb_dump.py
import os

import odb


def box(rect):
    return f"{rect.xMin()} {rect.yMin()} {rect.xMax()} {rect.yMax()}"


# a property comes back as its base class, so it is found again by its type
finders = {odb.dbProperty.STRING_PROP: odb.dbStringProperty_find, odb.dbProperty.INT_PROP: odb.dbIntProperty_find,
           odb.dbProperty.DOUBLE_PROP: odb.dbDoubleProperty_find, odb.dbProperty.BOOL_PROP: odb.dbBoolProperty_find}


def properties(kind, name, obj):
    return [f"property {kind} {name} {prop.getName()} {finders[prop.getType()](obj, prop.getName()).getValue()}"
            for prop in odb.dbProperty_getProperties(obj)]


db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB"])
block = db.getChip().getBlock()
lines = [f"block {block.getName()} dbu {block.getDbUnitsPerMicron()} die {box(block.getDieArea())} "
         f"core {box(block.getCoreArea())}"]
lines += properties("block", block.getName(), block)
for row in block.getRows():
    lines.append(f"row {row.getName()} {row.getSite().getName()} {row.getOrigin()} {row.getOrient()} "
                 f"{row.getSiteCount()} {row.getSpacing()}")

# instances and their pins
for inst in block.getInsts():
    name = inst.getName()
    halo = inst.getHalo()
    lines.append(f"inst {inst.getId()} {name} {inst.getMaster().getName()} {inst.getLocation()} {inst.getOrient()} "
                 f"{inst.getPlacementStatus()} {inst.getSourceType()} dont_touch {inst.isDoNotTouch()} "
                 f"halo {box(halo) if halo else None} pin_access {inst.getPinAccessIdx()} "
                 f"flags {inst.getUserFlag1()} {inst.getUserFlag2()} {inst.getUserFlag3()}")
    lines += properties("inst", name, inst)
    for iterm in inst.getITerms():
        net = iterm.getNet()
        points = " ".join(f"{point.getId()}:{point.getPoint()}/{point.getLayer().getName()}" for point in iterm.getPrefAccessPoints())
        lines.append(f"iterm {name}/{iterm.getMTerm().getName()} net {net.getName() if net else None} "
                     f"special {iterm.isSpecial()} connected {iterm.isConnected()} clocked {iterm.isClocked()} "
                     f"mark {iterm.isSetMark()} access {points}")

# ports
for bterm in block.getBTerms():
    pins = " ".join(f"{pin.getPlacementStatus()} " + ",".join(f"{b.getTechLayer().getName()}:{box(b)}" for b in pin.getBoxes())
                    for pin in bterm.getBPins())
    lines.append(f"bterm {bterm.getName()} net {bterm.getNet().getName()} {bterm.getIoType()} {bterm.getSigType()} {pins}")

# nets, their wires and route guides
for net in block.getNets():
    name = net.getName()
    rule = net.getNonDefaultRule()
    lines.append(f"net {net.getId()} {name} {net.getSigType()} {net.getWireType()} special {net.isSpecial()} "
                 f"dont_touch {net.isDoNotTouch()} rule {rule.getName() if rule else None} "
                 f"ordered {net.isWireOrdered()} altered {net.isWireAltered()} disconnected {net.isDisconnected()} "
                 f"rc_disconnected {net.isRCDisconnected()} rc_graph {net.isRCgraph()} extracted {net.isExtracted()} "
                 f"marked {net.isMarked()} mark_1 {net.isMark_1ed()} select {net.isSelect()} weight {net.getWeight()}")
    lines += properties("net", name, net)
    lines.append(f"net_iterms {name} " + " ".join(f"{i.getInst().getName()}/{i.getMTerm().getName()}" for i in net.getITerms()))
    lines.append(f"net_bterms {name} " + " ".join(b.getName() for b in net.getBTerms()))
    for wire, kind in ((net.getWire(), "wire"), (net.getGlobalWire(), "global_wire")):
        if wire:
            lines.append(f"{kind} {name} length {wire.getLength()} data "
                         + " ".join(f"{wire.getOpcode(index)}:{wire.getData(index)}" for index in range(wire.length())))
    for guide in net.getGuides():
        via = guide.getViaLayer()
        lines.append(f"guide {name} {guide.getLayer().getName()} {box(guide.getBox())} via {via.getName() if via else None} "
                     f"congested {guide.isCongested()} term {guide.isConnectedToTerm()} jumper {guide.isJumper()}")
    for track in net.getTracks():
        lines.append(f"track {name} {track.getLayer().getName()} {box(track.getBox())}")
    for swire in net.getSWires():
        for shape in swire.getWires():
            layer = shape.getTechLayer() if not shape.isVia() else None
            lines.append(f"swire {name} {swire.getWireType()} {layer.getName() if layer else 'via'} {box(shape)} "
                         f"{shape.getWireShapeType()}")

# rules, blockages, groups and markers
for rule in block.getNonDefaultRules():
    layers = [(layer, rule.getLayerRule(layer)) for layer in block.getTech().getLayers()]
    lines.append(f"ndr {rule.getName()} " + " ".join(f"{layer.getName()}:{found.getWidth()}/{found.getSpacing()}"
                                                      for layer, found in layers if found))
for blockage in block.getBlockages():
    lines.append(f"blockage {box(blockage.getBBox())} soft {blockage.isSoft()} density {blockage.getMaxDensity()}")
for obstruction in block.getObstructions():
    lines.append(f"obstruction {obstruction.getBBox().getTechLayer().getName()} {box(obstruction.getBBox())}")
for region in block.getRegions():
    lines.append(f"region {region.getName()} " + " ".join(box(b) for b in region.getBoundaries()))
for group in block.getGroups():
    lines.append(f"group {group.getName()} " + " ".join(inst.getName() for inst in group.getInsts()))
for category in block.getMarkerCategories():
    lines.append(f"markers {category.getName()} {category.getMarkerCount()}")

with open(os.environ["OUT"], "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"{os.environ['OUT']}: {len(lines)} lines")
