#!/usr/bin/env python3
"""Stitch the parasitics of the nets across a partition's pins, for flat timing of both levels.

OpenSTA keeps one parasitic network for each flat net. A net that crosses the partition's pins has one piece
in the top's SPEF (from its driver or loads to the partition's pin) and one in the partition's SPEF (from the
port to the cells inside), so with both files read it keeps only the piece read last. This script writes

- a copy of the top's SPEF in which each such net holds both pieces, joined at the partition's pin, and
- a copy of the partition's SPEF without those nets,

to be read with `read_spef -path INSTANCE PARTITION_OUT` and then `read_spef TOP_OUT`.

The partition's piece keeps its resistors and ground capacitors, with its port node renamed to the top's node
for the partition's pin, its inner nodes renumbered into the top's net and its cell pins under the instance
path. Its coupling capacitors are grounded at their own node, as read_spef does by default. A net that
joins two partition ports, a port without a net or a pin of the top without a port fails the run.

Usage: stitch_spef.py TOP_SPEF PARTITION_SPEF INSTANCE TOP_OUT PARTITION_OUT
"""

import re
import sys

# renumbered inner nodes of the partition's piece start here, above every node index of the top's nets
INNER_BASE = 1_000_000


def fail(message):
    sys.exit(f"stitch_spef: {message}")


def read_spef(path):
    """Header lines, name map (index -> name), ports and the nets as lists of lines (name -> lines)."""
    header, name_map, ports, nets, order = [], {}, [], {}, []
    section = "header"
    current = None
    with open(path) as spef:
        for line in spef:
            line = line.rstrip("\n")
            if line.startswith("*D_NET "):
                section = "nets"
                fields = line.split()
                current = fields[1]
                if current in nets:
                    fail(f"{path}: net {current} appears twice")
                nets[current] = [line]
                order.append(current)
                continue
            if section == "nets":
                if current is None:
                    if line.strip():
                        fail(f"{path}: line outside a net: {line}")
                    continue
                nets[current].append(line)
                if line == "*END":
                    current = None
                continue
            if line == "*NAME_MAP":
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif section == "map" and line.strip():
                match = re.match(r"^(\*\d+) (\S+)$", line)
                if not match:
                    fail(f"{path}: name map line not understood: {line}")
                name_map[match.group(1)] = match.group(2)
            elif section == "ports" and line.strip():
                ports.append(line.split()[0])
            header.append(line)
    if current is not None:
        fail(f"{path}: net {current} has no *END")
    return header, name_map, ports, nets, order


def expand(token, name_map):
    """A node or pin name with its mapped parts written out."""
    parts = token.split(":", 1)
    name = name_map.get(parts[0], parts[0])
    return name if len(parts) == 1 else f"{name}:{parts[1]}"


def sections(lines):
    """The *CONN, *CAP and *RES lines of one net."""
    found = {"*CONN": [], "*CAP": [], "*RES": []}
    section = None
    for line in lines[1:]:
        if line in found:
            section = line
        elif line == "*END":
            section = None
        elif line.strip() and section:
            found[section].append(line)
        elif line.strip():
            fail(f"net {lines[0]}: line outside its sections: {line}")
    return found


def main():
    if len(sys.argv) != 6:
        fail(__doc__.strip().splitlines()[-1])
    top_path, part_path, instance, top_out, part_out = sys.argv[1:]
    top_header, top_map, _, top_nets, top_order = read_spef(top_path)
    _, part_map, part_ports, part_nets, part_order = read_spef(part_path)

    inst_index = [index for index, name in top_map.items() if name == instance]
    inst_ref = inst_index[0] if inst_index else instance

    # the partition's net for each of its ports
    port_net = {}
    for ref in part_order:
        for line in sections(part_nets[ref])["*CONN"]:
            fields = line.split()
            if fields[0] == "*P":
                port = expand(fields[1], part_map)
                if ref in port_net.values():
                    fail(f"partition net {expand(ref, part_map)} joins two ports ({port})")
                port_net[port] = ref
    missing = [port for port in part_ports if expand(port, part_map) not in port_net]
    if missing:
        fail(f"partition ports without a net: {' '.join(missing[:10])}")

    stitched = set()
    out_nets = {}
    for ref in top_order:
        lines = top_nets[ref]
        found = sections(lines)
        pins = []
        for line in found["*CONN"]:
            fields = line.split()
            if fields[0] == "*I" and fields[1].split(":", 1)[0] == inst_ref:
                pins.append(fields[1])
        if not pins:
            out_nets[ref] = lines
            continue
        conn, caps, ress = list(found["*CONN"]), list(found["*CAP"]), list(found["*RES"])
        total = float(lines[0].split()[2])
        for pin in pins:
            port = pin.split(":", 1)[1]
            if port not in port_net:
                fail(f"top net {expand(ref, top_map)} reaches {instance}:{port}, which is no partition port")
            part_ref = port_net[port]
            if part_ref in stitched:
                fail(f"partition net {expand(part_ref, part_map)} reached twice from the top")
            stitched.add(part_ref)
            part = part_nets[part_ref]
            part_found = sections(part)
            total += float(part[0].split()[2])
            own = part_ref + ":"
            local_pins = set()

            def rename(token):
                if token == port or expand(token, part_map) == port:
                    return pin
                if token.startswith(own):
                    return f"{ref}:{INNER_BASE + int(token[len(own):])}"
                if ":" in token:
                    return f"{instance}/{expand(token, part_map)}"
                fail(f"partition net {expand(part_ref, part_map)}: node {token} not understood")

            for line in part_found["*CONN"]:
                fields = line.split()
                if fields[0] == "*P":
                    continue
                if fields[0] != "*I":
                    fail(f"partition net {expand(part_ref, part_map)}: connection not understood: {line}")
                local_pins.add(fields[1])
                conn.append(" ".join(["*I", rename(fields[1])] + fields[2:]))
            for line in part_found["*CAP"]:
                fields = line.split()
                if len(fields) == 3:
                    caps.append(f"{len(caps) + 1} {rename(fields[1])} {fields[2]}")
                elif len(fields) == 4:
                    mine = [node for node in fields[1:3]
                            if node.startswith(own) or node in local_pins or expand(node, part_map) == port]
                    if len(mine) != 1:
                        fail(f"partition net {expand(part_ref, part_map)}: coupling not understood: {line}")
                    caps.append(f"{len(caps) + 1} {rename(mine[0])} {fields[3]}")
                else:
                    fail(f"partition net {expand(part_ref, part_map)}: capacitor not understood: {line}")
            for line in part_found["*RES"]:
                fields = line.split()
                if len(fields) != 4:
                    fail(f"partition net {expand(part_ref, part_map)}: resistor not understood: {line}")
                ress.append(f"{len(ress) + 1} {rename(fields[1])} {rename(fields[2])} {fields[3]}")
        head = lines[0].split()
        out_nets[ref] = ([f"*D_NET {head[1]} {total:.6g}", "*CONN"] + conn + ["", "*CAP"] + caps
                         + ["", "*RES"] + ress + ["*END", ""])

    unreached = [expand(port_net[port], part_map) for port in port_net if port_net[port] not in stitched]
    with open(top_out, "w") as out:
        out.write("\n".join(top_header) + "\n")
        for ref in top_order:
            out.write("\n".join(out_nets[ref]) + "\n")
    with open(part_out, "w") as out:
        with open(part_path) as spef:
            for line in spef:
                if line.startswith("*D_NET "):
                    break
                out.write(line)
        for ref in part_order:
            if ref not in stitched:
                out.write("\n".join(part_nets[ref]) + "\n")
    print(f"stitch_spef: {len(stitched)} nets across {instance}'s pins stitched; "
          f"{len(unreached)} partition port nets reached by no top net"
          + (f" ({' '.join(unreached[:10])})" if unreached else ""))


if __name__ == "__main__":
    main()
