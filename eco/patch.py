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


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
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
        net, source = self.source(net)
        key = net.getId()
        if key in self.simulated:
            return self.simulated[key]
        leaf = self.leaf(net)
        if leaf is not None:
            seed = hashlib.sha256(repr(leaf).encode()).digest()
            result = random.Random(seed).getrandbits(self.PATTERNS)
        else:
            inst = source.getInst()
            expression = self.functions.get((inst.getMaster().getName(), source.getMTerm().getName()))
            if expression is None:
                raise RuntimeError("no function for %s/%s" % (inst.getMaster().getName(), source.getMTerm().getName()))
            mask = (1 << self.PATTERNS) - 1
            if expression in ("0", "1"):
                result = mask if expression == "1" else 0
            else:
                v = {iterm.getMTerm().getName(): self.simulate(iterm.getNet()) for iterm in self.inputs(inst)}
                result = eval(expression) & mask
        self.simulated[key] = result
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
    def __init__(self, start, old, new, functions, prefix):
        self.start = start
        self.old = Cones(old, functions)
        self.new = Cones(new, functions)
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
    args = parser.parse_args()

    start = load(args.start)
    old = load(args.old)
    new = load(args.new)
    patch = Patch(start, old, new, read_functions(args.liberty), args.prefix)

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

    for name, pin in changed:
        if name in new_flops and pin != "D":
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
    }
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1, sort_keys=True)
    print("patch: %d changed endpoints, %d new flops, %d copied cells, %d reused nets"
          % (len(changed), len(new_flops), len(patch.created_insts), len(patch.reused_nets)))


main()
