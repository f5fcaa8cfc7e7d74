# ============================================================================
# routed_guides.py
# The global-route guides of every net of a database, one line a guide
# ============================================================================
# Run by cluster_eco_route.tcl as "openroad -python -no_init routed_guides.py
# DB OUT". Each line is
#   net layer via_layer x1 y1 x2 y2 congested      in DBU; via_layer "-" if none
# A net name with white space stops the run, since the reader splits on it.
import sys, odb
db = odb.dbDatabase.create()
db = odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
count = 0
with open(sys.argv[2], "w") as out:
    for net in block.getNets():
        guides = net.getGuides()
        if not guides:
            continue
        name = net.getName()
        if any(c.isspace() for c in name):
            sys.exit("routed_guides: net name with white space: %r" % name)
        for guide in guides:
            box = guide.getBox()
            via = guide.getViaLayer()
            out.write("%s %s %s %d %d %d %d %d\n" % (
                name, guide.getLayer().getName(), via.getName() if via else "-",
                box.xMin(), box.yMin(), box.xMax(), box.yMax(), 1 if guide.isCongested() else 0))
            count += 1
print("routed_guides: %d guides written" % count)
