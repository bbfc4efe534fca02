# Detailed routing of the ECO's new and changed nets alone
#
# Run with openroad -python, in three steps. The router reworks the
# neighbourhood of every new wire, and on the whole block that came to most
# of its nets and time, so every net that keeps its wires is held instead:
# "prepare" writes the patched database as DEF and the names of the nets to
# route; "route" reads that into a scratch database, turns each held net into
# a special net whose shapes the router takes as fixed, and routes the rest;
# "splice" copies the new wires into the patched database, whose held wires
# never changed. The scratch database comes from DEF because the router
# crashes writing pin access back into a database that was routed before.
# "route" splices after each round and runs the router's rule check
# ("check", drt::check_drc) on the whole patched database, since the router
# in the scratch database does not see every violation against held wires.
# Where a round leaves violations, the held nets that they name are released
# (their wires taken off and routed with the rest) in a fresh round, up to
# --rounds; splice then replaces their wires too.

import argparse
import os
import subprocess
import sys
import time

import odb
import openroad


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def signal_nets(block):
    return [net for net in block.getNets()
            if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")]


def prepare(args):
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    to_route = [net.getName() for net in signal_nets(block)
                if net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1]
    with open(args.nets, "w") as handle:
        handle.write("\n".join(to_route) + "\n")
    design.writeDef(args.def_file)
    print("ECO route: %d nets to route" % len(to_route))


def hold(net):
    """Replace a net's wires by the same shapes as special wires."""
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                odb.dbSBox_create(swire, via, shape.point.getX(), shape.point.getY(), "NONE")
            else:
                box = item.getBox()
                odb.dbSBox_create(swire, item.getTechLayer(), box.xMin(), box.yMin(),
                                  box.xMax(), box.yMax(), "NONE")
    odb.dbWire_destroy(wire)
    net.setSpecial()


def route_round(args):
    """One round: route the changed nets and the released ones around the rest."""
    tech = openroad.Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = openroad.Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()
    to_route = set(open(args.nets).read().split())
    released = set(open(args.release).read().split()) if args.release else set()
    held = 0
    for net in signal_nets(block):
        if net.getName() in released and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        elif net.getName() not in to_route and net.getWire() is not None:
            hold(net)
            held += 1
    print("ECO route: %d nets held, %d to route, %d of them released" % (held, len(to_route | released), len(released)))

    # Incremental global routing leaves most new nets without stored guides,
    # so the nets to route get their guides here, around the held wires.
    design.evalTclString("set_thread_count %d" % args.threads)
    design.evalTclString("set_routing_layers -signal M2-M7")
    for layer, adjustment in (("M2", 0.50), ("M3", 0.40), ("M4", 0.25), ("M5", 0.25), ("M6", 0.25), ("M7", 0.25)):
        design.evalTclString("set_global_routing_layer_adjustment %s %.2f" % (layer, adjustment))
    design.evalTclString("global_route -verbose")
    design.evalTclString("detailed_route -output_drc %s -verbose 1 -droute_end_iter %d"
                         % (args.drc, args.iterations))
    unrouted = [name for name in sorted(to_route | released) if block.findNet(name).getWire() is None]
    if unrouted:
        raise RuntimeError("%d nets left unrouted, %s first" % (len(unrouted), unrouted[0]))
    design.writeDb(args.out)

    # Held nets that a violation names are released for the next round.
    offenders = set()
    violations = 0
    with open(args.drc) as handle:
        for line in handle:
            if line.startswith("violation type"):
                violations += 1
            elif line.strip().startswith("srcs:"):
                for source in line.split()[1:]:
                    if source.startswith("net:"):
                        name = source[4:]
                        net = block.findNet(name)
                        if net is not None and net.isSpecial() and name not in to_route | released \
                                and net.getSigType() not in ("POWER", "GROUND"):
                            offenders.add(name)
    if violations == 0 and os.path.getsize(args.drc) > 0:
        raise RuntimeError("the router's report %s has lines but no violation was read" % args.drc)
    print("ECO route: %d violations, %d held nets in them" % (violations, len(offenders)))
    with open(args.offenders, "w") as handle:
        handle.write("\n".join(sorted(offenders)) + "\n")
    with open(args.offenders + ".status", "w") as handle:
        handle.write("%d\n" % violations)


def read_violations(path):
    """The router's DRC report as a list of (type, layer, box, sources)."""
    violations = []
    lines = open(path).read().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        if not line.startswith("violation type:"):
            if line.strip():
                raise RuntimeError("unread line %d of %s: %s" % (index + 1, path, line))
            index += 1
            continue
        kind = line.split(":", 1)[1].strip()
        sources = lines[index + 1].strip()
        box = lines[index + 2].strip()
        if not sources.startswith("srcs:") or not box.startswith("bbox ="):
            raise RuntimeError("unread violation at line %d of %s" % (index + 1, path))
        layer = box.rsplit(" ", 1)[1]
        violations.append((kind, layer, box.split("=", 1)[1].split(" on ")[0].strip(),
                           tuple(sources.split()[1:])))
        index += 3
    return violations


def check(args):
    """The router's own rule check of a whole database, written to --drc."""
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(args.db)
    design.evalTclString("set_thread_count %d" % args.threads)
    design.evalTclString("drt::check_drc -output_file %s" % args.drc)
    print("ECO route: %d violations in %s" % (len(read_violations(args.drc)), args.db))


def run_step(step, *options):
    command = ["openroad", "-python", "-exit", __file__, step, *options]
    result = subprocess.run(command)
    if result.returncode != 0:
        raise RuntimeError("%s failed (exit code %d)" % (step, result.returncode))


def route(args):
    """Rounds of route_round, each in a session of its own, until clean.

    The router in the scratch database checks nothing between two fixed shapes
    (a held wire across a new cell's pins) and missed some violations against
    held wires too: the first routed ECO had a clean report from it and 255
    rule violations at sign-off. So after each round the wires are spliced
    into the patched database and the router's rule check runs on the whole
    of it; a violation that the start database does not have names the held
    nets to release for the next round, as the router's own report does."""
    released = set()
    to_route = set(open(args.nets).read().split())
    release_file = args.out + ".release"
    offenders_file = args.out + ".offenders"
    routed_file = args.out + ".routed"
    baseline_file = args.drc + ".start"
    check_file = args.drc + ".check"
    run_step("check", "--db", args.start, "--threads", str(args.check_threads), "--drc", baseline_file)
    baseline = set(violation[:3] for violation in read_violations(baseline_file))
    for round_number in range(1, args.rounds + 1):
        with open(release_file, "w") as handle:
            handle.write("\n".join(sorted(released)) + "\n")
        print("ECO route: round %d" % round_number, flush=True)
        status_file = offenders_file + ".status"
        if os.path.exists(status_file):
            os.remove(status_file)
        run_step("route-round", "--lef", *args.lef, "--def", args.def_file, "--nets", args.nets,
                 "--release", release_file, "--threads", str(args.threads), "--drc", args.drc,
                 "--out", args.out, "--iterations", str(args.iterations), "--offenders", offenders_file)
        if not os.path.exists(status_file):
            raise RuntimeError("round %d wrote no status" % round_number)
        violations = int(open(status_file).read())
        offenders = set(open(offenders_file).read().split())
        print("ECO route: round %d left %d router violations" % (round_number, violations), flush=True)

        with open(routed_file, "w") as handle:
            handle.write("\n".join(sorted(to_route | released)) + "\n")
        run_step("splice", "--db", args.db, "--routed", args.out, "--nets", routed_file,
                 "--release", release_file, "--out", args.final)
        run_step("check", "--db", args.final, "--threads", str(args.check_threads), "--drc", check_file)
        new = [violation for violation in read_violations(check_file) if violation[:3] not in baseline]
        for violation in new:
            for source in violation[3]:
                if source.startswith("net:"):
                    name = source[4:]
                    if name not in to_route and name not in released:
                        offenders.add(name)
        print("ECO route: round %d, rule check: %d violations that the start database lacks, "
              "%d held nets in them" % (round_number, len(new), len(offenders)), flush=True)
        if violations == 0 and not new:
            break
        if not offenders - released:
            raise RuntimeError("round %d left violations between routed nets alone (%s, %s)"
                               % (round_number, args.drc, check_file))
        released |= offenders
    else:
        raise RuntimeError("violations left after %d rounds (%s, %s)" % (args.rounds, args.drc, check_file))
    with open(args.routed_nets, "w") as handle:
        handle.write("\n".join(sorted(to_route | released)) + "\n")
    with open(args.released_nets, "w") as handle:
        handle.write("\n".join(sorted(released)) + "\n")
    print("ECO route: clean after round %d, %d held nets released" % (round_number, len(released)))


def splice(args):
    patched_db, patched = load(args.db)
    routed_db, routed = load(args.routed)
    names = open(args.nets).read().split()
    released = set(open(args.release).read().split()) if args.release else set()

    # Vias that the router made in the scratch database, in the same order
    known = set(via.getName() for via in patched.getVias())
    for via in routed.getVias():
        if via.getName() in known:
            continue
        copy = odb.dbVia_create(patched, via.getName())
        if via.hasParams():
            copy.setViaParams(via.getViaParams())
        else:
            for box in via.getBoxes():
                layer = patched_db.getTech().findLayer(box.getTechLayer().getName())
                odb.dbBox_create(copy, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for patched_via, routed_via in zip(patched.getVias(), routed.getVias()):
        if patched_via.getName() != routed_via.getName():
            raise RuntimeError("via %s stands where %s was expected" % (patched_via.getName(), routed_via.getName()))

    for name in names:
        source = routed.findNet(name).getWire()
        target_net = patched.findNet(name)
        if target_net.getWire() is not None:
            if name not in released:
                raise RuntimeError("net %s already has wires" % name)
            odb.dbWire_destroy(target_net.getWire())
        target = odb.dbWire_create(target_net)
        target.append(source)
    odb.write_db(patched_db, args.out)
    print("ECO route: %d nets spliced" % len(names))


parser = argparse.ArgumentParser()
parser.add_argument("step", choices=["prepare", "route", "route-round", "splice", "check"])
parser.add_argument("--db")
parser.add_argument("--def", dest="def_file")
parser.add_argument("--nets")
parser.add_argument("--lef", nargs="+")
parser.add_argument("--threads", type=int, default=1)
# The rule check took 28 GB at 12 threads on the whole block
parser.add_argument("--check-threads", dest="check_threads", type=int, default=4)
parser.add_argument("--drc")
parser.add_argument("--routed")
parser.add_argument("--out")
parser.add_argument("--start")
parser.add_argument("--final")
parser.add_argument("--iterations", type=int, default=12)
parser.add_argument("--rounds", type=int, default=4)
parser.add_argument("--release")
parser.add_argument("--offenders")
parser.add_argument("--routed-nets", dest="routed_nets")
parser.add_argument("--released-nets", dest="released_nets")
args = parser.parse_args()
start = time.time()
{"prepare": prepare, "route": route, "route-round": route_round, "splice": splice, "check": check}[args.step](args)
print("ECO route: %s took %.0f s" % (args.step, time.time() - start))
