#!/usr/bin/env python3
"""Crossing sources without an asynchronous reset"""

import argparse
import json
import os
import subprocess
import sys
import tempfile
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sdff", "$sdffe",
              "$sdffce", "$dlatch", "$adlatch", "$dlatchsr"}
RESET_FLOP_TYPES = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$adlatch", "$dlatchsr"}
DATA_PORTS = {"D", "EN", "SRST", "AD"}
CELL_LIBRARY = "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
# scan_clk reaches both trees through the test muxes, and only shift runs on it
TEST_CLOCKS = {"scan_clk"}
SRAMS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

# Captures that may take a source with a reset
# Each is a single bit that the clock switch samples on purpose, so a cut clear gives one of the
# two legal selects, and the switch's own request synchronizers follow the capture.
ALLOWED = {
    "u_rate_mux.select_at_full": "the clock switch samples select_slow on clk_full; one bit, resynchronized after",
    "u_rate_mux.select_at_slow": "the clock switch samples select_slow on clk_slow; one bit, resynchronized after",
}


def fail(message):
    print(f"check_crossing_sources: FAIL: {message}")
    sys.exit(1)


def read_netlist(design, patch, folder):
    with open(design) as handle:
        config = json.load(handle)
    files = [os.path.join(ROOT, name) for name in config["files"]]

    # Apply a patch to a copy of the RTL
    if patch:
        copies = []
        for name in config["files"]:
            target = os.path.join(folder, "rtl_copy", name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            with open(os.path.join(ROOT, name)) as source, open(target, "w") as copy:
                copy.write(source.read())
            copies.append(target)
        print(f"check_crossing_sources: applying {patch} to a copy of the RTL")
        result = subprocess.run(["patch", "-p1", "-d", os.path.join(folder, "rtl_copy"), "-i", os.path.abspath(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout, result.stderr)
            fail(f"{patch} does not apply")
        files = copies
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    libraries = [os.path.join(pdk, "ihp-sg13g2/libs.ref", CELL_LIBRARY)]
    libraries += [os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/lib", f"{ram}_typ_1p20V_25C.lib") for ram in SRAMS]
    for name in files + libraries:
        if not os.path.isfile(name):
            fail(f"missing {name}")
    top = config["top"]

    # Read the RTL with the kit's cells and SRAMs as black boxes
    netlist = os.path.join(folder, "netlist.json")
    script = [f"read_liberty -lib {name}" for name in libraries]
    script += [f"read_slang --top {top} " + " ".join(files),
               f"hierarchy -top {top}",
               "proc",
               "flatten",
               "opt_clean",
               f"write_json {netlist}"]
    print("check_crossing_sources: reading the RTL of", top)
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True,
                            timeout=1200)
    if result.returncode != 0 or not os.path.isfile(netlist):
        print(result.stdout[-3000:], result.stderr[-3000:])
        fail(f"yosys exited {result.returncode}")
    with open(netlist) as handle:
        return top, config, json.load(handle)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=os.path.join(ROOT, "designs/lysithea_rww.json"))
    parser.add_argument("--patch", help="a patch to apply to a copy of the RTL first")
    arguments = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        top, config, netlist = read_netlist(arguments.design, arguments.patch, folder)
    module = netlist["modules"][top]
    clock_ports = {clock["port"] for clock in config["clocks"]}

    # Index drivers and loads of every bit
    bit_names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            label = f"{name}[{index}]" if len(net["bits"]) > 1 else name
            rank = (net.get("hide_name", 0), name.count("."), len(name))
            if bit not in bit_names or rank < bit_names[bit][0]:
                bit_names[bit] = (rank, label)
    bit_names = {bit: label for bit, (rank, label) in bit_names.items()}
    port_bits = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                port_bits[bit] = name
    driver = {}
    loads = defaultdict(list)
    cells = module["cells"]
    for cell_name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell {cell_name} of type {cell['type']} has no port directions")
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions[port] == "output":
                    driver[bit] = (cell_name, port)
                else:
                    loads[bit].append((cell_name, port))

    flops = {name for name, cell in cells.items() if cell["type"] in FLOP_TYPES}
    macros = {name for name, cell in cells.items() if not cell["type"].startswith("$")
              and not cell["type"].startswith("sg13g2_")}
    print(f"check_crossing_sources: {len(cells)} cells, {len(flops)} registers, {len(macros)} macros")
    if not flops:
        fail("no registers found")

    # Trace each clock input back to the clock ports
    clock_memo = {}

    def clock_sources(bit, seen):
        if bit in clock_memo:
            return clock_memo[bit]
        if bit in port_bits:
            result = frozenset([port_bits[bit]]) if port_bits[bit] in clock_ports else frozenset()
        elif bit in driver and bit not in seen:
            seen = seen | {bit}
            cell_name, _ = driver[bit]
            cell = cells[cell_name]
            result = frozenset()
            if cell_name not in flops and cell_name not in macros:
                for port, bits in cell["connections"].items():
                    if cell["port_directions"][port] == "input":
                        for source in bits:
                            if isinstance(source, int):
                                result |= clock_sources(source, seen)
        else:
            result = frozenset()
        clock_memo[bit] = result
        return result

    def functional(sources):
        return sources - TEST_CLOCKS if sources - TEST_CLOCKS else sources

    # Name each register's and macro's domain by the clock ports behind its clock pins
    macro_clock_pins = defaultdict(set)

    def domain(cell_name):
        cell = cells[cell_name]
        result = frozenset()
        if cell_name in flops:
            ports = ["EN"] if cell["type"] in {"$dlatch", "$adlatch", "$dlatchsr"} else ["CLK"]
            for port in ports:
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        result |= clock_sources(bit, frozenset())
            return functional(result)
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input":
                for bit in bits:
                    if isinstance(bit, int) and clock_sources(bit, frozenset()):
                        macro_clock_pins[cell_name].add(port)
                        result |= clock_sources(bit, frozenset())
        return functional(result)

    domains = {name: domain(name) for name in flops | macros}
    unclocked = sorted(name for name in flops if not domains[name])
    if unclocked:
        for name in unclocked[:20]:
            print(f"check_crossing_sources: register {name} has no clock port behind it")
        fail(f"{len(unclocked)} registers with no clock port behind them")

    def register_name(cell_name):
        cell = cells[cell_name]
        bits = cell["connections"].get("Q", [])
        names = sorted({bit_names.get(bit, cell_name).split("[")[0] for bit in bits if isinstance(bit, int)})
        return ",".join(names) if names else cell_name

    # Follow each register's output to the registers and macros that capture it
    crossings = defaultdict(set)
    for source in sorted(flops):
        start = [bit for bit in cells[source]["connections"]["Q"] if isinstance(bit, int)]
        seen = set(start)
        stack = list(start)
        while stack:
            bit = stack.pop()
            for cell_name, port in loads.get(bit, []):
                cell = cells[cell_name]
                if cell_name in flops:
                    if port in DATA_PORTS and domains[cell_name] != domains[source]:
                        crossings[(source, cell_name)].add(port)
                elif cell_name in macros:
                    if port in macro_clock_pins[cell_name]:
                        continue
                    if domains[cell_name] and domains[cell_name] != domains[source]:
                        crossings[(source, cell_name)].add(port)
                else:
                    for out_port, bits in cell["connections"].items():
                        if cell["port_directions"][out_port] == "output":
                            for next_bit in bits:
                                if isinstance(next_bit, int) and next_bit not in seen:
                                    seen.add(next_bit)
                                    stack.append(next_bit)

    # Judge each crossing capture
    misses = defaultdict(set)
    synchronized = defaultdict(set)
    allowed_used = set()
    held = defaultdict(set)
    for (source, capture), _ in sorted(crossings.items()):
        capture_name = register_name(capture) if capture in flops else capture
        source_name = register_name(source)
        if capture_name.endswith(".stage_meta"):
            synchronized[capture_name].add(source_name)
            continue
        if cells[source]["type"] in RESET_FLOP_TYPES:
            if capture_name in ALLOWED:
                allowed_used.add(capture_name)
                print(f"check_crossing_sources: allowed {source_name} -> {capture_name} "
                      f"({ALLOWED[capture_name]})")
                continue
            misses[capture_name].add(source_name)
        else:
            held[capture_name].add(source_name)

    for capture, sources in sorted(synchronized.items()):
        print(f"check_crossing_sources: synchronizer {capture} <- {', '.join(sorted(sources))}")
    for capture, sources in sorted(held.items()):
        print(f"check_crossing_sources: held capture {capture} <- {', '.join(sorted(sources))} (no reset)")
    for capture, sources in sorted(misses.items()):
        print(f"check_crossing_sources: MISS {capture} captures {', '.join(sorted(sources))}, "
              f"which an asynchronous reset of the source's domain clears")
    unused = sorted(set(ALLOWED) - allowed_used)
    for name in unused:
        print(f"check_crossing_sources: allowed capture {name} matches nothing")
    if not crossings:
        fail("no clock-domain crossing found, so the clocks were not traced")
    if misses or unused:
        fail(f"{len(misses)} captures take a source with an asynchronous reset, {len(unused)} unused allowances")
    print(f"check_crossing_sources: PASS: {len(held)} held captures, {len(synchronized)} synchronizers, "
          f"{len(allowed_used)} allowed captures")


if __name__ == "__main__":
    main()
