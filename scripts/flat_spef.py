#!/usr/bin/env python3
"""Merge the top's SPEF and one partition SPEF per instance into one flat SPEF.

A net that crosses a partition edge is one net in the flat design, so its
top wire and each partition's wire from the pin inwards become one D_NET,
joined at a node where the partition pin was.
"""
import argparse
import re
import sys

NODE_BASE = 1_000_000
JUNCTION_BASE = 900_000_000


class SpefError(Exception):
    pass


def read_spef(path):
    """Header lines, name map, and nets as (name, cap, conn, cap lines, res lines)."""
    header = []
    names = {}
    ports = []
    nets = []
    section = "header"
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "names"
            elif key == "*PORTS":
                section = "ports"
            elif key == "*D_NET":
                if len(words) != 3:
                    raise SpefError(f"{path}:{number}: unparsed D_NET line")
                net = [words[1], float(words[2]), [], [], []]
                section = "conn"
            elif key in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    raise SpefError(f"{path}:{number}: {key} outside a D_NET")
                section = key[1:].lower()
            elif key == "*END":
                if net is None:
                    raise SpefError(f"{path}:{number}: *END outside a D_NET")
                nets.append(net)
                net = None
                section = "between"
            elif section == "header":
                header.append(line.rstrip("\n"))
            elif section == "names":
                if len(words) != 2 or not key.startswith("*"):
                    raise SpefError(f"{path}:{number}: unparsed name map line")
                names[key] = words[1]
            elif section == "ports":
                ports.append(line.rstrip("\n"))
            elif section == "conn" and key in ("*P", "*I"):
                net[2].append(words)
            elif section == "cap" and len(words) in (3, 4):
                net[3].append(words)
            elif section == "res" and len(words) == 4:
                net[4].append(words)
            else:
                raise SpefError(f"{path}:{number}: unparsed line in section {section}: {line.strip()}")
    if net is not None:
        raise SpefError(f"{path}: D_NET {net[0]} has no *END")
    if not nets:
        raise SpefError(f"{path}: no D_NET")
    return header, names, ports, nets


def unmap(names, token):
    if token.startswith("*"):
        if token not in names:
            raise SpefError(f"name {token} is not in the name map")
        return names[token]
    return token


def split_node(token):
    """'A:B' into (A, B), a bare port name into (name, None)."""
    if ":" in token:
        owner, _, tail = token.rpartition(":")
        return owner, tail
    return token, None


def main():
    parser = argparse.ArgumentParser(description="Merge a top SPEF and its partitions' SPEF into one flat SPEF.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True, help="the partition's SPEF, read once for every instance")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="instances left without their partition SPEF")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        top_header, top_names, top_ports, top_nets = read_spef(args.top)
        _, part_names, _, part_nets = read_spef(args.partition)
    except (OSError, SpefError, ValueError) as error:
        sys.exit(f"flat_spef: {error}")

    instances = [name for name in args.instances if name not in args.skip]

    # PARTITION PORT NETS
    # Each port belongs to one partition net, and the net's wire from the
    # port inwards joins the top wire at the instance's pin.
    port_net = {}
    for index, (name, _, conn, _, _) in enumerate(part_nets):
        ports = [words[1] for words in conn if words[0] == "*P"]
        if len(ports) > 1:
            sys.exit(f"flat_spef: partition net {unmap(part_names, name)} holds ports {ports}")
        for port in ports:
            port_net[port] = index

    # CROSSINGS
    # A top net's pin on an instance names the partition port; the partition
    # net behind it is merged into that top net.
    merged_into = {}
    junctions = {}
    for top_index, (_, _, conn, _, _) in enumerate(top_nets):
        for words in conn:
            if words[0] != "*I":
                continue
            owner, pin = split_node(words[1])
            instance = unmap(top_names, owner)
            if instance not in instances:
                continue
            if pin not in port_net:
                sys.exit(f"flat_spef: {instance}:{pin} on a top net has no net in the partition SPEF")
            key = (instance, port_net[pin])
            if key in merged_into and merged_into[key] != top_index:
                sys.exit(f"flat_spef: {instance}:{pin} meets two top nets")
            merged_into[key] = top_index
            junctions[(instance, pin)] = len(junctions)

    def top_net_name(index):
        return unmap(top_names, top_nets[index][0])

    def junction(instance, pin):
        return f"{JUNCTION_BASE + junctions[(instance, pin)]}"

    # NODE NAMES
    def top_node(token, net_name):
        owner, tail = split_node(token)
        if tail is None:
            return unmap(top_names, owner)
        name = unmap(top_names, owner)
        if name in instances and (name, tail) in junctions:
            return f"{net_name}:{junction(name, tail)}"
        return f"{name}:{tail}"

    def part_node(token, instance, number, own_net):
        owner, tail = split_node(token)
        if tail is None:
            # A port of the partition
            if (instance, owner) in junctions:
                host = top_net_name(merged_into[(instance, port_net[owner])])
                return f"{host}:{junction(instance, owner)}"
            return f"{instance}/{unmap(part_names, own_net)}:{JUNCTION_BASE}"
        name = unmap(part_names, owner)
        if owner in part_net_index:
            # An internal node of a partition net
            key = (instance, part_net_index[owner])
            if key in merged_into:
                return f"{top_net_name(merged_into[key])}:{NODE_BASE * (number + 1) + int(tail)}"
            return f"{instance}/{name}:{tail}"
        return f"{instance}/{name}:{tail}"

    part_net_index = {name: index for index, (name, _, _, _, _) in enumerate(part_nets)}

    # OUTPUT
    counts = {"top": 0, "partition": 0, "merged": 0}
    with open(args.output, "w") as out:
        for line in top_header:
            out.write(line + "\n")
        out.write("\n*PORTS\n")
        for line in top_ports:
            out.write(line + "\n")
        out.write("\n")

        # The partition nets that each top net takes in
        takes = {}
        for (instance, part_index), top_index in merged_into.items():
            takes.setdefault(top_index, []).append((instance, part_index))

        def write_net(name, total, conn, caps, resistors):
            out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
            out.writelines(line + "\n" for line in conn)
            out.write("*CAP\n")
            for number, line in enumerate(caps, 1):
                out.write(f"{number} {line}\n")
            out.write("*RES\n")
            for number, line in enumerate(resistors, 1):
                out.write(f"{number} {line}\n")
            out.write("*END\n\n")

        def part_sections(instance, number, part_index):
            name, _, conn, caps, resistors = part_nets[part_index]
            conn_lines = []
            for words in conn:
                if words[0] == "*P":
                    continue
                rest = " ".join(words[2:])
                conn_lines.append(f"*I {part_node(words[1], instance, number, name)} {rest}")
            cap_lines = [" ".join(part_node(token, instance, number, name) for token in words[1:-1]) + " " + words[-1]
                         for words in caps]
            res_lines = [" ".join(part_node(token, instance, number, name) for token in words[1:3]) + " " + words[3]
                         for words in resistors]
            return conn_lines, cap_lines, res_lines

        for top_index, (name, total, conn, caps, resistors) in enumerate(top_nets):
            net_name = unmap(top_names, name)
            conn_lines = []
            for words in conn:
                owner, tail = split_node(words[1])
                if words[0] == "*I" and (unmap(top_names, owner), tail) in junctions:
                    continue
                if words[0] == "*P":
                    conn_lines.append(f"*P {top_node(words[1], net_name)} {' '.join(words[2:])}")
                else:
                    conn_lines.append(f"*I {top_node(words[1], net_name)} {' '.join(words[2:])}")
            cap_lines = [" ".join(top_node(token, net_name) for token in words[1:-1]) + " " + words[-1] for words in caps]
            res_lines = [" ".join(top_node(token, net_name) for token in words[1:3]) + " " + words[3]
                         for words in resistors]
            for instance, part_index in takes.get(top_index, []):
                number = args.instances.index(instance)
                more = part_sections(instance, number, part_index)
                conn_lines += more[0]
                cap_lines += more[1]
                res_lines += more[2]
                total += part_nets[part_index][1]
                counts["merged"] += 1
            write_net(net_name, total, conn_lines, cap_lines, res_lines)
            counts["top"] += 1

        for instance in instances:
            number = args.instances.index(instance)
            for part_index, (name, total, _, _, _) in enumerate(part_nets):
                if (instance, part_index) in merged_into:
                    continue
                conn_lines, cap_lines, res_lines = part_sections(instance, number, part_index)
                write_net(f"{instance}/{unmap(part_names, name)}", total, conn_lines, cap_lines, res_lines)
                counts["partition"] += 1

    print(f"flat_spef: {counts['top']} top nets, {counts['merged']} partition nets merged into them, "
          f"{counts['partition']} partition nets on their own, {len(instances)} instances"
          + (f", left out: {' '.join(args.skip)}" if args.skip else ""))


if __name__ == "__main__":
    main()
