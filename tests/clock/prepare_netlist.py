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


PORT_INPUTS = ("clk_full", "clk_slow", "chan_rst_n")
# Test ports that reach the mux's cone on a flat netlist are held in functional mode
TIED_PORTS = {"scan_mode": "1'b0", "scan_en": "1'b0", "scan_clk": "1'b0"}
SEQUENTIAL_PINS = {"CLK", "GATE", "GATE_N"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.DOTALL)


def fail(message):
    sys.exit(f"FAIL: {message}")


def flat_name(name):
    # Keep only characters that both Icarus and its SDF reader take
    name = re.sub(r"[^A-Za-z0-9_]", "_", name)
    return "n_" + name if name[0].isdigit() else name


def read_cell_models(path):
    models = {}
    with open(path) as source:
        text = source.read()
    for match in re.finditer(r"^\s*module\s+(\w+)\s*\(.*?\);(.*?)^\s*endmodule", text, re.DOTALL | re.MULTILINE):
        pins = {"input": set(), "output": set()}
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]*);", match.group(2), re.MULTILINE):
            pins[direction].update(name.strip() for name in names.split(","))
        models[match.group(1)] = pins
    return models


def parse_flat_netlist(text, prefix):
    # Read ports, instances and assigns of the module that holds the mux's cells
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    statements = []
    current = []
    for token in tokens:
        if token == ";" or token == "endmodule":
            if current:
                statements.append(current)
            current = []
            if token == "endmodule":
                statements.append(["endmodule"])
        else:
            current.append(token)
    modules = []

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def connection(items):
        if not items:
            return None
        if len(items) == 1:
            return name_of(items[0]) if not re.match(r"\d+'", items[0]) else items[0]
        if len(items) == 4 and items[1] == "[" and items[3] == "]":
            return f"{name_of(items[0])}[{items[2]}]"
        # Keep a bus or concatenation as text, since no cell of the mux takes one
        return " ".join(items)

    for statement in statements:
        keyword = statement[0]
        if keyword == "module":
            ports = {}
            instances = {}
            aliases = []
            modules.append((ports, instances, aliases))
        elif keyword in ("input", "output", "inout"):
            items = statement[1:]
            if items and items[0] == "[":
                msb, lsb = int(items[1]), int(items[3])
                for name in (name_of(item) for item in items[5:] if item != ","):
                    step = -1 if msb >= lsb else 1
                    for index in range(msb, lsb + step, step):
                        ports[f"{name}[{index}]"] = keyword
            else:
                for item in items:
                    if item != ",":
                        ports[name_of(item)] = keyword
        elif keyword in ("wire", "endmodule"):
            continue
        elif keyword == "assign":
            split = statement.index("=")
            aliases.append((connection(statement[1:split]), connection(statement[split + 1:])))
        elif len(statement) > 2 and statement[2] == "(":
            pins = {}
            position = 3
            while position < len(statement) - 1:
                if statement[position] == ".":
                    pin = statement[position + 1]
                    depth = 0
                    items = []
                    position += 2
                    while True:
                        item = statement[position]
                        if item == "(":
                            depth += 1
                            if depth == 1:
                                position += 1
                                continue
                        elif item == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        items.append(item)
                        position += 1
                    pins[pin] = connection(items)
                position += 1
            instances[name_of(statement[1])] = (statement[0], pins)
    for ports, instances, aliases in modules:
        if any(name.startswith(prefix) for name in instances):
            return ports, instances, aliases
    fail(f"the netlist has neither module rww_rate_mux nor a cell under {prefix}")


def extract_flat_mux(text, instance, models):
    prefix = instance + "/"
    ports, instances, aliases = parse_flat_netlist(text, prefix)
    mux_cells = {name for name in instances if name.startswith(prefix)}

    # Join nets that an assign connects
    canonical = {}

    def find(net):
        while canonical.get(net, net) != net:
            net = canonical[net]
        return net

    for target, source in aliases:
        if target is not None and source is not None:
            canonical[find(target)] = find(source)

    # Index the driver of every net
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in models:
            continue
        for pin in models[cell]["output"]:
            net = pins.get(pin)
            if net is not None:
                drivers[find(net)] = name

    # Take in every combinational cell that feeds the mux
    kept = set(mux_cells)
    boundary = {}
    pending = list(mux_cells)
    while pending:
        name = pending.pop()
        cell, pins = instances[name]
        if cell not in models:
            fail(f"no cell model for {cell} ({name})")
        for pin in models[cell]["input"]:
            net = pins.get(pin)
            if net is None:
                fail(f"{name} pin {pin} is unconnected")
            net = find(net)
            if re.match(r"\d+'", net):
                continue
            if net in ports:
                if net in PORT_INPUTS:
                    boundary[net] = net
                elif net in TIED_PORTS:
                    boundary[net] = TIED_PORTS[net]
                else:
                    fail(f"the mux's cone reaches the port {net} at {name}/{pin}")
                continue
            driver = drivers.get(net)
            if driver is None:
                fail(f"no driver of {net} at {name}/{pin}")
            if driver in kept:
                continue
            driver_cell = instances[driver][0]
            if driver_cell in models and not (set(instances[driver][1]) & SEQUENTIAL_PINS):
                kept.add(driver)
                pending.append(driver)
            else:
                boundary[net] = None

    # Name the select, the only net that a register outside the mux drives
    selects = [net for net, port in boundary.items() if port is None]
    if len(selects) != 1:
        fail(f"expected one select net from a register outside the mux, found {sorted(selects)}")
    boundary[selects[0]] = "select_slow"
    missing = [port for port in PORT_INPUTS if port not in boundary.values()]
    if missing:
        fail(f"the mux's cone does not reach the ports {missing}")

    # Find the outputs, clk_chan at the merge gate and active_slow as the other net leaving the mux
    merge = instances.get(prefix + "u_out_nand/u_cell")
    if merge is None:
        fail(f"no merge gate {prefix}u_out_nand/u_cell")
    clock = find(merge[1]["Y"])
    leaving = set()
    for name, (cell, pins) in instances.items():
        if name in kept or cell not in models:
            continue
        for pin, net in pins.items():
            if net is None or re.match(r"\d+'", net) or pin in models[cell]["output"]:
                continue
            net = find(net)
            if drivers.get(net) in mux_cells and net != clock:
                leaving.add(net)
    if len(leaving) != 1:
        fail(f"expected one net besides clk_chan leaving the mux, found {sorted(leaving)}")
    outputs = {clock: "clk_chan", leaving.pop(): "active_slow"}

    # Write the cells as module rww_rate_mux
    renamed = {}
    for name in kept:
        renamed[name] = flat_name(name)
    if len(set(renamed.values())) != len(renamed):
        fail("two cells of the mux share a plain name")
    nets = {}

    def net_text(net):
        if net is None:
            return ""
        net = find(net)
        if re.match(r"\d+'", net):
            return net
        if net in boundary:
            return boundary[net]
        if net in outputs:
            return outputs[net]
        nets[net] = flat_name("net_" + net)
        return nets[net]

    body = []
    for name in sorted(kept):
        cell, pins = instances[name]
        # Leave out supply pins, which the cell models do not have
        signal_pins = models[cell]["input"] | models[cell]["output"]
        connections = ", ".join(f".{pin}({net_text(net)})" for pin, net in sorted(pins.items()) if pin in signal_pins)
        body.append(f"  {cell} {renamed[name]} ({connections});")
    if len(set(nets.values())) != len(nets):
        fail("two nets of the mux share a plain name")
    lines = [
        "module rww_rate_mux (clk_full, clk_slow, chan_rst_n, select_slow, clk_chan, active_slow);",
        "  input clk_full;",
        "  input clk_slow;",
        "  input chan_rst_n;",
        "  input select_slow;",
        "  output clk_chan;",
        "  output active_slow;",
    ]
    lines += [f"  wire {name};" for name in sorted(nets.values())]
    lines += body
    lines.append("endmodule")
    print(f"extracted {len(kept)} cells for rww_rate_mux ({len(mux_cells)} under {instance}/), "
          f"select from {selects[0]}, active_slow from {[net for net, port in outputs.items() if port == 'active_slow'][0]}")
    return "\n".join(lines) + "\n", {name: instances[name] for name in kept}, renamed


def split_sdf_name(token):
    # Split an SDF pin path at its last unescaped slash
    match = re.match(r"^(.*[^\\])/([^/]+)$", token)
    if match is None:
        return None, token.replace("\\", "")
    return match.group(1).replace("\\", ""), match.group(2)


def flat_sdf(path, cells, renamed):
    # Keep the entries of the extracted cells, with their names as written in the netlist
    header = []
    kept_cells = []
    interconnects = []
    annotated = set()
    with open(path) as source:
        block = None
        depth = 0
        in_header = True
        for line in source:
            if block is None:
                if line.strip() == "(CELL":
                    block = [line]
                    depth = 1
                    in_header = False
                elif in_header:
                    header.append(line)
                continue
            block.append(line)
            depth += line.count("(") - line.count(")")
            if depth > 0:
                continue
            text = "".join(block)
            block = None
            depth = 0
            match = re.search(r"\(INSTANCE\s*([^)]*)\)", text)
            path_name = match.group(1).strip().replace("\\", "") if match else ""
            if path_name == "":
                for entry in re.finditer(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)\)\s*$", text, re.MULTILINE):
                    source_cell, source_pin = split_sdf_name(entry.group(1))
                    load_cell, load_pin = split_sdf_name(entry.group(2))
                    if load_cell not in cells:
                        continue
                    if source_cell is None:
                        if source_pin not in PORT_INPUTS:
                            continue
                        source_text = source_pin
                    elif source_cell in cells:
                        source_text = f"{renamed[source_cell]}/{source_pin}"
                    else:
                        continue
                    interconnects.append(f"    (INTERCONNECT {source_text} {renamed[load_cell]}/{load_pin} {entry.group(3)})")
            elif path_name in cells:
                annotated.add(path_name)
                kept_cells.append(text.replace(match.group(0), f"(INSTANCE {renamed[path_name]})", 1).rstrip("\n"))
    if in_header:
        fail(f"no CELL entry in {path}")

    # Every cell with an input must have its delays
    bare = sorted(name for name, (cell, pins) in cells.items()
                  if name not in annotated and not re.match(r"sg13g2_tie", cell))
    if bare:
        fail(f"no SDF delays for {len(bare)} cells of the mux, the first: {bare[:5]}")
    if not interconnects:
        fail("no interconnect delay for the mux in the SDF")
    print(f"kept {len(kept_cells)} SDF cells and {len(interconnects)} interconnects of the mux")
    top = ["  (CELL", "  (CELLTYPE \"rww_rate_mux\")", "  (INSTANCE)", "  (DELAY", "   (ABSOLUTE"]
    top += interconnects
    top += ["   )", "  )", " )"]
    return "".join(header) + "\n".join(top) + "\n" + "\n".join(kept_cells) + "\n)\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs=2, metavar=("IN", "OUT"), required=True)
    parser.add_argument("--sdf", nargs=2, metavar=("IN", "OUT"))
    parser.add_argument("--instance", default="u_rate_mux")
    parser.add_argument("--cells", help="cell models, needed for a flat netlist")
    args = parser.parse_args()

    with open(args.netlist[0]) as source:
        text = source.read()

    # Take module rww_rate_mux as it stands, or extract its cells from a flat top
    if re.search(r"^\s*module\s+rww_rate_mux\b", text, re.MULTILINE):
        with open(args.netlist[1], "w") as target:
            target.write(clean_netlist(text))
        if args.sdf:
            with open(args.sdf[0]) as source:
                sdf = clean_sdf(source.read(), args.instance)
            with open(args.sdf[1], "w") as target:
                target.write(sdf)
        return

    if not args.instance:
        fail("a flat netlist needs the mux's instance name")
    if not args.cells:
        fail("a flat netlist needs --cells")
    netlist, cells, renamed = extract_flat_mux(text, args.instance, read_cell_models(args.cells))
    with open(args.netlist[1], "w") as target:
        target.write(netlist)
    if args.sdf:
        sdf = flat_sdf(args.sdf[0], cells, renamed)
        with open(args.sdf[1], "w") as target:
            target.write(sdf)


if __name__ == "__main__":
    main()
