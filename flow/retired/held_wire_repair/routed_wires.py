# ============================================================================
# routed_wires.py
# The routed shapes of every signal net of a database, one line a shape
# ============================================================================
# Run by cluster_eco_route.tcl as "openroad -python -no_init routed_wires.py
# DB OUT WINDOWS", since the Tcl interface of this OpenROAD has no wire path
# iterator. Each line is
#   net layer x1 y1 x2 y2      a segment or a patch rectangle, in DBU
#   net @via_name x y          a via at its origin, in DBU
# A net with any shape inside one of the rectangles of WINDOWS (layer x1 y1
# x2 y2, in DBU, one a line) on the same layer is left out, so that the
# router may move it. A via counts on its bottom and top layers.
import sys, odb
db = odb.dbDatabase.create()
db = odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
out = open(sys.argv[2], "w")
D = odb.dbWireDecoder

# Windows, bucketed on a coarse grid for the overlap test
BIN = 20000
bins = {}
for line in open(sys.argv[3]):
    fields = line.split()
    layer = fields[0]
    x1, y1, x2, y2 = [int(v) for v in fields[1:]]
    for bx in range(x1 // BIN, x2 // BIN + 1):
        for by in range(y1 // BIN, y2 // BIN + 1):
            bins.setdefault((layer, bx, by), []).append((x1, y1, x2, y2))

def in_window(layers, x1, y1, x2, y2):
    for layer in layers:
        if in_layer_window(layer, x1, y1, x2, y2):
            return True
    return False

def in_layer_window(layer, x1, y1, x2, y2):
    for bx in range(x1 // BIN, x2 // BIN + 1):
        for by in range(y1 // BIN, y2 // BIN + 1):
            for wx1, wy1, wx2, wy2 in bins.get((layer, bx, by), ()):
                if x1 <= wx2 and wx1 <= x2 and y1 <= wy2 and wy1 <= y2:
                    return True
    return False

count = 0
patches = 0
free = 0
for net in block.getNets():
    if net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    name = net.getName()
    lines = []
    itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    pshape = odb.dbWirePathShape()
    itr.begin(wire)
    while itr.getNextPath(path):
        while itr.getNextShape(pshape):
            s = pshape.shape
            if s.isVia():
                v = s.getTechVia()
                if v is None:
                    v = s.getVia()
                b = v.getBBox()
                lines.append("%s @%s %d %d\n" % (name, v.getName(), s.xMin() - b.xMin(), s.yMin() - b.yMin()))
                layers = (v.getBottomLayer().getName(), v.getTopLayer().getName())
            else:
                lines.append("%s %s %d %d %d %d\n" % (name, s.getTechLayer().getName(), s.xMin(), s.yMin(), s.xMax(), s.yMax()))
                layers = (s.getTechLayer().getName(),)
            if in_window(layers, s.xMin(), s.yMin(), s.xMax(), s.yMax()):
                lines = None
                break
        if lines is None:
            break
    if lines is None:
        free += 1
        continue
    # Patch rectangles: the path iterator leaves them out. Each is stored as
    # an opcode 14 entry and three operands, relative to the current point.
    raw = [i for i in range(wire.length()) if wire.getOpcode(i) & 0x1f == 14]
    if raw:
        d = D()
        d.begin(wire)
        point = None
        k = 0
        op = d.next()
        while op != D.END_DECODE:
            if op == D.POINT:
                point = d.getPoint()[:2]
            elif op == D.POINT_EXT:
                point = d.getPoint_ext()[:2]
            elif op == D.RECT:
                i = raw[k]
                k += 1
                dx1, dy1, dx2, dy2 = [wire.getData(i + j) for j in range(4)]
                x, y = point
                lines.append("%s %s %d %d %d %d\n" % (name, d.getLayer().getName(),
                          x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)))
                patches += 1
                if in_window((d.getLayer().getName(),), x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)):
                    lines = None
                    break
            op = d.next()
        if lines is None:
            free += 1
            continue
        if k != len(raw):
            raise SystemExit("patch count mismatch on %s" % name)
    out.writelines(lines)
    count += 1
out.close()
print("routed_wires:", count, "nets written,", patches, "patches;", free, "nets with a shape in a window left out")
