# Detailed routing of the ECO's changed nets with the wires of every other net held.
#
# The detailed router moves neighbouring nets where a new route meets them, whatever their wire
# type, and from a routed .odb its write-back of pin access points can crash once nets are made
# special. So the routing is done in a scratch database read from a DEF of the stage's database:
# there every routed signal net is made special, its shapes (taken from the stage's database) copied
# into special wires, and the router sees it as a fixed obstacle and routes only the nets that have
# no wires (those that the stage made or routed again, with the global routes that the stage
# stored). Where a new route cannot be finished beside a held net, the held nets that the router's
# report names are released and routed with the changed ones in the next pass, each pass in a
# session of its own; the last pass (the third) keeps its violations, which the finishing stage
# (flow/eco1_route_finish.tcl) gives to the detailed router on the whole database. The wires of the
# routed nets are then copied into the stage's database, opcode for opcode, and each copy is compared
# with its source shape for shape; no other net of the stage's database is touched.
#
# Input: SOURCE_DB, the stage's database after its edits and global routing, with the wires of the
# changed nets removed. Output: TARGET_DB. Reports in BUILD_DIR/reports: <TARGET_DB>.pass<N>.drc.rpt
# for each pass, <TARGET_DB>.released.txt and <TARGET_DB>.held.txt (passes, nets routed, violations
# left, held nets released).
#
# Run as: openroad -python -exit flow/eco1_held_route.py, with BUILD_DIR, SOURCE_DB, TARGET_DB,
# THREADS and OPENROAD (the binary that runs each pass) in the environment; HELD_PASS is set by the
# script for its passes.

import collections
import os
import shutil
import subprocess
import sys
import time

import odb
from openroad import Design, Tech

build_dir = os.environ["BUILD_DIR"]
source_db = os.environ["SOURCE_DB"]
target_db = os.environ["TARGET_DB"]
threads = os.environ["THREADS"]
route_pass = int(os.environ.get("HELD_PASS", "0"))
first_iterations = 4
later_iterations = 7
passes = 3
guide_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
released_list = "%s/reports/%s.released.txt" % (build_dir, target_db)
AGAIN = 3

# The router keeps the nets that it read in its first run of a session, so a net released from the
# held ones would stay special to it: each pass runs in a session of its own, and this one drives
# them. A pass that leaves held nets in violations names them in the released list and asks for
# another pass; the last pass copies its wires in any case and states the violations left.
if route_pass == 0:
    if os.path.exists(released_list):
        os.remove(released_list)
    openroad = os.environ.get("OPENROAD") or shutil.which("openroad")
    for number in range(1, passes + 1):
        status = subprocess.run(
            [openroad, "-python", "-exit", os.path.abspath(__file__)],
            env=dict(os.environ, HELD_PASS=str(number)),
        ).returncode
        if status == 0:
            sys.exit(0)
        if status != AGAIN:
            print("held route: pass %d stopped with status %d" % (number, status), flush=True)
            sys.exit(1)
    print("held route: pass %d asked for another" % passes, flush=True)
    sys.exit(1)

# the Tech object owns the database of the session and must live as long as the script
tech = Tech()
design = Design(tech)
tcl = design.evalTclString


D = odb.dbWireDecoder
RAW_RECT = 14  # opcode of a rectangle in a wire's raw data, followed by three operands


def fail(message):
    print("held route: %s" % message, flush=True)
    sys.exit(1)


def signal_nets(block):
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        yield net


def pin_count(net):
    return len(net.getITerms()) + len(net.getBTerms())


def wire_shapes(wire):
    """Shapes of a wire: (layer, box) for wires and patches, (via, x, y) for vias, by name."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
                x, y = shape.getViaXY()
                shapes.append((via, x, y))
            else:
                shapes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


def shape_key(shapes):
    return sorted((shape[0].getName(),) + tuple(shape[1:]) for shape in shapes)


def raw_rects(wire):
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == RAW_RECT:
            rects.append(tuple(wire.getData(index + step) for step in range(4)))
    return rects


# --- the stage's database, read without the session -------------------------------------------

target = odb.dbDatabase.create()
odb.read_db(target, "%s/%s.odb" % (build_dir, source_db))
target_block = target.getChip().getBlock()
target_tech = target.getTech()
target_nets = {net.getName(): net for net in target_block.getNets()}

# --- the scratch database, from a DEF of it ----------------------------------------------------

tcl("set_thread_count %s" % threads)
tcl("source flow/setup.tcl")
report_dir = tcl("set report_dir")
scratch_def = "%s/%s.held.def" % (build_dir, target_db)
odb.write_def(target_block, scratch_def)
tcl("read_lef $platform_dir/lef/sg13g2_tech.lef")
tcl("read_lef $platform_dir/lef/sg13g2_stdcell.lef")
tcl("foreach master $sram_masters { read_lef $sram_dir/lef/$master.lef }")
tcl("read_def %s" % scratch_def)
tcl("set_routing_layers -signal $signal_layers -clock $clock_layers")
block = design.getBlock()
scratch_tech = block.getTech()
# the global router's cell, in database units
grid = block.getGCellGrid()
if grid is None or len(grid.getGridX()) < 2:
    fail("the DEF of %s has no global-routing grid" % source_db)
gcell = grid.getGridX()[1] - grid.getGridX()[0]
os.remove(scratch_def)

scratch_nets = {net.getName(): net for net in block.getNets()}
missing = sorted(set(target_nets) - set(scratch_nets))
if missing or len(scratch_nets) != len(target_nets):
    fail("the DEF of %s does not give its nets back: %d missing, first %s" % (source_db, len(missing), missing[:5]))


def copy_guides(name):
    """Gives the scratch net the global routes that the stage's database stores for it."""
    source = target_nets[name]
    net = scratch_nets[name]
    net.clearGuides()
    count = 0
    for guide in source.getGuides():
        via_layer = guide.getViaLayer()
        odb.dbGuide_create(
            net,
            scratch_tech.findLayer(guide.getLayer().getName()),
            scratch_tech.findLayer(via_layer.getName()) if via_layer is not None else None,
            guide.getBox(),
            guide.isCongested(),
        )
        count += 1
    if count == 0:
        fail("net %s has no stored global route" % name)




def snap(box):
    """The box grown to whole global-routing cells."""
    return odb.Rect(
        box.xMin() // gcell * gcell,
        box.yMin() // gcell * gcell,
        -(-box.xMax() // gcell) * gcell,
        -(-box.yMax() // gcell) * gcell,
    )


def pin_guides(net):
    """Adds route guides to the ones that release 1.1 stored for a released net, which may not reach
    a pin that its ECO rounds moved: as the global router writes them, each pin's cell gets a guide
    on every layer, and one to the layer above, marked as joined to the pin. A guide over the box of
    all pins made the router's guide-tile iterations take one long net as one worker, which did not
    end in ten minutes."""
    boxes = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    layers = [scratch_tech.findLayer(name) for name in guide_layers]
    for box in boxes:
        cell = snap(box)
        for index, layer in enumerate(layers):
            above = layers[index + 1] if index + 1 < len(layers) else layer
            odb.dbGuide_create(net, layer, layer, cell, False).setIsConnectedToTerm(True)
            if above != layer:
                odb.dbGuide_create(net, layer, above, cell, False).setIsConnectedToTerm(True)


def detailed_route(report, iterations):
    """The router stops some errors (a guide that misses a pin) with a message only: any error
    message stops the script."""
    result = tcl("set failed [catch {detailed_route -output_drc %s -or_seed 42 -verbose 1 -droute_end_iter %d} message]; "
                 "list $failed $message" % (report, iterations))
    if not result.startswith("0 "):
        fail("the detailed router stopped: %s" % result)


def unrouted():
    return {
        net.getName()
        for net in signal_nets(target_block)
        if net.getWire() is None and pin_count(net) >= 2
    }


held_shapes = {}


def target_shapes(name):
    """Shapes of the net's wire in the stage's database, as objects of the scratch database."""
    if name not in held_shapes:
        shapes = []
        for shape in wire_shapes(target_nets[name].getWire()):
            if len(shape) == 3:
                if isinstance(shape[0], odb.dbTechVia):
                    via = scratch_tech.findVia(shape[0].getName())
                else:
                    via = block.findVia(shape[0].getName())
                if via is None:
                    fail("net %s: via %s is not in the scratch database" % (name, shape[0].getName()))
                shapes.append((via, shape[1], shape[2]))
            else:
                shapes.append((scratch_tech.findLayer(shape[0].getName()),) + tuple(shape[1:]))
        held_shapes[name] = shapes
    return held_shapes[name]


def hold(free):
    """Makes every routed net of the stage's database but the free ones special, with its shapes
    taken from the stage's database: the router may drop the wires of a net in the scratch
    database."""
    held = []
    for source in signal_nets(target_block):
        name = source.getName()
        if name in free or source.getWire() is None:
            continue
        net = scratch_nets[name]
        special = odb.dbSWire_create(net, "ROUTED")
        for shape in target_shapes(name):
            if len(shape) == 3:
                odb.dbSBox_create(special, shape[0], shape[1], shape[2], "NONE")
            else:
                odb.dbSBox_create(special, *shape, "NONE")
        # a held net's guides would make the router look for a regular net
        net.clearGuides()
        net.setSpecial()
        held.append(net)
    return held


def release(held):
    for net in held:
        for special in list(net.getSWires()):
            odb.dbSWire_destroy(special)
        net.clearSpecial()


def report_nets(path):
    """Nets that the router's report names, and the number of violations."""
    nets = set()
    count = 0
    if not os.path.exists(path):
        fail("the router wrote no report %s" % path)
    for line in open(path):
        stripped = line.strip()
        if line.startswith("violation type:"):
            count += 1
        elif stripped.startswith("srcs:"):
            for source in stripped.split()[1:]:
                if source.startswith("net:"):
                    nets.add(source[4:].replace("\\", ""))
        elif stripped and not stripped.startswith("bbox") and not stripped.startswith("comment"):
            fail("unparsed line in %s: %s" % (path, line.rstrip()))
    return nets, count


def route(free, released):
    """One pass: routes the free and released nets with the rest held. Returns the number of
    violations left and the held nets that they name."""
    drc_report = "%s/%s.drc.rpt" % (report_dir, target_db)
    for name in free:
        copy_guides(name)
    for name in released:
        net = scratch_nets[name]
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        copy_guides(name)
        pin_guides(net)
    iterations = first_iterations if route_pass == 1 else later_iterations
    held = hold(free | released)
    start = time.time()
    print("pass %d: %d nets free, %d held" % (route_pass, len(free | released), len(held)), flush=True)
    if os.path.exists(drc_report):
        os.remove(drc_report)
    detailed_route(drc_report, iterations)
    release(held)
    names, count = report_nets(drc_report)
    shutil.copy(drc_report, "%s/%s.pass%d.drc.rpt" % (report_dir, target_db, route_pass))
    kinds = collections.Counter(line.strip() for line in open(drc_report) if line.startswith("violation type:"))
    print("pass %d: %d violations after %d s: %s" % (route_pass, count, time.time() - start,
          ", ".join("%d %s" % (n, k[16:]) for k, n in kinds.most_common())), flush=True)
    lost = sorted(name for name in free | released if scratch_nets[name].getWire() is None)
    if lost:
        fail("pass %d: %d nets not routed: %s" % (route_pass, len(lost), " ".join(lost[:20])))
    routed = {name.replace("\\", "") for name in free | released}
    blocking = names - routed
    found = sorted(net.getName() for net in signal_nets(block) if net.getName().replace("\\", "") in blocking)
    return count, found


# --- copy of the routed wires into the stage's database ----------------------------------------


def copy_wire(source_net, net):
    """Writes the source net's wire into the net of the stage's database, opcode for opcode."""
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    source = source_net.getWire()
    if source is None:
        fail("net %s was not routed" % source_net.getName())
    rects = collections.deque(raw_rects(source))
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    decoder = D()
    decoder.begin(source)
    junctions = {}
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op == D.PATH:
            layer = target_tech.findLayer(decoder.getLayer().getName())
            encoder.newPath(layer, decoder.getWireType())
        elif op == D.JUNCTION:
            value = decoder.getJunctionValue()
            if value not in junctions:
                fail("net %s: junction %d before its point" % (net.getName(), value))
            encoder.newPath(junctions[value], decoder.getWireType())
        elif op == D.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif op == D.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif op == D.TECH_VIA:
            via = target_tech.findVia(decoder.getTechVia().getName())
            if via is None:
                fail("net %s: via %s is not in the technology" % (net.getName(), decoder.getTechVia().getName()))
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif op == D.VIA:
            via = target_block.findVia(decoder.getVia().getName())
            if via is None:
                fail("net %s: via %s is not in the database" % (net.getName(), decoder.getVia().getName()))
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif op == D.RECT:
            if not rects:
                fail("net %s: a rectangle without raw data" % net.getName())
            encoder.addRect(*rects.popleft())
        elif op == D.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(target_block.findITerm("%s/%s" % (iterm.getInst().getName(), iterm.getMTerm().getName())))
        elif op == D.BTERM:
            encoder.addBTerm(target_block.findBTerm(decoder.getBTerm().getName()))
        else:
            fail("net %s: wire opcode %d is not copied" % (net.getName(), op))
    encoder.end()
    if rects:
        fail("net %s: %d rectangles left over" % (net.getName(), len(rects)))
    if shape_key(wire_shapes(wire)) != shape_key(wire_shapes(source)) or raw_rects(wire) != raw_rects(source):
        fail("net %s: the copied wire differs from the routed one" % net.getName())


free = unrouted()
for name in free:
    if scratch_nets[name].getWire() is not None:
        fail("net %s has wires in the DEF but none in the database" % name)
released = set()
if os.path.exists(released_list):
    released = set(open(released_list).read().split())
print("pass %d: %d nets to route, %d held nets released before, %d signal nets in all" % (
    route_pass, len(free), len(released), sum(1 for _ in signal_nets(target_block))), flush=True)
count, found = route(free, released) if free else (0, [])
if count and found and route_pass < passes:
    print("pass %d: %d held nets in the violations are released: %s" % (route_pass, len(found), " ".join(found[:40])), flush=True)
    with open(released_list, "w") as handle:
        handle.write("\n".join(sorted(released | set(found))) + "\n")
    sys.exit(AGAIN)

for name in sorted(free | released):
    copy_wire(scratch_nets[name], target_nets[name])
print("%d wires copied into %s (%d routed, %d held nets released), %d violations left" % (
    len(free | released), target_db, len(free), len(released), count), flush=True)

with open("%s/%s.held.txt" % (report_dir, target_db), "w") as handle:
    handle.write("passes: %d\n" % route_pass)
    handle.write("nets routed: %d\n" % len(free))
    handle.write("violations left: %d\n" % count)
    handle.write("held nets released: %d\n" % len(released))
    for name in sorted(released):
        handle.write("  %s\n" % name)

odb.write_db(target, "%s/%s.odb" % (build_dir, target_db))
