# Routed nets over new cells

import collections
import sys

import odb

# Read the placed database and its start cells
database_path, start_path, out_path = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
start = set(line.strip() for line in open(start_path))

# Bucket the new cells
bucket = 5000
cells = collections.defaultdict(list)
count = 0
for inst in block.getInsts():
    if inst.getName() in start:
        continue
    box = inst.getBBox()
    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for x in range(rect[0] // bucket, rect[2] // bucket + 1):
        for y in range(rect[1] // bucket, rect[3] // bucket + 1):
            cells[(x, y)].append(rect)
    count += 1


# Find the routed nets with an li1 or met1 shape over a new cell
def over_new_cell(shape):
    if shape.isVia():
        via = shape.getTechVia()
        layer = via.getBottomLayer().getName() if via else ""
    else:
        layer = shape.getTechLayer().getName()
    if layer not in ("li1", "met1"):
        return False
    x0, y0, x1, y1 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
    for x in range(x0 // bucket, x1 // bucket + 1):
        for y in range(y0 // bucket, y1 // bucket + 1):
            for rect in cells.get((x, y), ()):
                if x0 < rect[2] and x1 > rect[0] and y0 < rect[3] and y1 > rect[1]:
                    return True
    return False


paths = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
found = []
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    paths.begin(wire)
    over = False
    while not over and paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            if over_new_cell(path_shape.shape):
                over = True
                break
    if over:
        found.append(net.getName())
with open(out_path, "w") as handle:
    handle.write("\n".join(found) + "\n")
print(f"mask_overlaps: {len(found)} routed nets have li1 or met1 shapes over the {count} new cells")
