#!/usr/bin/env python3
"""Functional patch of the routed database from the resynthesised netlist.

Reads the netlist synthesised from the patched RTL and a listing of the routed database, finds
the registers that the patch adds and every register D pin, clock-gate enable pin, macro input and
output port whose logic reaches one of them, and writes an OpenROAD script that copies those cones
into the database. A cone stops at a register, port or macro pin, and at a named net of the
database whose logic reaches no added register, so that unchanged logic is shared.

A gated register (--gated) keeps the logic that it feeds in the database: a net that the new
netlist keeps by name is copied with its cone, and an AND gate of the register's output and that
net takes over the register's loads in the database, its scan path apart. The new netlist's logic
behind the kept net is not followed, so its registers are no endpoints.
"""

import argparse
import re
import sys
from collections import defaultdict


def parse_liberty_directions(paths):
    directions = {}
    cell = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([A-Za-z0-9_\[\]]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?\s*;', line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    pin = None
    return directions


def normal(name):
    return name.replace("\\", "").strip()


token = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|[{},]")


def split_expression(text, widths):
    """Bits of a net expression, most significant first."""
    bits = []
    for item in token.findall(text):
        if item in "{},":
            continue
        if "'" in item:
            size, value = item.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0]]
            number = int(value[1:], base)
            for index in range(int(size) - 1, -1, -1):
                bits.append("1'b%d" % ((number >> index) & 1))
            continue
        item = item.replace(" ", "")
        if item.startswith("\\"):
            bits.append(normal(item))
            continue
        match = re.match(r"(.*)\[(\d+)\]$", item)
        if match:
            bits.append("%s[%s]" % match.groups())
        elif item in widths:
            high, low = widths[item]
            step = -1 if high >= low else 1
            for index in range(high, low + step, step):
                bits.append("%s[%d]" % (item, index))
        else:
            bits.append(item)
    return bits


def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+)\s*\(", text)
    if len(modules) != 1:
        sys.exit("expected one flat module, found %d" % len(modules))
    widths = {}
    ports = {}
    for kind, high, low, names in re.findall(r"^\s*(input|output|wire|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = normal(name)
            if high:
                widths[name] = (int(high), int(low))
            if kind in ("input", "output"):
                ports[name] = kind
    assigns = []
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?);", text, re.M):
        assigns.append((split_expression(left, widths), split_expression(right, widths)))
    cells = []
    body = re.split(r";\s*\n", text)
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
    for statement in body:
        statement = statement.strip()
        if not statement or statement.split()[0] in ("module", "input", "output", "wire", "inout", "assign", "endmodule", "reg"):
            continue
        match = instance.match(statement)
        if not match:
            continue
        master, name, pins_text = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", pins_text):
            bits = split_expression(net, widths)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins["%s[%d]" % (pin, index)] = bit
        cells.append((master, normal(name), pins))
    port_bits = {}
    for name, kind in ports.items():
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            for index in range(high, low + step, step):
                port_bits["%s[%d]" % (name, index)] = kind
        else:
            port_bits[name] = kind
    return cells, assigns, port_bits


class Aliases:
    def __init__(self):
        self.parent = {}

    def find(self, name):
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(name, name) != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # keep a port or a constant as the representative
            if b.startswith("1'b") or not a.startswith("1'b") and b in self.preferred:
                a, b = b, a
            self.parent[b] = a


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--database", required=True, help="listing: 'inst NAME MASTER' and 'net NAME' lines")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--added", required=True, help="file of regular expressions, one a line, for the registers that the patch adds")
    parser.add_argument("--changed", help="file of regular expressions for registers of release 1.1 whose next state the patch changes")
    parser.add_argument("--gated", help="file of 'REGISTER NET' lines: the database's loads of REGISTER take REGISTER AND the kept NET")
    arguments = parser.parse_args()

    directions = parse_liberty_directions(arguments.liberty)
    cells, assigns, port_bits = parse_netlist(arguments.netlist)

    aliases = Aliases()
    aliases.preferred = set(port_bits)
    for left, right in assigns:
        if len(left) != len(right):
            sys.exit("assign of unequal widths: %s" % left[:2])
        for a, b in zip(left, right):
            aliases.join(b, a)

    # buffers are wires here; the database's repair sizes the copied nets again
    unbuffered = []
    for master, name, pins in cells:
        if re.match(r"sg13g2_buf_\d+$", master):
            aliases.join(pins["A"], pins["X"])
        else:
            unbuffered.append((master, name, pins))
    cells = unbuffered

    database_insts = {}
    database_nets = set()
    for line in open(arguments.database):
        fields = line.split()
        if fields[0] == "inst":
            database_insts[normal(fields[1])] = fields[2]
        elif fields[0] == "net":
            database_nets.add(normal(fields[1]))

    # cells of the synthesised netlist
    driver = {}
    loads = defaultdict(list)
    cell_by_name = {}
    for index, (master, name, pins) in enumerate(cells):
        if master not in directions:
            sys.exit("no Liberty direction for %s" % master)
        cell_by_name[name] = (master, pins)
        for pin, net in pins.items():
            net = aliases.find(net)
            pins[pin] = net
            direction = directions[master].get(pin.split("[")[0])
            if direction is None:
                sys.exit("pin %s of %s not in Liberty" % (pin, master))
            if direction == "output":
                if net in driver:
                    sys.exit("net %s has two drivers" % net)
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def is_flop(master):
        return master.startswith("sg13g2_dfrbpq")

    def is_gate(master):
        return master == "sg13g2_slgcp_1"

    def is_macro(master):
        return master.startswith("RM_IHPSG13")

    def is_tie(master):
        return master in ("sg13g2_tiehi", "sg13g2_tielo")

    # Registers are matched by name. Synthesis can leave a register that the patch does not touch
    # without its name; such a register may not feed a copied cone.
    anonymous = re.compile(r"_\d+_$")
    all_flops = {name for name, (master, pins) in cell_by_name.items() if is_flop(master)}
    unnamed_flops = {name for name in all_flops if anonymous.match(name)}
    flops = all_flops - unnamed_flops
    patterns = [line.strip() for line in open(arguments.added) if line.strip() and not line.startswith("#")]
    if not patterns:
        sys.exit("no register patterns in %s" % arguments.added)

    def added(name):
        register = name.split("$")[0]
        return any(re.fullmatch(pattern, register) for pattern in patterns)

    new_flops = sorted(name for name in flops if added(name))
    for name in new_flops:
        if name in database_insts:
            sys.exit("added register %s is already in the database" % name)
    for pattern in patterns:
        if not any(re.fullmatch(pattern, name.split("$")[0]) for name in new_flops):
            sys.exit("pattern %s matches no register of the netlist" % pattern)
    # Registers that release 1.1 merged with an equal one are missing from the database too; they
    # may not feed a copied cone either.
    merged_flops = {name for name in flops if name not in database_insts and not added(name)}
    unnamed_flops |= merged_flops
    flops -= merged_flops
    for name in flops:
        if name in database_insts and not database_insts[name].startswith("sg13g2_sdfrbpq"):
            sys.exit("register %s is a %s in the database" % (name, database_insts[name]))

    # gated registers and their kept nets
    gated = []
    if arguments.gated:
        for line in open(arguments.gated):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2:
                sys.exit("unparsed line in %s: %s" % (arguments.gated, line.strip()))
            register, kept = fields
            kept = aliases.find(kept)
            if register not in flops or register not in database_insts:
                sys.exit("gated register %s is not a register of both the netlist and the database" % register)
            if kept not in driver:
                sys.exit("kept net %s has no driver in the netlist" % kept)
            gated.append((register, kept))
    kept_nets = {kept for register, kept in gated}

    # fan-out of the added registers up to the endpoints
    reached_nets = set()
    frontier = [cell_by_name[name][1]["Q"] for name in new_flops]
    while frontier:
        net = frontier.pop()
        if net in reached_nets:
            continue
        reached_nets.add(net)
        if net in kept_nets:
            continue
        for name, pin in loads.get(net, []):
            master, pins = cell_by_name[name]
            if is_flop(master) or is_gate(master) or is_macro(master):
                continue
            for out_pin, out_net in pins.items():
                if directions[master][out_pin.split("[")[0]] == "output":
                    frontier.append(out_net)

    def loads_of_gate(gate):
        return [name for name, pin in loads.get(cell_by_name[gate][1]["GCLK"], [])]

    # Registers whose logic the patch changes without an added register in its cone are named by
    # the patch; their data pins and clock-gate enables are endpoints too.
    changed_patterns = []
    if arguments.changed:
        changed_patterns = [line.strip() for line in open(arguments.changed) if line.strip() and not line.startswith("#")]
    named_changed = set()
    for pattern in changed_patterns:
        matched = [name for name in flops if re.fullmatch(pattern, name.split("$")[0]) and name not in new_flops]
        if not matched:
            sys.exit("pattern %s matches no register of the netlist" % pattern)
        named_changed.update(matched)

    endpoints = []
    for net in sorted(reached_nets):
        for name, pin in loads.get(net, []):
            master, pins = cell_by_name[name]
            if is_flop(master) and name in unnamed_flops:
                sys.exit("unnamed register %s is reached" % name)
            if is_flop(master) and pin == "D" and name not in new_flops:
                endpoints.append(("flop", name, pin, net))
            elif is_flop(master) and pin == "RESET_B":
                sys.exit("a reset pin is reached: %s" % name)
            elif is_gate(master) and pin == "GATE":
                # a gate of added registers only becomes their enable multiplexers
                if any(flop not in new_flops for flop in loads_of_gate(name)):
                    endpoints.append(("gate", name, pin, net))
            elif is_macro(master):
                endpoints.append(("macro", name, pin, net))
        if port_bits.get(net) == "output":
            sys.exit("output port %s is reached; not handled" % net)
    reached_endpoints = {(kind, name) for kind, name, pin, net in endpoints}
    for name in sorted(named_changed):
        master, pins = cell_by_name[name]
        if ("flop", name) not in reached_endpoints:
            endpoints.append(("flop", name, "D", pins["D"]))
            reached_endpoints.add(("flop", name))
        clock = pins["CLK"]
        if clock in driver and is_gate(cell_by_name[driver[clock][0]][0]):
            gate = driver[clock][0]
            if ("gate", gate) not in reached_endpoints:
                endpoints.append(("gate", gate, "GATE", cell_by_name[gate][1]["GATE"]))
                reached_endpoints.add(("gate", gate))

    # clock gates and the registers behind them
    gate_of = {}
    gate_flops = defaultdict(list)
    for name in flops:
        clock = cell_by_name[name][1]["CLK"]
        if clock in driver and is_gate(cell_by_name[driver[clock][0]][0]):
            gate_of[name] = driver[clock][0]
            gate_flops[driver[clock][0]].append(name)

    # cones
    def is_cut(net):
        if net.startswith("1'b"):
            return True
        if net in port_bits:
            return True
        if net not in driver:
            return True
        master = cell_by_name[driver[net][0]][0]
        if is_flop(master) or is_macro(master) or is_gate(master):
            return True
        if net not in reached_nets and net in database_nets and not re.match(r"_\d+_$", net):
            return True
        return False

    copied = {}
    def collect(net):
        stack = [net]
        while stack:
            net = stack.pop()
            if is_cut(net):
                continue
            name = driver[net][0]
            if name in copied:
                continue
            master, pins = cell_by_name[name]
            copied[name] = master
            for pin, input_net in pins.items():
                if directions[master][pin.split("[")[0]] != "output":
                    stack.append(input_net)

    for kind, name, pin, net in endpoints:
        collect(net)
    for register, kept in gated:
        if kept not in reached_nets:
            sys.exit("kept net %s is not reached from an added register" % kept)
        collect(kept)
    gates_new = set()
    for name in new_flops:
        collect(cell_by_name[name][1]["D"])
        gate = gate_of.get(name)
        if gate:
            others = [flop for flop in gate_flops[gate] if flop not in new_flops]
            if others:
                continue
            gates_new.add(gate)
            collect(cell_by_name[gate][1]["GATE"])
    for gate in gates_new:
        if cell_by_name[gate][1]["CLK"] != "clk_core":
            sys.exit("new clock gate %s is not on clk_core" % gate)

    # net references
    prefix = arguments.prefix
    net_names = {}
    def reference(net):
        """Tcl expression for the database net that carries a net of the new netlist."""
        if net in net_names:
            return "[new_net %s]" % net_names[net]
        if net.startswith("1'b"):
            sys.exit("constant %s in a cone" % net)
        if net in driver and driver[net][0] in copied:
            net_names[net] = "%s_net_%d" % (prefix, len(net_names))
            return "[new_net %s]" % net_names[net]
        if net in driver:
            name, pin = driver[net]
            master = cell_by_name[name][0]
            if name in new_flops:
                return "[new_flop_q {%s}]" % name
            if name in unnamed_flops:
                sys.exit("unnamed register %s feeds a copied cone" % name)
            if is_flop(master) or is_macro(master):
                return "[pin_net {%s} %s]" % (name, pin)
            return "[named_net {%s}]" % net
        if net in port_bits:
            return "[port_net {%s}]" % net
        sys.exit("net %s has no driver" % net)

    lines = []
    out = lines.append
    out("# generated by scripts/eco1_patch.py from %s; do not edit" % arguments.netlist)
    out("set eco_cells {}")
    out("set eco_flops {}")
    out("set eco_endpoints {}")

    # added registers
    for name in new_flops:
        master, pins = cell_by_name[name]
        out("add_flop {%s} sg13g2_sdfrbpq_1 {%s}" % (name, "gated" if name in gate_of else "plain"))

    # copied cells
    for index, name in enumerate(sorted(copied)):
        master = copied[name]
        cell_name = "%s_cell_%d" % (prefix, index)
        out("add_cell %s %s" % (cell_name, master))
        copied[name] = (master, cell_name)
    for name in sorted(copied):
        master, cell_name = copied[name]
        pins = cell_by_name[name][1]
        for pin in sorted(pins):
            out("connect_pin %s %s %s" % (cell_name, pin, reference(pins[pin])))

    # endpoints move to the copied logic
    for kind, name, pin, net in endpoints:
        if kind == "flop":
            gate = gate_of.get(name)
            peers = sorted(flop for flop in gate_flops[gate] if flop not in new_flops) if gate else []
            out("check_gating {%s} {%s}" % (name, " ".join("{%s}" % flop for flop in peers)))
            out("move_endpoint [flop_pin {%s} D] %s" % (name, reference(net)))
        elif kind == "gate":
            members = sorted(gate_flops[name])
            old = [flop for flop in members if flop not in new_flops]
            out("move_endpoint [gate_pin {%s}] %s" % (" ".join("{%s}" % flop for flop in old), reference(net)))
        else:
            out("move_endpoint [macro_pin {%s} %s] %s" % (name, pin, reference(net)))

    # gated registers: their loads in the database take the AND of the output and the kept net
    for register, kept in gated:
        out("gate_output {%s} %s" % (register, reference(kept)))

    # inputs of the added registers; an enable becomes a multiplexer
    for name in new_flops:
        pins = cell_by_name[name][1]
        data = reference(pins["D"])
        gate = gate_of.get(name)
        if gate is None:
            out("flop_data {%s} %s" % (name, data))
        elif gate in gates_new:
            out("flop_enable {%s} %s %s" % (name, data, reference(cell_by_name[gate][1]["GATE"])))
        else:
            old = [flop for flop in gate_flops[gate] if flop not in new_flops]
            out("flop_enable {%s} %s [[gate_pin {%s}] getNet]" % (name, data, " ".join("{%s}" % flop for flop in sorted(old))))
        reset = pins["RESET_B"]
        peers = [flop for flop in flops if flop not in new_flops and cell_by_name[flop][1]["RESET_B"] == reset]
        clock = cell_by_name[gate][1]["CLK"] if gate else pins["CLK"]
        clock_peers = [flop for flop in flops if flop not in new_flops and flop not in gate_of and cell_by_name[flop][1]["CLK"] == clock]
        out("peer_list reset_peers {%s} {%s}" % (name, " ".join("{%s}" % flop for flop in sorted(peers)[:4000])))
        out("peer_list clock_peers {%s} {%s}" % (name, " ".join("{%s}" % flop for flop in sorted(clock_peers))))

    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(arguments.report, "w") as handle:
        handle.write("added registers: %d\n" % len(new_flops))
        for name in new_flops:
            handle.write("  %s%s\n" % (name, " (enable as multiplexer)" if name in gate_of else ""))
        handle.write("endpoints moved to copied logic: %d\n" % len(endpoints))
        for kind, name, pin, net in endpoints:
            handle.write("  %s %s %s\n" % (kind, name, pin))
        handle.write("gated registers: %d\n" % len(gated))
        for register, kept in gated:
            handle.write("  %s AND %s\n" % (register, kept))
        handle.write("copied cells: %d\n" % len(copied))
        counts = defaultdict(int)
        for master, cell_name in copied.values():
            counts[master] += 1
        for master in sorted(counts):
            handle.write("  %s %d\n" % (master, counts[master]))
    print(open(arguments.report).read())


if __name__ == "__main__":
    main()
