#!/usr/bin/env python3
"""Flat SPEF of the top and its partition instances."""

import re
import sys
import time

SECTIONS = ("*NAME_MAP", "*POWER_NETS", "*GROUND_NETS", "*PORTS", "*PHYSICAL_PORTS", "*DEFINE", "*PDEFINE",
            "*D_NET", "*R_NET", "*D_PNET", "*R_PNET")
UNITS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
MAPPED = re.compile(r"^\*(\d+)(.*)$")


class SpefError(Exception):
    pass


def read_header(lines, path):
    header = []
    units = {}
    names = {}
    ports = {}
    section = None
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if keyword in ("*D_NET", "*R_NET", "*D_PNET", "*R_PNET"):
            if keyword != "*D_NET":
                raise SpefError(f"{path}:{number}: {keyword} is not supported, only detailed nets")
            return header, units, names, ports, (number, line)
        if keyword in SECTIONS:
            section = keyword
        elif section == "*NAME_MAP":
            if len(words) != 2 or not MAPPED.match(keyword):
                raise SpefError(f"{path}:{number}: unreadable name map line: {line.strip()}")
            names[keyword[1:]] = words[1]
        elif section == "*PORTS":
            ports[words[0]] = " ".join(words[1:])
        elif section is None:
            if keyword in UNITS:
                units[keyword] = " ".join(words[1:])
            header.append(line)
    raise SpefError(f"{path}: no *D_NET found")


def numbered(path):
    with open(path, encoding="utf-8", errors="strict") as handle:
        for number, line in enumerate(handle, 1):
            yield number, line


def nets(lines, first, path):
    """Yield each detailed net as its name, connections, capacitors, resistors and first line."""
    pending = first
    while pending is not None:
        number, line = pending
        pending = None
        words = line.split()
        if not words:
            pending = next(lines, None)
            continue
        if words[0] != "*D_NET" or len(words) != 3:
            raise SpefError(f"{path}:{number}: expected *D_NET, found: {line.strip()}")
        name = words[1]
        start = number
        conn, caps, resistors = [], [], []
        part = None
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "*END":
                break
            if keyword in ("*CONN", "*CAP", "*RES"):
                part = keyword
            elif keyword == "*INDUC":
                raise SpefError(f"{path}:{number}: inductance is not supported")
            elif part == "*CONN" and keyword in ("*P", "*I"):
                conn.append(words)
            elif part == "*CONN" and keyword == "*N":
                # Internal node coordinates carry no timing
                continue
            elif part == "*CAP" and len(words) in (3, 4):
                caps.append(words[1:])
            elif part == "*RES" and len(words) == 4:
                resistors.append(words[1:])
            else:
                raise SpefError(f"{path}:{number}: unreadable line in net {name}: {line.strip()}")
        else:
            raise SpefError(f"{path}: net {name} from line {start} has no *END")
        yield name, conn, caps, resistors, start
        pending = next(lines, None)


def resolve(token, names, path):
    match = MAPPED.match(token)
    if not match:
        return token
    if match.group(1) not in names:
        raise SpefError(f"{path}: {token} is not in the name map")
    return names[match.group(1)] + match.group(2)


def flat_name(token, divider):
    """Escape the dividers of a partition's flat names, so that they stay one name under the instance."""
    return re.sub(r"(?<!\\)" + re.escape(divider), "\\" + divider.replace("\\", "\\\\"), token)


def load(path):
    lines = numbered(path)
    header, units, names, ports, first = read_header(lines, path)
    return header, units, names, ports, lines, first


def write_net(out, name, conn, caps, resistors):
    total = sum(float(entry[-1]) for entry in caps)
    out.write(f"*D_NET {name} {total:g}\n*CONN\n")
    for words in conn:
        out.write(" ".join(words) + "\n")
    out.write("*CAP\n")
    for index, entry in enumerate(caps, 1):
        out.write(f"{index} {' '.join(entry)}\n")
    out.write("*RES\n")
    for index, entry in enumerate(resistors, 1):
        out.write(f"{index} {' '.join(entry)}\n")
    out.write("*END\n\n")


def partition_nets(path, top_units, delimiter):
    """Read a partition's port nets by port, and count its inner nets."""
    header, units, names, ports, lines, first = load(path)
    for key in UNITS:
        if units.get(key) != top_units.get(key):
            raise SpefError(f"{path}: {key} is {units.get(key)!r}, the top's is {top_units.get(key)!r}")
    port_nets = {}
    inner = 0
    for name, conn, caps, resistors, start in nets(lines, first, path):
        name = resolve(name, names, path)
        conn = [[resolve(words[1], names, path) if i == 1 else word for i, word in enumerate(words)]
                for words in conn]
        for words in conn:
            if words[0] == "*I" and words[1].count(delimiter) == 0:
                raise SpefError(f"{path}:{start}: pin {words[1]} of net {name} has no delimiter {delimiter}")
        caps = [[resolve(word, names, path) if i < len(entry) - 1 else word for i, word in enumerate(entry)]
                for entry in caps]
        resistors = [[resolve(word, names, path) if i < 2 else word for i, word in enumerate(entry)]
                     for entry in resistors]
        port_names = [words[1] for words in conn if words[0] == "*P"]
        if len(port_names) > 1:
            raise SpefError(f"{path}:{start}: net {name} joins ports {port_names}, a feedthrough that is not supported")
        if port_names:
            port_nets[port_names[0]] = (name, conn, caps, resistors)
        else:
            inner += 1
    return port_nets, inner


def partition_inner(path, instance, divider, junctions):
    """Yield the partition's inner nets with every name under the instance."""
    header, units, names, ports, lines, first = load(path)
    prefix = instance + divider

    def node(token):
        token = resolve(token, names, path)
        return junctions.get(token) or prefix + flat_name(token, divider)

    for name, conn, caps, resistors, start in nets(lines, first, path):
        if any(words[0] == "*P" for words in conn):
            continue
        conn = [[node(word) if i == 1 else word for i, word in enumerate(words)] for words in conn]
        caps = [[node(word) if i < len(entry) - 1 else word for i, word in enumerate(entry)] for entry in caps]
        resistors = [[node(word) if i < 2 else word for i, word in enumerate(entry)] for entry in resistors]
        yield node(name), conn, caps, resistors


def read_renames(path):
    renames = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or words[0] in renames:
                raise SpefError(f"{path}:{number}: expected one net and its new name, found: {line.strip()}")
            renames[words[0]] = words[1]
    return renames


def main(argv):
    arguments = argv[1:]
    renames = {}
    if len(arguments) >= 2 and arguments[0] == "--renames":
        renames = read_renames(arguments[1])
        arguments = arguments[2:]
    if len(arguments) < 3:
        print("usage: flat_timing_spef.py [--renames FILE] OUT.spef TOP.spef INSTANCE=PARTITION.spef ...",
              file=sys.stderr)
        return 2
    out_path, top_path = arguments[0], arguments[1]
    instances = {}
    for entry in arguments[2:]:
        instance, _, path = entry.partition("=")
        if not instance or not path:
            raise SpefError(f"argument {entry!r} is not INSTANCE=FILE")
        instances[instance] = path
    started = time.time()

    # Read the top's header and units
    header, units, names, ports, lines, first = load(top_path)
    divider = units.get("*DIVIDER", "/")
    delimiter = units.get("*DELIMITER", ":")

    # Read each partition's port nets once per file
    port_nets = {}
    for path in sorted(set(instances.values())):
        port_nets[path], inner = partition_nets(path, units, delimiter)
        print(f"flat_timing_spef: {path}: {len(port_nets[path])} port nets, {inner} inner nets")

    # Name the node where each partition port meets the top
    # The node belongs to the port's net inside the instance, so that coupling capacitors of other nets that name
    # the port find it too.
    junctions = {}
    for instance, path in instances.items():
        junctions[instance] = {pin: f"{instance}{divider}{flat_name(inner[0], divider)}{delimiter}900000000"
                               for pin, inner in port_nets[path].items()}

    # Map a node of the top to its flat name
    # A renamed net keeps its internal nodes under the new name, and a pin of a partition becomes its junction.
    def top_node(token):
        token = resolve(token, names, top_path)
        owner, separator, suffix = token.rpartition(delimiter)
        if separator and owner in junctions and suffix in junctions[owner]:
            return junctions[owner][suffix]
        if separator and owner in renames and suffix.isdigit():
            return f"{renames[owner]}{delimiter}{suffix}"
        return token

    # Write the header and the top's ports
    used = {instance: set() for instance in instances}
    counts = {"top": 0, "joined": 0, "inner": 0, "alone": 0, "renamed": 0}
    found = set()
    with open(out_path, "w", encoding="utf-8") as out:
        for line in header:
            out.write(line if line.endswith("\n") else line + "\n")
        out.write("\n*PORTS\n")
        for port, direction in ports.items():
            out.write(f"{resolve(port, names, top_path)} {direction}\n")
        out.write("\n")

        # Join each top net with the port nets of the partitions it reaches
        for name, conn, caps, resistors, start in nets(lines, first, top_path):
            name = resolve(name, names, top_path)
            if name in renames:
                found.add(name)
                name = renames[name]
                counts["renamed"] += 1
            kept = []
            joins = []
            for words in conn:
                words = [resolve(words[1], names, top_path) if i == 1 else word for i, word in enumerate(words)]
                instance, _, pin = words[1].partition(delimiter)
                if words[0] == "*I" and instance in instances:
                    joins.append((instance, pin))
                else:
                    kept.append(words)
            caps = [[top_node(word) if i < len(entry) - 1 else word for i, word in enumerate(entry)]
                    for entry in caps]
            resistors = [[top_node(word) if i < 2 else word for i, word in enumerate(entry)] for entry in resistors]
            for instance, pin in joins:
                path = instances[instance]
                if pin not in port_nets[path]:
                    raise SpefError(f"{path}: no net on port {pin}, which {top_path} joins at {instance}")
                if pin in used[instance]:
                    raise SpefError(f"{top_path}: {instance}{delimiter}{pin} is joined twice")
                used[instance].add(pin)
                inner_name, inner_conn, inner_caps, inner_resistors = port_nets[path][pin]
                prefix = instance + divider

                def node(token):
                    return junctions[instance].get(token) or prefix + flat_name(token, divider)

                kept += [[node(word) if i == 1 else word for i, word in enumerate(words)]
                         for words in inner_conn if words[0] == "*I"]
                caps += [[node(word) if i < len(entry) - 1 else word for i, word in enumerate(entry)]
                         for entry in inner_caps]
                resistors += [[node(word) if i < 2 else word for i, word in enumerate(entry)]
                              for entry in inner_resistors]
            write_net(out, name, kept, caps, resistors)
            counts["top"] += 1
            counts["joined"] += len(joins)

        # Write the partitions' inner nets, and port nets that no top net reaches
        for instance, path in instances.items():
            for name, conn, caps, resistors in partition_inner(path, instance, divider, junctions[instance]):
                write_net(out, name, conn, caps, resistors)
                counts["inner"] += 1
            prefix = instance + divider
            for pin, (inner_name, conn, caps, resistors) in sorted(port_nets[path].items()):
                if pin in used[instance]:
                    continue

                def node(token):
                    return junctions[instance].get(token) or prefix + flat_name(token, divider)

                conn = [[node(word) if i == 1 else word for i, word in enumerate(words)]
                        for words in conn if words[0] == "*I"]
                caps = [[node(word) if i < len(entry) - 1 else word for i, word in enumerate(entry)] for entry in caps]
                resistors = [[node(word) if i < 2 else word for i, word in enumerate(entry)] for entry in resistors]
                write_net(out, prefix + flat_name(inner_name, divider), conn, caps, resistors)
                counts["alone"] += 1
                print(f"flat_timing_spef: note: {instance}{delimiter}{pin} is reached by no net of {top_path}")

        # Name the renamed nets that the top's SPEF leaves out
        for net in sorted(set(renames) - found):
            print(f"flat_timing_spef: note: renamed net {net} has no parasitics in {top_path}")

    print(f"flat_timing_spef: wrote {out_path}: {counts['top']} top nets with {counts['joined']} partition ports"
          f" joined, {counts['inner']} inner nets, {counts['alone']} port nets alone, {counts['renamed']} renamed,"
          f" {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (SpefError, OSError, UnicodeDecodeError, ValueError) as error:
        print(f"flat_timing_spef: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
