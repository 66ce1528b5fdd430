#!/usr/bin/env python3
# Netlist and SDF preparation for Icarus
import argparse
import re
import sys


def plain_name(name):
    return re.sub(r"[^A-Za-z0-9_$]", "_", name)


def clean_netlist(text):
    # Rename escaped identifiers, which the Icarus SDF reader cannot address
    return re.sub(r"\\(\S+)\s", lambda match: plain_name(match.group(1)) + " ", text)


def split_cells(text):
    start = text.find("(CELL")
    if start < 0:
        sys.exit("FAIL: no CELL entry in the SDF")
    header = text[:start]
    cells = []
    depth = 0
    cell_start = None
    for index in range(len(text)):
        if text[index] == "(":
            if depth == 1 and text.startswith("(CELL", index):
                cell_start = index
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 1 and cell_start is not None:
                cells.append(text[cell_start:index + 1])
                cell_start = None
    return header, cells


def relative_interconnects(cell, prefix):
    kept = []
    for line in cell.splitlines():
        match = re.match(r"\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s", line)
        if match and match.group(1).startswith(prefix) and match.group(2).startswith(prefix):
            kept.append(line.replace(prefix, ""))
    if not kept:
        return None
    return "(CELL\n  (CELLTYPE \"rww_rate_mux\")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n" + "\n".join(kept) + "\n   )\n  )\n )"


def clean_sdf(text, instance):
    # Keep only the mux cells, with paths taken relative to the mux
    text = re.sub(r"\\(.)", "_", text)
    if not instance:
        return text
    prefix = plain_name(instance) + "/"
    header, cells = split_cells(text)
    kept = []
    for cell in cells:
        match = re.search(r"\(INSTANCE\s*([^)]*)\)", cell)
        path = match.group(1).strip() if match else ""
        if path.startswith(prefix):
            kept.append(cell.replace(match.group(0), "(INSTANCE " + path[len(prefix):] + ")", 1))
        elif path == "":
            top_cell = relative_interconnects(cell, prefix)
            if top_cell:
                kept.append(top_cell)
    if not kept:
        sys.exit(f"FAIL: no SDF cell under {instance}")
    print(f"kept {len(kept)} of {len(cells)} SDF cells under {instance}")
    return header + "\n ".join(kept) + "\n)\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs=2, metavar=("IN", "OUT"), required=True)
    parser.add_argument("--sdf", nargs=2, metavar=("IN", "OUT"))
    parser.add_argument("--instance", default="u_rate_mux")
    args = parser.parse_args()

    with open(args.netlist[0]) as source:
        netlist = clean_netlist(source.read())
    if not re.search(r"^\s*module\s+rww_rate_mux\b", netlist, re.MULTILINE):
        sys.exit("FAIL: the netlist has no module rww_rate_mux")
    with open(args.netlist[1], "w") as target:
        target.write(netlist)

    if args.sdf:
        with open(args.sdf[0]) as source:
            sdf = clean_sdf(source.read(), args.instance)
        with open(args.sdf[1], "w") as target:
            target.write(sdf)


if __name__ == "__main__":
    main()
