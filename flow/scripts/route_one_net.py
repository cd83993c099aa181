# Scratch database for flow/scripts/route_one_net.sh: the routed nets near the target become
# obstructions, every other net is removed, and the target keeps only its guides.
import odb, time, os
from openroad import Tech, Design
t0 = time.time()
target = os.environ['TARGET_NET']
tech = Tech()
P = os.environ['FLOW_HOME'] + '/platforms/asap7/lef/'
for l in ['asap7_tech_1x_201209.lef', 'asap7sc7p5t_28_L_1x_220121a.lef', 'asap7sc7p5t_28_SL_1x_220121a.lef']:
    tech.readLef(P + l)
if os.environ['LEVEL'] == 'anatase_bcd':
    tech.readLef('build/bcd_slice/bcd_slice.lef')
else:
    tech.readLef(P + 'fakeram7_128x64.lef')
    tech.readLef(P + 'fakeram7_64x28.lef')
design = Design(tech)
design.readDb(os.environ['IN_ODB'])
block = design.getBlock()
tnet = block.findNet(target)
odb.dbWire_destroy(tnet.getWire())
margin = int(float(os.environ.get('MARGIN_UM', '10')) * block.getDbUnitsPerMicron())
gb = [g.getBox() for g in tnet.getGuides()]
region = (min(b.xMin() for b in gb) - margin, min(b.yMin() for b in gb) - margin,
          max(b.xMax() for b in gb) + margin, max(b.yMax() for b in gb) + margin)
print('route_one: region', region, flush=True)
frozen = dropped = boxes = 0
doomed = []
for net in block.getNets():
    if net.getName() == target or net.isSpecial():
        continue
    net.clearGuides()
    wire = net.getWire()
    if wire is not None:
        shapes = []
        inside = False
        it = odb.dbWirePathItr(); it.begin(wire)
        path = odb.dbWirePath()
        while it.getNextPath(path):
            ps = odb.dbWirePathShape()
            while it.getNextShape(ps):
                s = ps.shape
                if s.isVia():
                    v = s.getTechVia()
                    if v is None:
                        raise SystemExit(f'{net.getName()}: via without tech via')
                    x, y = s.getViaXY()
                    shapes.append((v, x, y))
                else:
                    shapes.append((s.getTechLayer(), s.xMin(), s.yMin(), s.xMax(), s.yMax()))
                b = s.getBox()
                if not (b.xMax() < region[0] or b.xMin() > region[2] or b.yMax() < region[1] or b.yMin() > region[3]):
                    inside = True
        if inside:
            for sh in shapes:
                if len(sh) == 3:
                    v, x, y = sh
                    for vb in v.getBoxes():
                        odb.dbObstruction_create(block, vb.getTechLayer(), x + vb.xMin(), y + vb.yMin(), x + vb.xMax(), y + vb.yMax())
                        boxes += 1
                else:
                    odb.dbObstruction_create(block, sh[0], sh[1], sh[2], sh[3], sh[4])
                    boxes += 1
            frozen += 1
        else:
            dropped += 1
    doomed.append(net)
for net in doomed:
    odb.dbNet_destroy(net)
print(f'route_one: froze {frozen} nets as {boxes} obstructions, removed {len(doomed)} nets, dropped {dropped}, in {time.time()-t0:.0f} s', flush=True)
odb.write_db(block.getChip().getDb(), os.environ['OUT_ODB'])
print(f'route_one: wrote {os.environ["OUT_ODB"]} at {time.time()-t0:.0f} s', flush=True)
