# Functional patch from two synthesised netlists onto a routed database
#
# Run with openroad -python. The endpoints (flop, clock gate and macro inputs,
# output ports) of the new synthesis whose fan-in cone differs from the old
# synthesis are rebuilt in the routed database from the new netlist's gates.
# Register names match between the three databases, gate and net names don't,
# so cones are compared by structure, and a sub-cone that the old synthesis
# already had is taken from the routed database by its net name instead of
# being copied. The result is a Tcl script of database edits, which the ECO
# session sources between the start and end of incremental global routing.

import argparse
import collections
import glob
import gzip
import hashlib
import json
import random
import re
import sys

import odb

sys.setrecursionlimit(200000)

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def plain(name):
    """A database name without the escapes of its brackets."""
    return name.replace("\\", "")


def leaf_values(leaf, count):
    seed = hashlib.sha256(repr(leaf).encode()).digest()
    return random.Random(seed).getrandbits(count)


DATABASES = []


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    DATABASES.append(db)
    return db.getChip().getBlock()


def kind(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith(SEQUENTIAL):
        return "sequential"
    if name.startswith(PHYSICAL):
        return "physical"
    return "gate"


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND")]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


# Synthesis buffers high-fanout nets by their load count, which a patch changes
# on nets that it only reads, so cones are traced through buffers.
def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))


def buffer_input(inst):
    for iterm in signal_iterms(inst):
        if iterm.isInputSignal():
            return iterm.getNet()
    return None


def read_functions(paths):
    """Output pin functions of the library cells, as Python expressions."""
    functions = {}
    for path in paths:
        cell = pin = None
        with gzip.open(path, "rt") if path.endswith(".gz") else open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[(cell, pin)] = python_expression(match.group(1))
    return functions


def python_expression(text):
    text = text.strip()
    if text in ("0", "1"):
        return text
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"([A-Za-z_]\w*)", r"v['\1']", text)


def variable_pattern(index, count):
    width = 1 << index
    pattern = ((1 << width) - 1) << width
    period = width * 2
    while period < (1 << count):
        pattern |= pattern << period
        period *= 2
    return pattern


class Cones:
    """Signatures of nets, down to registers, macros and ports.

    A net whose cone reads at most SMALL leaves is known by its truth table
    over them, a larger cone by its values under random leaf values, so that
    synthesis may map unchanged logic differently. Random values can take a
    changed cone for an unchanged one; the sign-off equivalence proof of the
    patched database against the new synthesis then fails, so nothing is
    taken on trust.
    """

    SMALL = 14
    PATTERNS = 4096

    def __init__(self, block, functions):
        self.block = block
        self.functions = functions
        self.memo = {}
        self.simulated = {}
        self.supports = {}

    def source(self, net):
        """Driver of a net, through buffers."""
        while True:
            source = driver(net)
            if source is None or isinstance(source, odb.dbBTerm):
                return net, source
            inst = source.getInst()
            if kind(inst) == "gate" and is_buffer(inst):
                net = buffer_input(inst)
                continue
            return net, source

    def leaf(self, net):
        net, source = self.source(net)
        if source is None:
            return ("undriven", net.getName())
        if isinstance(source, odb.dbBTerm):
            return ("port", source.getName())
        inst = source.getInst()
        if kind(inst) != "gate":
            return ("leaf", inst.getName(), source.getMTerm().getName())
        return None

    def inputs(self, inst):
        return [iterm for iterm in signal_iterms(inst) if iterm.isInputSignal()]

    def support(self, net):
        net, source = self.source(net)
        key = net.getId()
        if key not in self.supports:
            leaf = self.leaf(net)
            if leaf is not None:
                self.supports[key] = frozenset([leaf])
            else:
                self.supports[key] = None
                result = frozenset()
                for iterm in self.inputs(source.getInst()):
                    result |= self.support(iterm.getNet())
                self.supports[key] = result
        if self.supports[key] is None:
            raise RuntimeError("combinational loop at net " + net.getName())
        return self.supports[key]

    def truth_table(self, net, order):
        values = {leaf: variable_pattern(index, len(order)) for index, leaf in enumerate(order)}
        mask = (1 << (1 << len(order))) - 1
        memo = {}

        def evaluate(net):
            net, source = self.source(net)
            key = net.getId()
            if key in memo:
                return memo[key]
            leaf = self.leaf(net)
            if leaf is not None:
                result = values[leaf]
            else:
                inst = source.getInst()
                expression = self.functions.get((inst.getMaster().getName(), source.getMTerm().getName()))
                if expression is None:
                    raise RuntimeError("no function for %s/%s" % (inst.getMaster().getName(), source.getMTerm().getName()))
                if expression in ("0", "1"):
                    result = mask if expression == "1" else 0
                else:
                    v = {iterm.getMTerm().getName(): evaluate(iterm.getNet()) for iterm in self.inputs(inst)}
                    result = eval(expression) & mask
            memo[key] = result
            return result

        return evaluate(net)

    def simulate(self, net):
        """Values of a net under PATTERNS random assignments of its leaves."""
        return self.simulate_with(net, {}, self.simulated)

    def simulate_with(self, net, overrides, memo):
        """As simulate, with the values of some leaves given."""
        net, source = self.source(net)
        key = net.getId()
        if key in memo:
            return memo[key]
        leaf = self.leaf(net)
        if leaf is not None:
            result = overrides[leaf] if leaf in overrides else leaf_values(leaf, self.PATTERNS)
        else:
            inst = source.getInst()
            expression = self.functions.get((inst.getMaster().getName(), source.getMTerm().getName()))
            if expression is None:
                raise RuntimeError("no function for %s/%s" % (inst.getMaster().getName(), source.getMTerm().getName()))
            mask = (1 << self.PATTERNS) - 1
            if expression in ("0", "1"):
                result = mask if expression == "1" else 0
            else:
                v = {iterm.getMTerm().getName(): self.simulate_with(iterm.getNet(), overrides, memo)
                     for iterm in self.inputs(inst)}
                result = eval(expression) & mask
        memo[key] = result
        return result

    def net(self, net):
        if net is None:
            return ("open",)
        net, source = self.source(net)
        key = net.getId()
        if key in self.memo:
            return self.memo[key]
        leaf = self.leaf(net)
        if leaf is not None:
            signature = leaf
        else:
            support = self.support(net)
            if len(support) <= self.SMALL:
                order = tuple(sorted(support))
                signature = ("function", order, self.truth_table(net, order))
            else:
                signature = ("simulated", tuple(sorted(support)), self.simulate(net))
        self.memo[key] = signature
        return signature

    def endpoints(self, scope):
        points = {}
        for inst in self.block.getInsts():
            if kind(inst) not in ("sequential", "macro") or not inst.getName().startswith(scope):
                continue
            for iterm in signal_iterms(inst):
                if iterm.isInputSignal():
                    points[(inst.getName(), iterm.getMTerm().getName())] = iterm
        return points

    def endpoint_signature(self, point):
        return self.net(point.getNet())


def tcl_name(name):
    return "{" + name + "}"


class Patch:
    def __init__(self, start, old, new, functions, prefix, substituted=()):
        self.start = start
        self.functions = functions
        self.old = Cones(old, functions)
        self.new = Cones(new, functions)
        self.substituted = set(substituted)
        self.prefix = prefix
        self.lines = []
        self.mapped = {}
        self.copied = {}
        self.created_insts = []
        self.created_nets = []
        self.reused_nets = set()
        self.new_flops = []
        self.old_net_by_signature = {}
        self.count = 0

    def emit(self, line):
        self.lines.append(line)

    def fresh(self, kind_prefix):
        self.count += 1
        return "%s%s%d" % (self.prefix, kind_prefix, self.count)

    def index_old_nets(self, scope):
        for net in self.old.block.getNets():
            if net.getSigType() in ("POWER", "GROUND") or not net.getName().startswith(scope):
                continue
            signature = self.old.net(net)
            # A net that mixes substituted registers with other leaves may be
            # rewired below, so it changes function and is not reused.
            support = set(signature[1]) if signature[0] in ("function", "simulated") else set()
            if support & self.substituted and not support <= self.substituted:
                continue
            if signature[0] in ("function", "simulated"):
                self.old_net_by_signature.setdefault(signature, net.getName())

    def start_net_of_port(self, name):
        bterm = self.start.findBTerm(name)
        net = bterm.getNet()
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
            buffer = loads[0].getInst()
            for iterm in signal_iterms(buffer):
                if iterm.isOutputSignal():
                    return "net", iterm.getNet().getName()
        return "net", net.getName()

    def map_net(self, net):
        """Start-database net (as a Tcl expression) carrying the new net's function."""
        key = net.getId()
        if key in self.mapped:
            return self.mapped[key]
        signature = self.new.net(net)
        source = driver(net)
        if source is None:
            raise RuntimeError("undriven net in the new netlist: " + net.getName())
        if isinstance(source, odb.dbBTerm):
            result = "[%s findNet %s]" % ("$block", tcl_name(self.start_net_of_port(source.getName())[1]))
        elif kind(source.getInst()) != "gate":
            name = source.getInst().getName()
            pin = source.getMTerm().getName()
            if self.start.findInst(name) is None and name not in self.new_flops:
                raise RuntimeError("leaf %s of the new netlist is neither in the database nor new" % name)
            result = "[psc_eco_output_net %s %s]" % (tcl_name(name), pin)
        elif is_buffer(source.getInst()):
            result = self.map_net(buffer_input(source.getInst()))
        else:
            old_name = self.old_net_by_signature.get(signature)
            start_net = self.start.findNet(old_name) if old_name else None
            if start_net is not None and driver(start_net) is not None:
                self.reused_nets.add(old_name)
                result = "[$block findNet %s]" % tcl_name(old_name)
            else:
                result = self.copy_gate(source.getInst(), source.getMTerm().getName())
        self.mapped[key] = result
        return result

    def copy_gate(self, inst, pin):
        if inst.getId() not in self.copied:
            name = self.fresh("cell_")
            self.copied[inst.getId()] = (name, {})
            self.created_insts.append((name, inst))
            outputs = self.copied[inst.getId()][1]
            for iterm in signal_iterms(inst):
                if iterm.isOutputSignal():
                    net_name = self.fresh("net_")
                    outputs[iterm.getMTerm().getName()] = net_name
                    self.created_nets.append(net_name)
            connections = []
            for iterm in signal_iterms(inst):
                if iterm.isInputSignal():
                    connections.append((iterm.getMTerm().getName(), self.map_net(iterm.getNet())))
            self.emit("psc_eco_cell %s %s" % (name, inst.getMaster().getName()))
            for mterm, net_name in outputs.items():
                self.emit("psc_eco_connect %s %s [odb::dbNet_create $block %s]" % (name, mterm, net_name))
            for mterm, expression in connections:
                self.emit("psc_eco_connect %s %s %s" % (name, mterm, expression))
        name, outputs = self.copied[inst.getId()]
        return "[$block findNet %s]" % outputs[pin]


class Rewire:
    """Endpoints whose new cone is their old cone with some registers read
    through a kept net of the new synthesis instead (eco/rewire.json): the old
    gates stay in place, and only the pins that read those registers (through
    logic of their own) are moved to a copy of the kept net's cone. A lane
    gate that two classes of endpoint share, or that also feeds an endpoint
    outside them, stops the rewiring, and the cones are then copied whole."""

    def __init__(self, patch, spec, new_nets):
        self.patch = patch
        self.pattern = re.compile(spec["leaf"])
        self.templates = spec["cuts"]
        mask = (1 << Cones.PATTERNS) - 1
        self.cut_nets = [{} for template in self.templates]
        self.old_leaves = {}
        self.overrides = [{} for template in self.templates]
        self.memos = [{} for template in self.templates]
        for inst in patch.old.block.getInsts():
            match = self.pattern.match(plain(inst.getName()))
            if not match or kind(inst) != "sequential":
                continue
            key = match.group(1)
            for iterm in signal_iterms(inst):
                if not iterm.isOutputSignal():
                    continue
                leaf = ("leaf", inst.getName(), iterm.getMTerm().getName())
                inverted = iterm.getMTerm().getName().endswith("N")
                self.old_leaves[leaf] = (key, inverted)
                for index, template in enumerate(self.templates):
                    name = template.format(key)
                    if name not in new_nets:
                        raise RuntimeError("kept net %s is not in the new netlist" % name)
                    self.cut_nets[index][key] = new_nets[name]
                    values = patch.new.simulate(new_nets[name])
                    self.overrides[index][leaf] = (~values & mask) if inverted else values
        if not self.old_leaves:
            raise RuntimeError("no register matches %s" % spec["leaf"])
        self.start_cones = None
        self.extra_cells = collections.Counter()
        self.rewired_pins = []
        self.memo = {}

    def classify(self, old_point, new_point):
        """Index of the kept nets that, read in place of the registers, give
        the old cone the new cone's function under random leaf values; None
        if no set of them does. The sign-off equivalence proof of the patched
        database then decides."""
        new_value = self.patch.new.simulate(new_point.getNet())
        old_net = old_point.getNet()
        if not self.patch.old.support(old_net) & set(self.old_leaves):
            return None
        for index in range(len(self.templates)):
            if self.patch.old.simulate_with(old_net, self.overrides[index], self.memos[index]) == new_value:
                return index
        return None

    def plan(self, endpoints):
        """Pins to move, as {(instance, pin): (start net, class)}, or a reason."""
        start = self.patch.start
        self.start_cones = Cones(start, self.patch.functions)
        self.start_leaves = {}
        for inst in start.getInsts():
            match = self.pattern.match(plain(inst.getName()))
            if match and kind(inst) == "sequential":
                for iterm in signal_iterms(inst):
                    if iterm.isOutputSignal():
                        self.start_leaves[("leaf", inst.getName(), iterm.getMTerm().getName())] = \
                            (match.group(1), iterm.getMTerm().getName().endswith("N"))
        leaves = set(self.start_leaves)
        ends = {}
        stack = []
        for name, pin, index in endpoints:
            iterm = start.findInst(name).findITerm(pin)
            ends[(name, pin)] = index
            stack.append((iterm, index))
        boundary = {}
        lane = {}
        mixed = {}
        while stack:
            iterm, index = stack.pop()
            net = iterm.getNet()
            if net is None:
                continue
            support = self.start_cones.support(net)
            if not support & leaves:
                continue
            if support <= leaves:
                boundary[(iterm.getInst().getName(), iterm.getMTerm().getName())] = (net, index)
                continue
            if mixed.setdefault(net.getId(), (net, index))[1] != index:
                return "net %s serves two classes" % net.getName()
            source = driver(net)
            if source is None or isinstance(source, odb.dbBTerm) or kind(source.getInst()) != "gate":
                return "net %s is not driven by a gate" % net.getName()
            inst = source.getInst()
            if inst.getId() in lane:
                if lane[inst.getId()] != index:
                    return "gate %s serves two classes" % inst.getName()
                continue
            lane[inst.getId()] = index
            for pin in self.start_cones.inputs(inst):
                stack.append((pin, index))
        for net, index in mixed.values():
            if net.getBTerms():
                return "net %s reaches a port" % net.getName()
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if lane.get(inst.getId()) == index:
                    continue
                if ends.get((inst.getName(), iterm.getMTerm().getName())) == index:
                    continue
                return "net %s also feeds %s/%s" % (net.getName(), inst.getName(), iterm.getMTerm().getName())
        self.lane_gates = len(lane)
        return boundary

    def cell(self, master, inputs):
        """A new cell; inputs are (pin, net expression); returns {output pin: net name}."""
        patch = self.patch
        name = patch.fresh("cell_")
        patch.emit("psc_eco_cell %s %s" % (name, master.getName()))
        outputs = {}
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND") or mterm.getIoType() != "OUTPUT":
                continue
            net_name = patch.fresh("net_")
            patch.created_nets.append(net_name)
            outputs[mterm.getName()] = net_name
            patch.emit("psc_eco_connect %s %s [odb::dbNet_create $block %s]" % (name, mterm.getName(), net_name))
        for pin, expression in inputs:
            patch.emit("psc_eco_connect %s %s %s" % (name, pin, expression))
        self.extra_cells[master.getName()] += 1
        return outputs

    def selected(self, index, key, inverted):
        """Net carrying the kept net's value, or its complement."""
        memo_key = ("selected", index, key, inverted)
        if memo_key not in self.memo:
            expression = self.patch.map_net(self.cut_nets[index][key])
            if inverted:
                master = DATABASES[0].findMaster("INVx3_ASAP7_75t_R")
                outputs = self.cell(master, [("A", expression)])
                expression = "[$block findNet %s]" % outputs["Y"]
            self.memo[memo_key] = expression
        return self.memo[memo_key]

    def replacement(self, net, index):
        """Net expression with the start net's function over the kept nets."""
        net, source = self.start_cones.source(net)
        memo_key = ("net", net.getId(), index)
        if memo_key in self.memo:
            return self.memo[memo_key]
        leaf = self.start_cones.leaf(net)
        support = sorted(self.start_cones.support(net))
        if leaf is not None:
            key, inverted = self.start_leaves[leaf]
            result = self.selected(index, key, inverted)
        elif len(support) == 1 and self.start_cones.truth_table(net, support) in (1, 2):
            key, inverted = self.start_leaves[support[0]]
            same = self.start_cones.truth_table(net, support) == 2
            result = self.selected(index, key, inverted == same)
        else:
            inst = source.getInst()
            inputs = [(pin.getMTerm().getName(), self.replacement(pin.getNet(), index))
                      for pin in self.start_cones.inputs(inst)]
            outputs = self.cell(inst.getMaster(), inputs)
            result = "[$block findNet %s]" % outputs[source.getMTerm().getName()]
        self.memo[memo_key] = result
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--rewire", help="registers read through kept nets (JSON)")
    args = parser.parse_args()

    start = load(args.start)
    old = load(args.old)
    new = load(args.new)
    spec = None
    new_nets = {}
    if args.rewire:
        with open(args.rewire) as handle:
            spec = json.load(handle)
        wanted = set(template.format(match) for template in spec["cuts"] for match in spec["keys"])
        new_nets = {plain(net.getName()): net for net in new.getNets() if plain(net.getName()) in wanted}
    patch = Patch(start, old, new, read_functions(args.liberty), args.prefix)
    rewire = Rewire(patch, spec, new_nets) if spec else None
    if rewire:
        patch.substituted = set(rewire.old_leaves)

    old_points = patch.old.endpoints(args.scope)
    new_points = patch.new.endpoints(args.scope)
    removed = sorted(set(name for name, pin in old_points) - set(name for name, pin in new_points))
    if removed:
        raise RuntimeError("registers removed by the patch: %s" % " ".join(removed[:20]))

    changed = []
    for key, point in sorted(new_points.items()):
        if key not in old_points or patch.old.endpoint_signature(old_points[key]) != patch.new.endpoint_signature(point):
            changed.append(key)

    new_flops = sorted(set(name for name, pin in changed if name != "port" and start.findInst(name) is None))
    patch.new_flops = new_flops
    for name, pin in changed:
        if name == "port":
            raise RuntimeError("output port %s changed; the patch handles registers only" % pin)
        inst = new.findInst(name)
        if kind(inst) != "sequential" or not inst.getMaster().getName().startswith("DFF"):
            raise RuntimeError("endpoint %s/%s is not a plain flop" % (name, pin))
        if name not in new_flops and pin != "D":
            raise RuntimeError("pin %s of %s changed" % (pin, name))

    patch.index_old_nets(args.scope)
    patch.emit("set block [ord::get_db_block]")

    # New flops first, so that cones may read their outputs
    flop_records = []
    for name in new_flops:
        inst = new.findInst(name)
        clock = inst.findITerm("CLK").getNet()
        clock_source = driver(clock)
        clock_name = clock_source.getName() if isinstance(clock_source, odb.dbBTerm) else None
        if clock_name is None:
            raise RuntimeError("new flop %s is on a gated clock" % name)
        patch.emit("psc_eco_flop %s %s" % (tcl_name(name), inst.getMaster().getName()))
        flop_records.append({"name": name, "master": inst.getMaster().getName(), "clock": clock_name})

    # Endpoints that a rewiring of their old cone serves
    substituted = []
    rewire_note = "no rewiring asked for"
    if rewire:
        for name, pin in changed:
            if name in new_flops:
                continue
            index = rewire.classify(old_points[(name, pin)], new_points[(name, pin)])
            if index is not None:
                substituted.append((name, pin, index))
        plan = rewire.plan(substituted) if substituted else "no endpoint is the old cone with kept nets"
        if isinstance(plan, str):
            rewire_note = "rewiring refused, cones copied: " + plan
            print("patch: " + rewire_note)
            substituted = []
        else:
            rewire_note = "%d endpoints rewired through %d pins" % (len(substituted), len(plan))
            for (inst_name, pin), (net, index) in sorted(plan.items()):
                expression = rewire.replacement(net, index)
                patch.emit("psc_eco_endpoint %s %s %s" % (tcl_name(inst_name), pin, expression))
                rewire.rewired_pins.append("%s/%s" % (inst_name, pin))
    done = set((name, pin) for name, pin, index in substituted)

    for name, pin in changed:
        if name in new_flops and pin != "D":
            continue
        if (name, pin) in done:
            continue
        inst = new.findInst(name)
        expression = patch.map_net(inst.findITerm(pin).getNet())
        patch.emit("psc_eco_endpoint %s %s %s" % (tcl_name(name), pin, expression))

    with open(args.tcl, "w") as handle:
        handle.write("# generated by eco/patch.py, do not edit\n")
        handle.write("\n".join(patch.lines) + "\n")

    report = {
        "changed_endpoints": ["%s/%s" % key for key in changed],
        "new_flops": flop_records,
        "copied_cells": len(patch.created_insts),
        "reused_nets": len(patch.reused_nets),
        "cells_by_master": dict(collections.Counter(inst.getMaster().getName() for name, inst in patch.created_insts)),
        "rewiring": rewire_note,
        "rewired_endpoints": ["%s/%s" % (name, pin) for name, pin, index in substituted],
        "rewired_pins": rewire.rewired_pins if rewire else [],
        "rewiring_cells_by_master": dict(rewire.extra_cells) if rewire else {},
    }
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1, sort_keys=True)
    print("patch: %d changed endpoints, %d new flops, %d copied cells, %d reused nets, %s, %d rewiring cells"
          % (len(changed), len(new_flops), len(patch.created_insts), len(patch.reused_nets), rewire_note,
             sum(rewire.extra_cells.values()) if rewire else 0))


main()
