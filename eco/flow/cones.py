#!/usr/bin/env python3
"""Register views of a mapped netlist for the functional ECO.

comb     NETLIST PREFIX OUT.v TECH_DIR
    The netlist with its registers, clock gates and macros cut out: their
    outputs become inputs and their inputs become outputs, named after the
    instance and pin, so that two netlists can be compared register by
    register. Nets named by synthesis (_123_) take PREFIX so that no two
    of them match by name; named nets keep their names and are compared too.
match    GOLD.v GATE.v
    Fails unless both views have the same register, clock gate and macro
    pins, so that no register of either is left out of the comparison.
cones    GOLD NETLIST CHANGED.txt NETS.txt OUT.tcl TECH_DIR
    The fan-in cone of each listed register input in the new netlist, back
    to registers, clock gates, macros, ports and the named nets that both
    netlists and the database (NETS.txt) have and that equiv proved equal
    (CHANGED.txt.status), as a Tcl list for eco/flow/patch.tcl. Tie cells
    are copied with the cone.
"""

import re
import sys
from pathlib import Path

STATE = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram_)")
INNER = re.compile(r"^_\d+_$")


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        match = re.match(r"\\(\S+)\s*(\[\d+\])?$", text)
        if not match:
            raise SystemExit(f"cannot read net {text!r}")
        return match.group(1) + (match.group(2) or "")
    if re.match(r"^\d+'[bh][01]$", text):
        return "const:" + text[-1]
    if "{" in text or "," in text:
        raise SystemExit(f"concatenation not handled: {text!r}")
    return text


def read_netlist(path):
    text = Path(path).read_text()
    module = re.search(r"module\s+(\S+)\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not module:
        raise SystemExit(f"{path}: no module")
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = []
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(((?:\\\S+ ?)?[^()]*?)\)\s*(?:,|$)", pins, re.M):
            net = net.strip()
            if net.startswith("{"):
                bits = [part for part in re.findall(r"\\\S+ |[^,{}\s]+", net[1:-1])]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = net_name(bit)
            elif net:
                connections[pin] = net_name(net)
        cells.append((master, name.strip().lstrip("\\"), connections))
    assigns = [(net_name(left), net_name(right)) for left, right in
               re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M)]
    return ports, cells, assigns


def escape(name):
    return "\\" + name + " "


def comb_view(netlist, prefix, out, directions):
    ports, cells, assigns = read_netlist(netlist)

    def rename(net):
        if net.startswith("const:"):
            return "1'b" + net[-1]
        if net in ports or not INNER.match(net):
            return escape(net)
        return escape(prefix + net)

    inputs = [name for name, direction in ports.items() if direction == "input"]
    outputs = [name for name, direction in ports.items() if direction == "output"]
    lines = []
    wires = set()
    for master, name, connections in cells:
        if STATE.match(master):
            pins = directions.get(master)
            if pins is None:
                raise SystemExit(f"no LEF directions for {master}")
            for pin, net in sorted(connections.items()):
                port = f"state:{name}/{pin}"
                if pins.get(pin) == "OUTPUT":
                    inputs.append(port)
                    lines.append(f"  assign {rename(net)} = {escape(port)};")
                else:
                    outputs.append(port)
                    lines.append(f"  assign {escape(port)} = {rename(net)};")
                if net not in ports and not net.startswith("const:"):
                    wires.add(net)
            continue
        pins = ", ".join(f".{pin}({rename(net)})" for pin, net in sorted(connections.items()))
        lines.append(f"  {master} {escape(prefix + name)} ({pins});")
        wires.update(net for net in connections.values() if net not in ports and not net.startswith("const:"))
    for left, right in assigns:
        lines.append(f"  assign {rename(left)} = {rename(right)};")
        wires.update(net for net in (left, right) if net not in ports and not net.startswith("const:"))
    header = [f"// Written by eco/flow/cones.py from {netlist}: registers, clock gates and macros cut out",
              "module binner_comb ("]
    header.append(",\n".join(f"  input {escape(name)}" for name in inputs) + ",")
    header.append(",\n".join(f"  output {escape(name)}" for name in outputs))
    header.append(");")
    header += [f"  wire {rename(net)};" for net in sorted(wires)]
    Path(out).write_text("\n".join(header + lines + ["endmodule", ""]))


def match(gold, gate):
    def state_ports(path):
        return set(re.findall(r"^\s*(?:input|output) \\(state:\S+) ", Path(path).read_text(), re.M))
    gold_ports = state_ports(gold)
    gate_ports = state_ports(gate)
    if not gold_ports:
        raise SystemExit(f"{gold}: no register, clock gate or macro pins")
    for name in sorted(gold_ports - gate_ports):
        print(f"FAIL register views: {name} is only in {gold}")
    for name in sorted(gate_ports - gold_ports):
        print(f"FAIL register views: {name} is only in {gate}")
    if gold_ports != gate_ports:
        sys.exit(1)
    print(f"PASS register views: the same {len(gold_ports)} register, clock gate and macro pins in both")


def tcl_word(text):
    return "{" + text + "}"


def public_nets(cells, assigns):
    nets = set()
    for _, _, connections in cells:
        nets.update(net for net in connections.values() if not INNER.match(net) and not net.startswith("const:"))
    for pair in assigns:
        nets.update(net for net in pair if not INNER.match(net) and not net.startswith("const:"))
    return nets


def cones(gold, netlist, changed_path, database_nets, out, directions):
    ports, cells, assigns = read_netlist(netlist)
    gold_ports, gold_cells, gold_assigns = read_netlist(gold)
    unproven = set()
    for line in Path(changed_path + ".status").read_text().splitlines():
        match = re.search(r"Unproven \$equiv \S+ \\(\S+)_gold ", line)
        if match:
            unproven.add(match.group(1))
    present = set(Path(database_nets).read_text().replace("\\", "").split("\n"))
    stops = (public_nets(cells, assigns) & public_nets(gold_cells, gold_assigns) & present) - unproven - set(ports)
    if assigns:
        raise SystemExit(f"{netlist}: assign statements are not handled in cones")
    drivers = {}
    for index, (master, name, connections) in enumerate(cells):
        pins = directions.get(master)
        if pins is None:
            raise SystemExit(f"no LEF directions for {master}")
        for pin, net in connections.items():
            if pins.get(pin) == "OUTPUT":
                drivers[net] = (index, pin)
    targets = []
    for line in Path(changed_path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            instance, pin = line.rsplit("/", 1)
            targets.append((instance, pin))
    by_name = {name: (master, connections) for master, name, connections in cells}
    inside = []
    seen = set()
    leaves = {}
    roots = []

    def visit(net):
        if net.startswith("const:"):
            raise SystemExit(f"constant {net} in a cone: tie cells expected")
        if net in ports:
            leaves[net] = ("port", net, "", "")
            return
        if net in stops:
            leaves[net] = ("net", net, "", "")
            return
        if net not in drivers:
            raise SystemExit(f"net {net} has no driver")
        index, pin = drivers[net]
        master, name, connections = cells[index]
        if STATE.match(master):
            leaves[net] = ("pin", name, pin, master)
            return
        if index in seen:
            return
        seen.add(index)
        for input_pin, input_net in sorted(connections.items()):
            if directions[master].get(input_pin) != "OUTPUT":
                visit(input_net)
        inside.append(index)

    for instance, pin in targets:
        if instance not in by_name:
            raise SystemExit(f"register {instance} not in {netlist}")
        master, connections = by_name[instance]
        net = connections[pin]
        visit(net)
        roots.append((instance, pin, net))

    lines = [f"# Written by eco/flow/cones.py from {netlist} and {changed_path}",
             f"# {len(inside)} cells in the cones of {len(roots)} register inputs"]
    lines.append("set cone_cells {")
    for index in inside:
        master, name, connections = cells[index]
        pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(connections.items()))
        lines.append(f"  {{{tcl_word(name)} {master} {{{pins}}}}}")
    lines.append("}")
    lines.append("set cone_leaves {")
    for net, (kind, name, pin, master) in sorted(leaves.items()):
        lines.append(f"  {{{tcl_word(net)} {kind} {tcl_word(name)} {tcl_word(pin)} {tcl_word(master)}}}")
    lines.append("}")
    lines.append("set cone_roots {")
    for instance, pin, net in roots:
        lines.append(f"  {{{tcl_word(instance)} {pin} {tcl_word(net)}}}")
    lines.append("}")
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"{len(inside)} cells in the cones of {len(roots)} register inputs, {len(leaves)} leaf nets")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "match":
        match(sys.argv[2], sys.argv[3])
        return
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    lefs = sorted(Path(sys.argv[-1]).glob("*.lef"))
    if not lefs:
        raise SystemExit(f"no LEF files in {sys.argv[-1]}")
    directions = lef_directions(lefs)
    if sys.argv[1] == "comb" and len(sys.argv) == 6:
        comb_view(sys.argv[2], sys.argv[3], sys.argv[4], directions)
    elif sys.argv[1] == "cones" and len(sys.argv) == 8:
        cones(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5], sys.argv[6], directions)
    else:
        raise SystemExit(__doc__)


if __name__ == "__main__":
    main()
