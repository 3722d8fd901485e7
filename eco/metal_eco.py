"""Release 1.3's metal-only ECO on release 1.2's final top database (openroad -python)."""
import hashlib
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

START = os.environ["START_DB"]
PLAN = os.environ["PLAN"]
OUT = os.environ["OUT"]
THREADS = os.environ.get("THREADS", "8")
KEPT_LAYERS = ("Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")

tech = Tech()
design = Design(tech)
design.readDb(START)
block = design.getBlock()
db_tech = block.getTech()
plan = json.load(open(PLAN))
log = open(os.path.join(OUT, "metal_eco.log"), "w")


def say(text):
    print(text)
    log.write(text + "\n")
    log.flush()


def tcl(command):
    design.evalTclString(command)


# WIRE SHAPES
# Each shape of a net's wire as layer and box, vias by their own layers, so that two wires can be compared
# and a held wire copied into special wiring.
path_iterator = odb.dbWirePathItr()
wire_path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()


def wire_shapes(net, with_patches=True):
    wire = net.getWire()
    shapes = []
    if wire is None:
        return shapes
    path_iterator.begin(wire)
    while path_iterator.getNextPath(wire_path):
        while path_iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            else:
                shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    if with_patches:
        shapes.extend(patches.get(net.getName(), []))
    return shapes


# The router's patches (RECT) are not in the path iterator's shapes, so they are read from the start
# database's DEF, which the flow writes from the same database.
def read_patches(path):
    found = {}
    net = None
    section = False
    for line in open(path):
        if line.startswith("NETS "):
            section = True
            continue
        if line.startswith("END NETS"):
            break
        if not section:
            continue
        text = line.strip()
        if text.startswith("- "):
            net = text.split()[1]
        match = re.search(r'NEW (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)', text)
        if match and net:
            layer = match.group(1)
            x, y, x0, y0, x1, y1 = (int(v) for v in match.groups()[1:])
            found.setdefault(net, []).append(("rect", layer, x + x0, y + y0, x + x1, y + y1))
    return found


patches = read_patches(os.environ["START_DEF"])


def digest(shapes):
    return hashlib.sha256(repr(sorted(shapes)).encode()).hexdigest()


# PATCH
# Verilog names keep their brackets; the database escapes them in instance and net names.
def find(kind, name):
    finder = block.findInst if kind == "inst" else block.findNet
    for candidate in (name, name.replace("[", "\\[").replace("]", "\\]")):
        found = finder(candidate)
        if found is not None:
            return found
    return None


changed = set()
instances = {}
untouched_nets = set()
for edit in plan["edits"]:
    inst = find("inst", edit["inst"])
    if inst is None:
        sys.exit(f"no instance {edit['inst']}")
    iterm = inst.findITerm(edit["pin"])
    net = find("net", edit["net"])
    if net is None:
        net = odb.dbNet_create(block, edit["net"])
        net.setSigType("SIGNAL")
        say(f"net added: {edit['net']}")
    old = iterm.getNet()
    if old is not None:
        if old.getName() == net.getName():
            continue
        changed.add(old.getName())
    instances[inst.getName()] = inst.isDoNotTouch()
    inst.setDoNotTouch(False)
    for touched in (old, net):
        if touched is not None and touched.isDoNotTouch():
            touched.setDoNotTouch(False)
            untouched_nets.add(touched.getName())
    iterm.disconnect()
    iterm.connect(net)
    changed.add(net.getName())
    say(f"connect {edit['inst']}/{edit['pin']}: {old.getName() if old else '-'} -> {net.getName()} ({edit['note']})")
for name, flag in instances.items():
    block.findInst(name).setDoNotTouch(flag)
for name in untouched_nets:
    block.findNet(name).setDoNotTouch(True)

# Tie nets left with no load go with their wiring.
for name in sorted(changed):
    net = block.findNet(name)
    if net is not None and len(net.getITerms()) + len(net.getBTerms()) == 1 and name.startswith("spare_"):
        say(f"net left with its driver alone: {name}")

# Nets that an earlier attempt found in the router's way go with the changed ones from the start.
release_file = os.path.join(OUT, "release.txt")
released = [line.strip() for line in open(release_file)] if os.path.exists(release_file) else []
for name in released:
    if name:
        changed.add(name)
        say(f"net released: {name}")

before = {}
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed:
        continue
    before[net.getName()] = digest(wire_shapes(net))
kept_before = {}
for net in block.getNets():
    for shape in wire_shapes(net):
        if shape[0] != "via" and shape[0] != "rect" and shape[0] in KEPT_LAYERS:
            kept_before.setdefault(net.getName(), []).append(shape)

for name in sorted(changed):
    net = block.findNet(name)
    layers = sorted({s[0] if s[0] not in ("via", "rect") else s[1] for s in wire_shapes(net)})
    say(f"net rerouted: {name} (was on {', '.join(layers) if layers else 'no wire'})")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
design.writeDb(os.path.join(OUT, "patched.odb"))

# PIN ACCESS
# A spare's output pin was never routed, so it has no access point, and the router, which must keep its
# own pin access off here (it stops writing them back with the held nets special), needs one. It takes
# the access point that the flow's router chose for the same pin of another cell of the same master and
# access pattern.
donors = {}
for inst in block.getInsts():
    if inst.getName().startswith("spare_"):
        continue
    for iterm in inst.getITerms():
        points = iterm.getPrefAccessPoints()
        if points:
            donors.setdefault((inst.getMaster().getName(), inst.getPinAccessIdx(), iterm.getMTerm().getName()),
                              points[0])
for name in sorted(changed):
    net = block.findNet(name)
    for iterm in net.getITerms():
        if iterm.getPrefAccessPoints():
            continue
        inst = iterm.getInst()
        key = (inst.getMaster().getName(), inst.getPinAccessIdx(), iterm.getMTerm().getName())
        if key not in donors:
            sys.exit(f"no access point for {inst.getName()}/{key[2]}")
        point = donors[key]
        iterm.setAccessPoint(point.getMPin(), point)
        say(f"access point for {inst.getName()}/{key[2]} from its master's pattern {key[1]}")

# HELD NETS
# Every other net is made special, with its wire copied into special wiring, so that the router treats it
# as fixed metal and routes the changed nets alone.
# The held wire itself is detached from its net while the router runs, which otherwise rewrites the wires
# of special nets, and attached again after.
held = []
held_layers = {}
detached = {}
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed:
        continue
    wire = net.getWire()
    held_layers[net.getName()] = {shape[0] if shape[0] not in ("via", "rect") else shape[1]
                                  for shape in wire_shapes(net)}
    if wire is not None:
        special = odb.dbSWire_create(net, "ROUTED")
        for shape in wire_shapes(net):
            if shape[0] == "via":
                via = db_tech.findVia(shape[1]) or block.findVia(shape[1])
                box = via.getBBox()
                odb.dbSBox_create(special, via, shape[2] - box.xMin(), shape[3] - box.yMin(), "NONE")
            else:
                layer_name, x0, y0, x1, y1 = shape[-5:]
                odb.dbSBox_create(special, db_tech.findLayer(layer_name), x0, y0, x1, y1, "NONE")
    net.setSpecial()
    held.append(net.getName())
    if wire is not None:
        wire.detach()
        detached[net.getName()] = wire
say(f"held nets: {len(held)}; changed nets: {len(changed)}")

# ROUTE
# The start database keeps the flow's global-route guides, which the router would read for every net.
for net in block.getNets():
    net.clearGuides()
    net.clearTracks()
tcl(f"set_thread_count {THREADS}")
tcl("set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4")
# Where the router cannot clear a held wire next to a new pin, that net is listed for release and the
# stage runs again from the start database, provided the net has no shape on a kept layer.
tcl("global_route -verbose")
if os.path.exists(f"{OUT}/eco_drc.rpt"):
    os.remove(f"{OUT}/eco_drc.rpt")
tcl(f"detailed_route -output_drc {OUT}/eco_drc.rpt -droute_end_iter 20 -or_seed 1 -verbose 1 -no_pin_access")
if not os.path.exists(f"{OUT}/eco_drc.rpt"):
    sys.exit("the router wrote no violation report")
report = open(f"{OUT}/eco_drc.rpt").read()
offenders = set(re.findall(r"net:(\S+)", report))
say(f"route: {report.count('violation type')} violations, nets {sorted(offenders)}")
if offenders:
    release = sorted(name for name in offenders if name in held_layers
                     and not any(layer.startswith(("Metal5", "Top", "Via4")) for layer in held_layers[name]))
    if not release:
        sys.exit("the router left violations that no held net can clear")
    with open(release_file, "a") as out:
        out.write("".join(f"{name}\n" for name in release))
    say(f"to release: {release}")
    sys.exit(3)

# RESTORE
rewritten = 0
for name in held:
    net = block.findNet(name)
    for special in list(net.getSWires()):
        odb.dbSWire_destroy(special)
    net.clearSpecial()
    if net.getWire() is not None:
        rewritten += 1
        odb.dbWire_destroy(net.getWire())
    if name in detached:
        detached[name].attach(net)
say(f"held nets given a wire by the router, which was dropped: {rewritten}")
moved = [name for name, value in before.items() if digest(wire_shapes(block.findNet(name))) != value]
say(f"held nets whose wire changed: {len(moved)} {moved[:10]}")
kept_after = {}
for net in block.getNets():
    for shape in wire_shapes(net):
        if shape[0] != "via" and shape[0] != "rect" and shape[0] in KEPT_LAYERS:
            kept_after.setdefault(net.getName(), []).append(shape)
for name in sorted(changed):
    net = block.findNet(name)
    layers = sorted({s[0] if s[0] not in ("via", "rect") else s[1] for s in wire_shapes(net, False)})
    say(f"net routed: {name} on {', '.join(layers) if layers else 'no wire'}")
unrouted = [name for name in changed
            if block.findNet(name).getWire() is None and len(block.findNet(name).getITerms()) > 1]
say(f"changed nets left unrouted: {len(unrouted)} {unrouted[:10]}")
kept_same = {k: sorted(v) for k, v in kept_before.items()} == {k: sorted(v) for k, v in kept_after.items()}
say(f"kept layers {', '.join(KEPT_LAYERS)} unchanged: {kept_same}")
design.writeDb(os.path.join(OUT, "eco.odb"))
if moved or not kept_same or unrouted:
    sys.exit("a held wire or a kept layer changed")
