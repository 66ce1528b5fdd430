#!/usr/bin/env python3
"""List the nets of a SPEF file whose extraction is not whole.

Each D_NET's nodes (its pins and the internal nodes of its wire) are joined
by the resistors of its *RES section. A net with internal nodes whose nodes
fall into more than one group is open in the extraction. With a file of
expected pin counts (lines 'NET COUNT', the database's pins and ports of
each net), a net whose *CONN section lists fewer connections, or a net that
is missing, is open too: its wire does not reach a pin or port (run 27's
top: scan_clk without its port). Sign-off's parasitics check reads both as
nets with partial parasitics. A net with no internal node (pins joined
without a wire) is not judged by its groups.

Usage: spef_opens.py FILE.spef [EXPECTED]
Prints one net name a line, then a count line 'spef_opens: N of M nets'.
Exits 1 when a file cannot be read.
"""

import sys


def plain(name):
    """A net name without escapes: writers differ in escaping '/' and '['."""
    return name.replace("\\", "")


def find(parent, node):
    while parent[node] != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        return 2
    expected = {}
    if len(sys.argv) == 3:
        try:
            with open(sys.argv[2]) as handle:
                for number, line in enumerate(handle, 1):
                    fields = line.split()
                    if len(fields) != 2 or not fields[1].isdigit():
                        print(f"spef_opens: cannot read line {number} of {sys.argv[2]}: {line.strip()}")
                        return 1
                    expected[plain(fields[0])] = int(fields[1])
        except OSError as error:
            print(f"spef_opens: cannot read {sys.argv[2]}: {error}")
            return 1
        if not expected:
            print(f"spef_opens: {sys.argv[2]} lists no net")
            return 1
    names = {}
    seen = set()
    opens = []
    nets = 0
    section = None
    net = None
    parent = {}
    internal = False
    connections = 0

    def close_net():
        if net is None:
            return
        name = plain(names.get(net, net))
        seen.add(name)
        if internal and len({find(parent, node) for node in list(parent)}) > 1:
            opens.append(name)
        elif name in expected and connections < expected[name]:
            opens.append(name)

    try:
        handle = open(sys.argv[1])
    except OSError as error:
        print(f"spef_opens: cannot read {sys.argv[1]}: {error}")
        return 1
    header = False
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*SPEF":
                header = True
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and key[1:].isdigit() and len(fields) == 2:
                names[key] = fields[1]
            elif key == "*D_NET":
                close_net()
                if len(fields) < 3:
                    print(f"spef_opens: cannot read line {number}: {line.strip()}")
                    return 1
                net = fields[1]
                nets += 1
                parent = {}
                internal = False
                connections = 0
                section = "net"
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                close_net()
                net = None
                section = None
            elif net is not None and section == "*CONN" and key in ("*I", "*P"):
                parent.setdefault(fields[1], fields[1])
                connections += 1
            elif net is not None and section == "*CAP" and key.isdigit():
                nodes = [field for field in fields[1:-1]]
                if len(nodes) == 1:
                    parent.setdefault(nodes[0], nodes[0])
                    if nodes[0].startswith(net + ":"):
                        internal = True
            elif net is not None and section == "*RES" and key.isdigit():
                if len(fields) != 4:
                    print(f"spef_opens: cannot read line {number}: {line.strip()}")
                    return 1
                first, second = fields[1], fields[2]
                for node in (first, second):
                    parent.setdefault(node, node)
                    if node.startswith(net + ":"):
                        internal = True
                parent[find(parent, first)] = find(parent, second)
    if not header or nets == 0:
        print(f"spef_opens: {sys.argv[1]} has no SPEF header or no net")
        return 1
    opens.extend(sorted(name for name in expected if name not in seen))
    for name in opens:
        print(name)
    print(f"spef_opens: {len(opens)} of {nets} nets open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
