#!/usr/bin/env python3
# Scan shift simulation of the gate netlists
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "tests", "scan")
CHAINS = {"rww_quad": 4, "lysithea_rww": 20}

BUFFER = re.compile(r"sg13g2_(buf|dlygate\w+)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
LATCH = re.compile(r"sg13g2_dl[lh]\w*$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bB][01xXzZ]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.DOTALL)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.aliases = []


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_netlist(path, modules):
    # Split a structural netlist into modules, ports, instances and assigns
    with open(path) as source:
        tokens = [token for token in TOKEN.findall(source.read()) if not token.startswith(("//", "/*"))]
    position = 0

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            items = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                items += expression()
            position += 1
            return items
        position += 1
        if re.match(r"\d+'[bB]", token):
            return [f"1'b{value}" for value in token.split("'")[1][1:]]
        if tokens[position] == "[":
            index = tokens[position + 1]
            if tokens[position + 2] == ":":
                position += 5
                return bits(name_of(token), int(index), int(tokens[position - 2]))
            position += 3
            return [f"{name_of(token)}[{index}]"]
        return [name_of(token)]

    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(name_of(tokens[position + 1]))
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            msb = lsb = None
            names = tokens[position + 1:end]
            if names[0] == "[":
                msb, lsb = int(names[1]), int(names[3])
                names = names[5:]
            if token != "wire":
                for name in names:
                    if name != ",":
                        module.ports[name_of(name)] = (token, msb, lsb)
            position = end + 1
        elif token == "assign":
            position += 1
            left = expression()
            position += 1
            right = expression()
            module.aliases += list(zip(left, right))
            position += 1
        elif module is not None:
            cell, instance = name_of(token), name_of(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = name_of(tokens[position + 1])
                position += 3
                pins[pin] = expression() if tokens[position] != ")" else []
                position += 1
            module.instances.append((cell, instance, pins))
            position += 2
        else:
            fail(f"{path}: unexpected {token} outside a module")


class Connectivity:
    """Nets of one module, with the loads on each and assigns merged."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.parent = {}
        for left, right in module.aliases:
            self.parent[self.find(left)] = self.find(right)
        self.loads = {}
        self.outputs = {}
        for cell, instance, pins in module.instances:
            for pin, nets in pins.items():
                for offset, net in enumerate(nets):
                    pin_bit = self.pin_bit(cell, pin, len(nets), offset)
                    self.loads.setdefault(self.find(net), []).append((cell, instance, pin_bit))
                    self.outputs[(instance, pin_bit)] = self.find(net)
        self.ports = {}
        for name, (direction, msb, lsb) in module.ports.items():
            for bit in bits(name, msb, lsb):
                self.ports.setdefault(self.find(bit), []).append((direction, bit))

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def pin_bit(self, cell, pin, width, offset):
        # Name a bit of a bus pin of a parsed module, most significant bit first
        if cell in self.modules and pin in self.modules[cell].ports:
            _, msb, lsb = self.modules[cell].ports[pin]
            if msb is not None:
                if width != abs(msb - lsb) + 1:
                    fail(f"{self.module.name}: pin {pin} of {cell} has {width} bits")
                return bits(pin, msb, lsb)[offset]
        return pin if width == 1 else f"{pin}[{width - 1 - offset}]"


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.nets = {}
        self.chains = {}

    def connectivity(self, name):
        if name not in self.nets:
            self.nets[name] = Connectivity(self.modules[name], self.modules)
        return self.nets[name]

    def successors(self, net_of, start, inverted, end_port):
        # Follow buffers and inverters from a net to the next links of a chain
        found = []
        visited = {start: inverted}
        pending = [start]
        while pending:
            net = pending.pop()
            parity = visited[net]
            for direction, bit in net_of.ports.get(net, []):
                if direction == "output" and bit == end_port:
                    found.append(("port", bit, None, parity))
            for cell, instance, pin in net_of.loads.get(net, []):
                step = None
                if BUFFER.match(cell) and pin == "A":
                    step = (net_of.outputs.get((instance, "X")), parity)
                elif INVERTER.match(cell) and pin == "A":
                    step = (net_of.outputs.get((instance, "Y")), 1 - parity)
                elif SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", instance, cell, parity))
                elif LATCH.match(cell) and pin == "D":
                    found.append(("latch", instance, cell, parity))
                elif cell in self.modules and pin.startswith("scan_in"):
                    found.append(("block", instance, cell, parity, pin))
                if step and step[0] is not None:
                    if step[0] in visited and visited[step[0]] != step[1]:
                        fail(f"{net_of.module.name}: net {step[0]} reached with both polarities")
                    if step[0] not in visited:
                        visited[step[0]] = step[1]
                        pending.append(step[0])
        return found

    def chain(self, module_name, chain):
        # Trace scan_in[chain] to scan_out[chain] through flops, latches and blocks
        key = (module_name, chain)
        if key in self.chains:
            return self.chains[key]
        net_of = self.connectivity(module_name)
        start, end_port = net_of.find(f"scan_in[{chain}]"), f"scan_out[{chain}]"
        if "scan_in" not in net_of.module.ports or "scan_out" not in net_of.module.ports:
            fail(f"{module_name} has no scan_in or scan_out port")
        length, inverted, names, first = 0, 0, [], None
        net = start
        while True:
            found = self.successors(net_of, net, inverted, end_port)
            if not found:
                fail(f"{module_name} chain {chain}: {names[-1] if names else 'scan_in'} reaches neither a scan "
                     f"input nor {end_port} (after {length} flops)")
            if len(found) > 1:
                listed = ", ".join(str(item[1]) for item in found[:4])
                fail(f"{module_name} chain {chain}: {names[-1] if names else 'scan_in'} forks to {listed}")
            kind, instance, cell, inverted = found[0][:4]
            if kind == "port":
                break
            if kind == "block":
                inner = int(re.search(r"\[(\d+)\]", found[0][4]).group(1))
                block = self.chain(cell, inner)
                length += block["length"]
                inverted ^= block["inverted"]
                first = first or f"{instance}/{block['first']}"
                names.append(f"{instance}/{block['last']}")
                net = net_of.outputs.get((instance, f"scan_out[{inner}]"))
            else:
                if kind == "flop":
                    length += 1
                first = first or instance
                names.append(instance)
                net = net_of.outputs.get((instance, "Q"))
            if net is None:
                fail(f"{module_name} chain {chain}: {names[-1]} drives nothing")
            if length > 100000:
                fail(f"{module_name} chain {chain}: no end after 100000 flops")
        if not length:
            fail(f"{module_name} chain {chain}: no scan flop between scan_in[{chain}] and {end_port}")
        result = {"length": length, "inverted": inverted,
                  "first": first or "-", "last": names[-1] if names else "-"}
        self.chains[key] = result
        return result


def scan_flops(modules, name):
    # Count the scan flops of a module, its blocks included
    count = 0
    for cell, _, _ in modules[name].instances:
        if SCAN_FLOP.match(cell):
            count += 1
        elif cell in modules:
            count += scan_flops(modules, cell)
    return count


def prepare_cells(cell_dir):
    # Drop each ifnone path, which Icarus rejects on an edge-sensitive path, and
    # give flop and latch outputs 100 ps, so that no zero-delay clock tree lets
    # a flop see its neighbour's new value in the same edge
    with open(os.path.join(cell_dir, "sg13g2_stdcell.v")) as source:
        text = source.read()
    text = re.sub(r"^[ \t]*ifnone[ \t]*\n[^\n]*\n", "", text, flags=re.MULTILINE)
    text, delayed = re.subn(r"^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);", r"\1buf #0.1 (\2, \3);", text, flags=re.MULTILINE)
    if not delayed:
        fail("no flop output found in the cell models")
    target = os.path.join(BUILD, "sg13g2_stdcell.v")
    with open(target, "w") as output:
        output.write(text)
    return target


def write_patterns(folder, lengths, inverted, seed):
    # A walking one, a walking zero, then random bits, long enough to leave every chain
    generator = random.Random(seed)
    pattern = [1] + [0] * 15 + [0] + [1] * 15
    pattern += [generator.randint(0, 1) for _ in range(96)]
    cycles = max(lengths) + len(pattern)
    streams = []
    for chain, length in enumerate(lengths):
        tail = [generator.randint(0, 1) for _ in range(cycles - length - len(pattern))]
        streams.append(pattern + tail + [generator.randint(0, 1) for _ in range(length)])
    rows = {"stimulus": [], "expected": [], "checked": []}
    for cycle in range(cycles):
        stimulus, expected, checked = [], [], []
        for chain, length in enumerate(lengths):
            stimulus.append(streams[chain][cycle])
            if cycle >= length:
                expected.append(streams[chain][cycle - length] ^ inverted[chain])
                checked.append(1)
            else:
                expected.append(0)
                checked.append(0)
        for name, values in (("stimulus", stimulus), ("expected", expected), ("checked", checked)):
            rows[name].append("".join(str(value) for value in reversed(values)))
    for name, lines in rows.items():
        with open(os.path.join(folder, f"{name}.mem"), "w") as output:
            output.write("\n".join(lines) + "\n")
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(CHAINS), required=True)
    parser.add_argument("--top-netlist", help="gate netlist of lysithea_rww")
    parser.add_argument("--quad-netlist", required=True, help="gate netlist of rww_quad")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed for the simulation")
    args = parser.parse_args()

    # Check the tools, the kit and the netlists
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} is not installed")
    pdk_root = os.environ.get("PDK_ROOT", "")
    cell_dir = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    sram_dir = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    if not os.path.isfile(os.path.join(cell_dir, "sg13g2_stdcell.v")) or not os.path.isdir(sram_dir):
        fail("no SG13G2 cell or SRAM models under $PDK_ROOT")
    netlists = [args.quad_netlist]
    if args.level == "lysithea_rww":
        if not args.top_netlist:
            fail("--top-netlist is needed for lysithea_rww")
        netlists.insert(0, args.top_netlist)
    for netlist in netlists:
        if not os.path.isfile(netlist):
            fail(f"missing netlist {netlist}")
    folder = os.path.join(BUILD, args.level)
    os.makedirs(folder, exist_ok=True)

    # Trace every chain from its scan_in to its scan_out
    print(f"== reading {' '.join(netlists)}", flush=True)
    modules = {}
    for netlist in netlists:
        parse_netlist(netlist, modules)
    for name in ("rww_quad", args.level):
        if name not in modules:
            fail(f"no module {name} in {' '.join(netlists)}")
    tracer = Tracer(modules)
    chains = [tracer.chain(args.level, chain) for chain in range(CHAINS[args.level])]
    for chain, record in enumerate(chains):
        print(f"chain {chain}: {record['length']} flops, {'inverting' if record['inverted'] else 'not inverting'}, "
              f"from {record['first']} to {record['last']}", flush=True)
    on_chains = sum(record["length"] for record in chains)
    placed = scan_flops(modules, args.level)
    if on_chains != placed:
        fail(f"{on_chains} flops on the chains, {placed} scan flops in the netlist")
    print(f"== {len(chains)} chains hold all {placed} scan flops", flush=True)

    # Write the patterns
    lengths = [record["length"] for record in chains]
    cycles = write_patterns(folder, lengths, [record["inverted"] for record in chains], args.seed)
    print(f"== {cycles} shift cycles, seed {args.seed}", flush=True)

    # Compile the testbench with the kit's models
    # FUNCTIONAL selects the SRAM models without timing checks, whose delayed nets Icarus leaves undriven.
    os.makedirs(BUILD, exist_ok=True)
    cells = prepare_cells(cell_dir)
    binary = os.path.join(folder, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", binary]
    if args.level == "lysithea_rww":
        command.append("-DWHOLE_CHIP")
    command += ["-y", sram_dir, "-Y", ".v"]
    command += [os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")] + netlists
    command += [cells, os.path.join(cell_dir, "sg13g2_udp.v")]
    command += [os.path.join(sram_dir, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    command += [os.path.join(sram_dir, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    print("== compiling", flush=True)
    start = time.time()
    compiled = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(folder, "compile.log"), "w") as log:
        log.write(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print((compiled.stdout + compiled.stderr)[-3000:])
        fail(f"compile of the scan shift testbench (log build/tests/scan/{args.level}/compile.log)")
    print(f"== compiled in {time.time() - start:.0f} s", flush=True)

    # Shift the patterns through every chain
    print("== simulating", flush=True)
    start = time.time()
    run = ["vvp", "-n", binary, f"+cycles={cycles}", f"+folder={folder}"]
    log_path = os.path.join(folder, "simulation.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(run, stdout=log, stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"simulation ran past {args.timeout} s")
    with open(log_path) as log:
        output = log.read()
    print(f"== simulated in {time.time() - start:.0f} s", flush=True)
    if result.returncode != 0 or "DONE" not in output:
        print(output[-3000:])
        fail(f"simulation exited {result.returncode} (log build/tests/scan/{args.level}/simulation.log)")

    # Judge each chain
    failed = 0
    reported = {int(match[0]): [int(value) for value in match[1:]] for match in re.findall(
        r"^CHAIN (\d+) arrival (-?\d+) compared (\d+) mismatches (\d+) unknown (\d+) first_error (-?\d+)$", output, re.M)}
    print(f"{'chain':>5} {'flops':>6} {'arrival':>7} {'compared':>8} {'mismatches':>10} {'unknown':>7}  result")
    for chain, record in enumerate(chains):
        if chain not in reported:
            print(f"{chain:>5} {record['length']:>6} {'-':>7} {'-':>8} {'-':>10} {'-':>7}  FAIL: no result")
            failed += 1
            continue
        arrival, compared, mismatches, unknown, first = reported[chain]
        verdict = "pass"
        if arrival < 0:
            verdict = "FAIL: scan_out never known"
        elif arrival != record["length"]:
            verdict = f"FAIL: first bit after {arrival} cycles"
        elif mismatches or unknown or compared != cycles - record["length"]:
            verdict = f"FAIL: first error in cycle {first}"
        if verdict != "pass":
            failed += 1
        print(f"{chain:>5} {record['length']:>6} {arrival:>7} {compared:>8} {mismatches:>10} {unknown:>7}  {verdict}")
    if failed:
        fail(f"{failed} of {len(chains)} chains of {args.level} do not shift")
    print(f"PASS: scan shift of {args.level}, {len(chains)} chains, {placed} flops, {cycles} cycles")


if __name__ == "__main__":
    main()
