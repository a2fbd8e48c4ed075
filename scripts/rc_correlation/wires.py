# Routed length of every signal and clock net, by layer, and its vias by cut
# layer, from a routed database. Run as: openroad -python wires.py DB OUT
import csv
import sys

import odb

database_path, out_path = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
tech = database.getTech()
layers = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
cuts = [layer.getName() for layer in tech.getLayers() if layer.getType() == "CUT"]

with open(out_path, "w", newline="") as stream:
    table = csv.writer(stream)
    table.writerow(["net", "type", "pins"] + layers + cuts)
    written = 0
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK") or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        length = dict.fromkeys(layers, 0.0)
        vias = dict.fromkeys(cuts, 0)
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    # A generated via has no cut layer of its own, so its
                    # cut is the one above its bottom layer.
                    bottom = via.getBottomLayer()
                    cut = bottom.getUpperLayer()
                    vias[cut.getName()] += 1
                else:
                    # Segments carry half a width of extension at each end.
                    width = box.xMax() - box.xMin()
                    height = box.yMax() - box.yMin()
                    length[shape.layer.getName()] += (max(width, height) - min(width, height)) / micron
        pins = len(net.getITerms()) + len(net.getBTerms())
        name = net.getName().replace("\\", "")
        table.writerow([name, net.getSigType(), pins] + [f"{length[layer]:.3f}" for layer in layers]
                       + [vias[cut] for cut in cuts])
        written += 1

if not written:
    sys.exit(f"{database_path}: no routed nets")
print(f"{database_path}: {written} routed nets, layers {' '.join(layers)}")
