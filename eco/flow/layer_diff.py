# Layer-by-layer differences between two final layouts: GDS XOR, DEF routing and placement
import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
WIRE_OPTIONS = {"SHAPE", "MASK", "STYLE"}
NET_SHAPES = {"RECT", "POLYGON", "VIA"}
TILE_UM = 20.0


def parse_arguments():
    parser = argparse.ArgumentParser(description="Compare two final layouts layer by layer.")
    parser.add_argument("start", help="final folder of the start, holding DESIGN.gds and DESIGN.def")
    parser.add_argument("changed", help="final folder of the changed layout")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the layers of its vias")
    parser.add_argument("--layer-names", required=True, help="KLayout layer properties (.lyp), for the GDS layer names")
    parser.add_argument("--design", default="binner")
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


# DEF and LEF reading

def def_statements(path, sections):
    """Yields (section, tokens) for every statement of the named DEF sections, without its ';'.

    The section's header line comes first, with no tokens. Every section
    must hold as many statements as its header gives.
    """
    section = None
    tokens = []
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in sections:
                    section = words[0]
                    expected = int(words[1])
                    count = 0
                    tokens = []
                    yield section, []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if tokens or count != expected:
                    raise ValueError(f"{path}: {section} holds {count} statements against {expected} in its header")
                section = None
                continue
            for word in words:
                if word == ";":
                    yield section, tokens
                    count += 1
                    tokens = []
                else:
                    tokens.append(word)
    if section is not None:
        raise ValueError(f"{path}: no END {section}")


def lef_vias(path):
    """Layers of each fixed via in the technology LEF."""
    vias = {}
    name = None
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                vias[name] = []
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
            elif name and len(words) >= 2 and words[0] == "LAYER":
                vias[name].append(words[1])
    if not vias:
        raise ValueError(f"{path} defines no via")
    return vias


def lef_layers(path):
    """Routing and cut layers of the technology LEF, bottom up."""
    layers = []
    name = None
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                name = words[1]
            elif name and words[:1] == ["TYPE"] and words[1] in ("ROUTING", "CUT") and name not in layers:
                layers.append(name)
    if not layers:
        raise ValueError(f"{path} defines no routing layer")
    return layers


def def_vias(tokens):
    """Name and layers of one via of a DEF VIAS section."""
    layers = []
    for index, token in enumerate(tokens):
        if token == "LAYERS" and tokens[index - 1] == "+":
            layers += tokens[index + 1:index + 4]
        elif token in ("RECT", "POLYGON") and tokens[index - 1] == "+":
            layers.append(tokens[index + 1])
    if tokens[0] != "-" or not layers:
        raise ValueError(f"cannot read the via '{' '.join(tokens[:12])}'")
    return tokens[1], sorted(set(layers))


# routing

def route_statements(tokens, where):
    """Splits a net's tokens into its wiring statements, each starting with its layer."""
    statements = []
    current = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token == "+" and following in ROUTE_KEYWORDS:
            current = []
            statements.append(current)
            index += 2
            continue
        if token == "NEW" and current is not None:
            current = []
            statements.append(current)
            index += 1
            continue
        if token == "+" and following in NET_SHAPES:
            raise ValueError(f"{where}: cannot read the shape '+ {following}'")
        if token == "+" and following not in WIRE_OPTIONS:
            current = None
        if current is not None:
            current.append(token)
        index += 1
    return statements


def wire_shapes(statement, via_layers, where):
    """Shapes of one wiring statement as (layer, shape); a via counts on each of its layers."""
    layer = statement[0]
    options = []
    points = []
    shapes = []
    via = None
    index = 1
    while index < len(statement):
        token = statement[index]
        if token == "(":
            close = statement.index(")", index)
            values = statement[index + 1:close]
            if via or len(values) not in (2, 3) or (not points and "*" in values[:2]):
                raise ValueError(f"{where}: cannot read the point in '{' '.join(statement)}'")
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y) + tuple(int(value) for value in values[2:]))
            index = close + 1
        elif token == "RECT":
            if not points or statement[index + 1] != "(" or statement[index + 6] != ")":
                raise ValueError(f"{where}: cannot read the rectangle in '{' '.join(statement)}'")
            left, bottom, right, top = (int(value) for value in statement[index + 2:index + 6])
            x, y = points[-1][:2]
            shapes.append((layer, ("rect", x + left, y + bottom, x + right, y + top, *options)))
            index += 7
        elif token == "+":
            options.append(" ".join(statement[index + 1:index + 3]))
            index += 3
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            options.append(" ".join(statement[index:index + 2]))
            index += 2
        elif token == "TAPER":
            options.append(token)
            index += 1
        elif re.fullmatch(r"\d+", token) and not points:
            options.append("width " + token)
            index += 1
        elif token in via_layers and points and not via:
            via = token
            for via_layer in via_layers[via]:
                shapes.append((via_layer, ("via", via, *points[-1][:2], *options)))
            index += 1
        else:
            raise ValueError(f"{where}: cannot read '{token}' in '{' '.join(statement)}'")
    for first, second in zip(points, points[1:]):
        shapes.append((layer, ("segment", *min(first, second), *max(first, second), *options)))
    if len(points) == 1 and not shapes:
        shapes.append((layer, ("point", *points[0], *options)))
    return shapes


def net_shapes(tokens, via_layers, where):
    """Shapes of one net, counted by layer."""
    by_layer = collections.defaultdict(collections.Counter)
    for statement in route_statements(tokens, where):
        for layer, shape in wire_shapes(statement, via_layers, where):
            by_layer[layer][shape] += 1
    return by_layer


def read_def(path, fixed_vias):
    """Vias, placement and routing of one DEF."""
    via_layers = dict(fixed_vias)
    components = {}
    nets = {}
    headers = set()
    for section, tokens in def_statements(path, {"VIAS", "COMPONENTS", "SPECIALNETS", "NETS"}):
        if not tokens:
            headers.add(section)
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            raise ValueError(f"{path}: cannot read the {section} statement '{' '.join(tokens[:8])}'")
        if section == "VIAS":
            name, layers = def_vias(tokens)
            via_layers[name] = layers
        elif section == "COMPONENTS":
            components[tokens[1]] = (tokens[2], " ".join(tokens[3:]))
        else:
            kind = "supply" if section == "SPECIALNETS" else "signal"
            nets[(kind, tokens[1])] = net_shapes(tokens, via_layers, f"{path}: net {tokens[1]}")
    missing = {"COMPONENTS", "NETS"} - headers
    if missing:
        raise ValueError(f"{path} has no {' or '.join(sorted(missing))} section")
    return components, nets


def compare_routing(start_nets, changed_nets):
    """Per layer and net kind: the nets changed, shapes removed, shapes added."""
    table = collections.defaultdict(lambda: [set(), 0, 0])
    for key in start_nets.keys() | changed_nets.keys():
        before = start_nets.get(key, {})
        after = changed_nets.get(key, {})
        for layer in before.keys() | after.keys():
            old = before.get(layer, collections.Counter())
            new = after.get(layer, collections.Counter())
            if old != new:
                row = table[(key[0], layer)]
                row[0].add(key[1])
                row[1] += sum((old - new).values())
                row[2] += sum((new - old).values())
    return table


def cell_kind(master):
    for prefix, kind in (("DECAP", "decap"), ("FILLER", "filler"), ("TAPCELL", "tap")):
        if master.startswith(prefix):
            return kind
    return "logic"


def compare_placement(start_components, changed_components):
    """Per cell kind: cells added, removed, and moved or changed in master."""
    table = collections.defaultdict(lambda: [0, 0, 0])
    for name in start_components.keys() | changed_components.keys():
        old = start_components.get(name)
        new = changed_components.get(name)
        if old == new:
            continue
        if old is None:
            table[cell_kind(new[0])][0] += 1
        elif new is None:
            table[cell_kind(old[0])][1] += 1
        else:
            table[cell_kind(new[0])][2] += 1
    return table


# GDS

def layer_names(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        source = properties.findtext("source", "")
        name = properties.findtext("name", "")
        match = re.match(r"(\d+)/(\d+)", source)
        if match:
            names[(int(match.group(1)), int(match.group(2)))] = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name)
    return names


def read_gds(path, design):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(design)
    if top is None:
        raise ValueError(f"{path} has no cell {design}")
    return layout, top


def layer_index(layout, info):
    index = layout.find_layer(info)
    return layout.layer(info) if index is None else index


def xor_layer(start, changed, info, threads):
    """Merged XOR of one layer over the whole design, in tiles."""
    (start_layout, start_top), (changed_layout, changed_top) = start, changed
    processor = db.TilingProcessor()
    processor.dbu = start_layout.dbu
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)
    processor.input("a", start_layout, start_top.cell_index(), layer_index(start_layout, info))
    processor.input("b", changed_layout, changed_top.cell_index(), layer_index(changed_layout, info))
    difference = db.Region()
    processor.output("x", difference)
    processor.queue("_output(x, (a ^ b) & _tile)")
    processor.execute(f"XOR {info}")
    return difference.merged()


def layer_texts(layout, top, info):
    texts = collections.Counter()
    iterator = top.begin_shapes_rec(layer_index(layout, info))
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_text():
            text = shape.text.transformed(iterator.trans())
            texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


def main():
    arguments = parse_arguments()
    folders = (arguments.start, arguments.changed)
    print(f"# Written by eco/flow/layer_diff.py: {arguments.changed} against {arguments.start}")

    # GDS XOR
    start, changed = (read_gds(f"{folder}/{arguments.design}.gds", arguments.design) for folder in folders)
    if start[0].dbu != changed[0].dbu:
        raise ValueError(f"database units differ: {start[0].dbu} and {changed[0].dbu}")
    names = layer_names(arguments.layer_names)
    infos = {(info.layer, info.datatype) for layout, _ in (start, changed)
             for info in (layout.get_info(index) for index in layout.layer_indexes())}
    print("\nGDS XOR by layer")
    print(f"{'layer':<8} {'name':<18} {'polygons':>8} {'area um2':>10} {'texts':>6}")
    gds_changed = []
    gds_same = []
    for layer, datatype in sorted(infos):
        info = db.LayerInfo(layer, datatype)
        difference = xor_layer(start, changed, info, arguments.threads)
        start_texts = layer_texts(*start, info)
        changed_texts = layer_texts(*changed, info)
        texts = sum(((start_texts - changed_texts) + (changed_texts - start_texts)).values())
        label = f"{layer}/{datatype}"
        name = names.get((layer, datatype)) or "-"
        area = difference.area() * start[0].dbu ** 2
        print(f"{label:<8} {name:<18} {difference.count():>8} {area:>10.3f} {texts:>6}")
        (gds_changed if difference.count() or texts else gds_same).append(label if name == "-" else name)

    # DEF routing and placement
    fixed_vias = lef_vias(arguments.tech_lef)
    start_components, start_nets = read_def(f"{arguments.start}/{arguments.design}.def", fixed_vias)
    changed_components, changed_nets = read_def(f"{arguments.changed}/{arguments.design}.def", fixed_vias)
    routing = compare_routing(start_nets, changed_nets)
    print("\nDEF routing by layer: nets changed, shapes removed and added (a via counts on each of its layers)")
    print(f"{'layer':<6} {'signal nets':>11} {'removed':>8} {'added':>8} {'supply nets':>12} {'removed':>8} {'added':>8}")
    routing_changed = []
    routing_same = []
    few_nets = []
    for layer in lef_layers(arguments.tech_lef):
        signal = routing.get(("signal", layer), [set(), 0, 0])
        supply = routing.get(("supply", layer), [set(), 0, 0])
        print(f"{layer:<6} {len(signal[0]):>11} {signal[1]:>8} {signal[2]:>8} "
              f"{len(supply[0]):>12} {supply[1]:>8} {supply[2]:>8}")
        (routing_changed if signal[0] or supply[0] else routing_same).append(layer)
        if 0 < len(signal[0] | supply[0]) <= 10:
            few_nets.append(f"nets changed on {layer}: {', '.join(sorted(signal[0] | supply[0]))}")
    rerouted = {key for key in start_nets.keys() | changed_nets.keys()
                if key[0] == "signal" and start_nets.get(key) != changed_nets.get(key)}
    print(f"signal nets changed on any layer: {len(rerouted)}")
    if few_nets:
        print("\n".join(few_nets))

    placement = compare_placement(start_components, changed_components)
    print("\nDEF placement by cell kind")
    print(f"{'kind':<8} {'added':>7} {'removed':>8} {'changed':>8}")
    for kind in ("logic", "decap", "filler", "tap"):
        added, removed, moved = placement.get(kind, [0, 0, 0])
        print(f"{kind:<8} {added:>7} {removed:>8} {moved:>8}")

    print(f"\nGDS layers that differ: {', '.join(gds_changed) or 'none'}")
    print(f"GDS layers without a difference: {', '.join(gds_same) or 'none'}")
    print(f"routing and cut layers that differ: {', '.join(routing_changed) or 'none'}")
    print(f"routing and cut layers without a difference: {', '.join(routing_same) or 'none'}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, RuntimeError, IndexError, KeyError) as error:
        print(f"FAIL layer_diff: {error}", file=sys.stderr)
        sys.exit(1)
