# ============================================================================
# routed_wires.py
# The routed shapes of every signal net of a database, one line a shape
# ============================================================================
# Run by cluster_eco_route.tcl as "openroad -python -no_init routed_wires.py
# DB OUT", since the Tcl interface of this OpenROAD has no wire path
# iterator. Each line is
#   net layer x1 y1 x2 y2      a segment or a patch rectangle, in DBU
#   net @via_name x y          a via at its origin, in DBU
import sys, odb
db = odb.dbDatabase.create()
db = odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
out = open(sys.argv[2], "w")
D = odb.dbWireDecoder
count = 0
patches = 0
for net in block.getNets():
    if net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    name = net.getName()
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
                out.write("%s @%s %d %d\n" % (name, v.getName(), s.xMin() - b.xMin(), s.yMin() - b.yMin()))
            else:
                out.write("%s %s %d %d %d %d\n" % (name, s.getTechLayer().getName(), s.xMin(), s.yMin(), s.xMax(), s.yMax()))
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
                out.write("%s %s %d %d %d %d\n" % (name, d.getLayer().getName(),
                          x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)))
                patches += 1
            op = d.next()
        if k != len(raw):
            raise SystemExit("patch count mismatch on %s" % name)
    count += 1
out.close()
print("dumped", count, "nets,", patches, "patches")
