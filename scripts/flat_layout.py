#!/usr/bin/env python3
"""Flat layout and parasitics of the top with its partitions"""

import argparse
import re
import sys

MIRROR_X = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
SECTION_END = re.compile(r"^END (\w+)")


def fail(text):
    print(f"flat layout: FAIL {text}")
    sys.exit(1)


def macro_sizes(lef_paths, units):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    name = fields[1]
                elif name and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[name] = (round(float(fields[1]) * units), round(float(fields[3]) * units))
                    name = None
    return sizes


def def_sections(path):
    """Header lines, and the statements of each section as lists of text."""
    header, sections, order = [], {}, []
    current = None
    statement = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if current is None:
                fields = stripped.split()
                if fields and fields[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    current = fields[0]
                    sections[current] = []
                    order.append(current)
                elif stripped != "END DESIGN":
                    header.append(line.rstrip("\n"))
                continue
            if stripped == f"END {current}":
                if statement:
                    fail(f"{path}: unfinished statement in {current}")
                current = None
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                sections[current].append(" ".join(statement))
                statement = []
    return header, sections, order


def statement_name(text):
    fields = text.split()
    if fields[0] != "-":
        fail(f"statement without a name: {text[:80]}")
    return fields[1]


class Placement:
    """Maps the partition's coordinates onto one of its instances at the top."""

    def __init__(self, origin, orient, width):
        if orient not in ("N", "FN"):
            fail(f"partition orientation {orient} is not handled")
        self.x, self.y = origin
        self.mirror = orient == "FN"
        self.width = width

    def point(self, x, y):
        if self.mirror:
            return self.x + self.width - x, self.y + y
        return self.x + x, self.y + y

    def box(self, x, y, cell_width, orient):
        px, py = self.point(x, y)
        if self.mirror:
            return px - cell_width, py, MIRROR_X[orient]
        return px, py, orient


def move_routing(tokens, place):
    """Moves the points and patches of routing tokens; '*' stays as it is."""
    out = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            previous = out[-1] if out else ""
            if previous == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in values)
                if place.mirror:
                    dx1, dx2 = -dx2, -dx1
                out.extend(["(", str(dx1), str(dy1), str(dx2), str(dy2), ")"])
            else:
                x, y = values[0], values[1]
                nx = x if x == "*" else str(place.point(int(x), 0)[0])
                ny = y if y == "*" else str(place.point(0, int(y))[1])
                out.extend(["(", nx, ny, *values[2:], ")"])
            index = end + 1
            continue
        out.append(token)
        index += 1
    return out


def split_net(text):
    """Name, connections and the rest of a net statement."""
    tokens = text.rstrip(";").split()
    name = tokens[1]
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        connections.append(tokens[index + 1:end])
        index = end + 1
    return name, connections, tokens[index:]


def net_attributes(rest):
    """Routing tokens and other attributes of a net."""
    routing, attributes = [], []
    index = 0
    while index < len(rest):
        if rest[index] == "+" and index + 1 < len(rest) and rest[index + 1] == "ROUTED":
            index += 2
            start = index
            while index < len(rest) and not (rest[index] == "+" and rest[index + 1] in
                                             ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "SHIELDNET")):
                index += 1
            routing.append(rest[start:index])
            continue
        attributes.append(rest[index])
        index += 1
    return routing, attributes


class Groups:
    def __init__(self):
        self.parent = {}

    def find(self, key):
        self.parent.setdefault(key, key)
        while self.parent[key] != key:
            self.parent[key] = self.parent[self.parent[key]]
            key = self.parent[key]
        return key

    def join(self, first, second):
        a, b = self.find(first), self.find(second)
        if a != b:
            self.parent[max(a, b)] = min(a, b)


def flat_def(args):
    top_header, top, _ = def_sections(args.top_def)
    part_header, part, _ = def_sections(args.part_def)
    units = 1000
    for line in top_header:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
    die = [line for line in part_header if line.startswith("DIEAREA")]
    if not die:
        fail(f"{args.part_def} has no DIEAREA")
    coords = [int(value) for value in re.findall(r"-?\d+", die[0])]
    if coords[0] != 0 or coords[1] != 0:
        fail("the partition's die does not start at the origin")
    part_width = coords[2]
    sizes = macro_sizes(args.lef, units)

    # find the partition's instances
    places = {}
    components = []
    for text in top["COMPONENTS"]:
        fields = text.split()
        if fields[2] == args.part_cell:
            at = fields.index("(")
            places[fields[1]] = Placement((int(fields[at + 1]), int(fields[at + 2])), fields[at + 4], part_width)
        else:
            components.append(text)
    if not places:
        fail(f"no instance of {args.part_cell} in {args.top_def}")
    print(f"flat layout: {len(places)} instances of {args.part_cell}: {' '.join(sorted(places))}")

    # place the partition's cells in each instance
    for instance, place in sorted(places.items()):
        for text in part["COMPONENTS"]:
            fields = text.rstrip(";").split()
            at = fields.index("(")
            cell = fields[2]
            if cell not in sizes:
                fail(f"no LEF size for {cell}")
            x, y, orient = place.box(int(fields[at + 1]), int(fields[at + 2]), sizes[cell][0], fields[at + 4])
            fields[1] = f"{instance}/{fields[1]}"
            fields[at + 1:at + 5] = [str(x), str(y), ")", orient]
            components.append(" ".join(fields) + " ;")

    # vias and rules of both levels, once each
    def merged(section):
        kept, seen = [], {}
        for text in top.get(section, []) + part.get(section, []):
            name = statement_name(text)
            if name in seen:
                if seen[name] != text:
                    fail(f"{section} {name} differs between the levels")
                continue
            seen[name] = text
            kept.append(text)
        return kept

    # join the nets across the partition pins
    groups = Groups()
    top_nets = {}
    for text in top["NETS"]:
        name, connections, rest = split_net(text)
        top_nets[name] = (connections, rest)
        groups.find(("top", name))
        for connection in connections:
            if connection[0] in places:
                groups.join(("top", name), ("pin", connection[0], connection[1]))
    part_nets = {}
    for text in part["NETS"]:
        name, connections, rest = split_net(text)
        part_nets[name] = (connections, rest)
        for instance in places:
            groups.find(("part", instance, name))
            for connection in connections:
                if connection[0] == "PIN":
                    groups.join(("part", instance, name), ("pin", instance, connection[1]))
    members = {}
    for key in list(groups.parent):
        if key[0] != "pin":
            members.setdefault(groups.find(key), []).append(key)

    nets = []
    joined = 0
    for keys in members.values():
        keys.sort()
        tops = [key for key in keys if key[0] == "top"]
        name = tops[0][1] if tops else f"{keys[0][1]}/{keys[0][2]}"
        connections, routing = [], []
        first = tops[0] if tops else keys[0]
        attributes = net_attributes(top_nets[first[1]][1] if first[0] == "top" else part_nets[first[2]][1])[1]
        for key in keys:
            if key[0] == "top":
                conns, rest = top_nets[key[1]]
                connections += [c for c in conns if c[0] not in places]
                routing += net_attributes(rest)[0]
            else:
                instance = key[1]
                conns, rest = part_nets[key[2]]
                connections += [[f"{instance}/{c[0]}", c[1]] for c in conns if c[0] != "PIN"]
                wires = net_attributes(rest)[0]
                routing += [move_routing(wire, places[instance]) for wire in wires]
        if len(keys) > 1:
            joined += 1
        text = f"- {name} " + " ".join(f"( {c[0]} {c[1]} )" for c in connections)
        for number, wire in enumerate(routing):
            text += ("\n  + ROUTED " if number == 0 else "\n  NEW ") + " ".join(wire)
        if attributes:
            text += "\n  " + " ".join(attributes)
        nets.append(text + " ;")
    print(f"flat layout: {len(nets)} nets, {joined} of them joined across partition pins")

    # supply wiring of both levels
    specials = []
    part_special = {statement_name(text): text for text in part.get("SPECIALNETS", [])}
    for text in top.get("SPECIALNETS", []):
        name = statement_name(text)
        tokens = text.rstrip(";").split()
        for instance, place in sorted(places.items()):
            if name in part_special:
                extra = part_special[name].rstrip(";").split()
                if "ROUTED" not in extra:
                    continue
                start = extra.index("ROUTED") + 1
                tokens += ["NEW"] + move_routing(extra[start:], place)
        specials.append(" ".join(tokens) + " ;")

    with open(args.out, "w") as stream:
        stream.write(f"# written by scripts/flat_layout.py from {args.top_def} and {args.part_def}\n")
        for line in top_header:
            stream.write(line + "\n")
        for section, statements in (("VIAS", merged("VIAS")), ("NONDEFAULTRULES", merged("NONDEFAULTRULES")),
                                    ("COMPONENTS", components), ("PINS", top["PINS"]),
                                    ("SPECIALNETS", specials), ("NETS", nets)):
            stream.write(f"{section} {len(statements)} ;\n")
            for text in statements:
                stream.write("    " + text + "\n")
            stream.write(f"END {section}\n")
        stream.write("END DESIGN\n")
    print(f"flat layout: wrote {args.out}, {len(components)} cells")


def read_spef(path):
    """Ports, nets (name, total in pF, connections, caps, resistors) of a SPEF file."""
    names, nets, ports = {}, [], []
    c_unit = r_unit = None
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            if not line.strip() or line.startswith("//"):
                continue
            if line.startswith("*C_UNIT"):
                fields = line.split()
                c_unit = float(fields[1]) * {"PF": 1.0, "FF": 1e-3}[fields[2].upper()]
                continue
            if line.startswith("*R_UNIT"):
                fields = line.split()
                r_unit = float(fields[1]) * {"OHM": 1.0, "KOHM": 1e3}[fields[2].upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                net = [names.get(fields[1], fields[1]), float(fields[2]) * c_unit, [], [], []]
                section = None
                continue
            if net is None:
                fields = line.split()
                if section == "names" and len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                elif section == "ports" and fields and not fields[0].startswith("*D"):
                    ports.append(fields)
                continue
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                nets.append(net)
                net = None
                section = None
            else:
                fields = line.split()
                if section == "conn":
                    net[2].append(fields)
                elif section == "cap":
                    net[3].append(fields[1:])
                elif section == "res":
                    net[4].append(fields[1:])
    if c_unit is None or r_unit is None:
        fail(f"{path} has no units")

    def expand(token):
        if ":" in token:
            head, tail = token.rsplit(":", 1)
            return f"{names.get(head, head)}:{tail}"
        return names.get(token, token)

    ports = [[expand(fields[0])] + fields[1:] for fields in ports]
    for net in nets:
        net[2] = [[fields[0], expand(fields[1])] + [names.get(f, f) for f in fields[2:]] for fields in net[2]]
        net[3] = [[expand(f) for f in fields[:-1]] + [float(fields[-1]) * c_unit] for fields in net[3]]
        net[4] = [[expand(fields[0]), expand(fields[1]), float(fields[2]) * r_unit] for fields in net[4]]
    return ports, nets


def flat_spef(args):
    instances = args.instances
    top_ports, top_nets = read_spef(args.top_spef)
    _, part_nets = read_spef(args.part_spef)
    print(f"flat parasitics: {len(top_nets)} top nets, {len(part_nets)} partition nets for each of {len(instances)}")

    # join the nets across the partition pins
    groups = Groups()
    for net in top_nets:
        groups.find(("top", net[0]))
        for fields in net[2]:
            if fields[0] == "*I" and ":" in fields[1]:
                instance, pin = fields[1].rsplit(":", 1)
                if instance in instances:
                    groups.join(("top", net[0]), ("pin", instance, pin))
    for instance in instances:
        for net in part_nets:
            groups.find(("part", instance, net[0]))
            for fields in net[2]:
                if fields[0] == "*P":
                    groups.join(("part", instance, net[0]), ("pin", instance, fields[1]))
    members = {}
    for key in list(groups.parent):
        if key[0] != "pin":
            members.setdefault(groups.find(key), []).append(key)
    target, root_name = {}, {}
    for root, keys in members.items():
        keys.sort()
        tops = [key for key in keys if key[0] == "top"]
        name = tops[0][1] if tops else f"{keys[0][1]}/{keys[0][2]}"
        root_name[root] = name
        for rank, key in enumerate(keys):
            target[key] = (name, rank * 10_000_000)
    junctions = {}

    def junction(instance, pin):
        key = ("pin", instance, pin)
        if key not in junctions:
            junctions[key] = 900_000_000 + len(junctions)
        return f"{root_name[groups.find(key)]}:{junctions[key]}"

    def node(token, source, own):
        """A node's flat name; source is 'top' or a partition instance."""
        if ":" in token:
            head, tail = token.rsplit(":", 1)
            if tail.isdigit():
                key = ("top", head) if source == "top" else ("part", source, head)
                if key not in target:
                    fail(f"node {token} of {own} belongs to no net")
                name, offset = target[key]
                return f"{name}:{offset + int(tail)}"
            if source == "top":
                if head in instances:
                    return junction(head, tail)
                return token
            return f"{source}/{token}"
        if source == "top":
            return token
        return junction(source, token)

    flat = {}
    for source, nets in [("top", top_nets)] + [(instance, part_nets) for instance in instances]:
        for net in nets:
            key = ("top", net[0]) if source == "top" else ("part", source, net[0])
            name, _ = target[key]
            entry = flat.setdefault(name, [0.0, [], [], []])
            entry[0] += net[1]
            for fields in net[2]:
                if fields[0] == "*P":
                    if source == "top":
                        entry[1].append(fields)
                    continue
                if source == "top":
                    if fields[1].rsplit(":", 1)[0] in instances:
                        continue
                    entry[1].append(fields)
                else:
                    entry[1].append([fields[0], f"{source}/{fields[1]}"] + fields[2:])
            for fields in net[3]:
                entry[2].append([node(token, source, net[0]) for token in fields[:-1]] + [fields[-1]])
            for fields in net[4]:
                entry[3].append([node(fields[0], source, net[0]), node(fields[1], source, net[0]), fields[2]])

    with open(args.out, "w") as stream:
        stream.write('*SPEF "ieee 1481-1999"\n*DESIGN "flat"\n*DATE ""\n*VENDOR ""\n'
                     '*PROGRAM "scripts/flat_layout.py"\n*VERSION ""\n'
                     '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n'
                     '*BUS_DELIMITER []\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n')
        stream.write("*PORTS\n")
        for fields in top_ports:
            stream.write(" ".join(fields) + "\n")
        for name, (total, connections, caps, resistors) in flat.items():
            stream.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
            for fields in connections:
                stream.write(" ".join(fields) + "\n")
            stream.write("*CAP\n")
            for number, fields in enumerate(caps, 1):
                stream.write(f"{number} {' '.join(fields[:-1])} {fields[-1]:.6g}\n")
            stream.write("*RES\n")
            for number, fields in enumerate(resistors, 1):
                stream.write(f"{number} {fields[0]} {fields[1]} {fields[2]:.6g}\n")
            stream.write("*END\n")
    print(f"flat parasitics: wrote {args.out}, {len(flat)} nets, {len(junctions)} partition pins joined")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    layout = commands.add_parser("def")
    layout.add_argument("top_def")
    layout.add_argument("part_def")
    layout.add_argument("out")
    layout.add_argument("--part-cell", required=True)
    layout.add_argument("--lef", nargs="+", required=True)
    wires = commands.add_parser("spef")
    wires.add_argument("top_spef")
    wires.add_argument("part_spef")
    wires.add_argument("out")
    wires.add_argument("--instances", nargs="+", required=True)
    args = parser.parse_args()
    if args.command == "def":
        flat_def(args)
    else:
        flat_spef(args)


if __name__ == "__main__":
    main()
