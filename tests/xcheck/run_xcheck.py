#!/usr/bin/env python3
# Four-state reset check of lysithea_rww
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "tests", "xcheck")
DESIGN = os.path.join(ROOT, "designs", "lysithea_rww.json")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_design(file_list):
    # Take the sources from a list file if given, else from the design description
    if file_list:
        with open(file_list) as source:
            files = [line.strip() for line in source if line.strip() and not line.startswith("#")]
        return files, [], []
    if not os.path.isfile(DESIGN):
        fail("no RTL file list: designs/lysithea_rww.json is missing and no --files was given")
    with open(DESIGN) as source:
        design = json.load(source)
    if design.get("top") != "lysithea_rww":
        fail(f"designs/lysithea_rww.json names top {design.get('top')}, not lysithea_rww")
    defines = design.get("defines") or []
    if isinstance(defines, dict):
        defines = [f"{name}={value}" if value is not None else name for name, value in defines.items()]
    return design.get("files") or [], design.get("inc") or [], defines


def prepare_cells(cell_dir):
    # Drop each ifnone path, which Icarus rejects on an edge-sensitive path
    with open(os.path.join(cell_dir, "sg13g2_stdcell.v")) as source:
        text = source.read()
    text = re.sub(r"^[ \t]*ifnone[ \t]*\n[^\n]*\n", "", text, flags=re.MULTILINE)
    target = os.path.join(BUILD, "sg13g2_stdcell.v")
    with open(target, "w") as output:
        output.write(text)
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", help="list of RTL files, one a line, used in place of designs/lysithea_rww.json")
    parser.add_argument("--reset-ns", default="1000", help="time both resets are held low")
    parser.add_argument("--run-ns", default="4000", help="time run after the resets are released")
    parser.add_argument("--timeout", type=int, default=600, help="seconds allowed for the simulation")
    args = parser.parse_args()

    # Check the kit and the sources
    pdk_root = os.environ.get("PDK_ROOT", "")
    cell_dir = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    sram_dir = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    if not os.path.isfile(os.path.join(cell_dir, "sg13g2_stdcell.v")) or not os.path.isdir(sram_dir):
        fail("no SG13G2 cell or SRAM models under $PDK_ROOT")
    files, include_dirs, defines = read_design(args.files)
    if not files:
        fail("the RTL file list is empty")
    files = [path if os.path.isabs(path) else os.path.join(ROOT, path) for path in files]
    skipped = [path for path in files if not path.endswith((".v", ".sv"))]
    if skipped:
        print(f"== not compiled, not Verilog sources: {' '.join(skipped)}")
    files = [path for path in files if path.endswith((".v", ".sv"))]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        fail(f"missing RTL files: {' '.join(missing)}")
    print(f"== {len(files)} RTL files")

    # Compile the top with the kit models
    # FUNCTIONAL selects the SRAM models without timing checks, whose delayed nets Icarus leaves undriven.
    os.makedirs(BUILD, exist_ok=True)
    print("== preparing cell models in build/tests/xcheck")
    cells = prepare_cells(cell_dir)
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "xcheck_tb", "-o", os.path.join(BUILD, "xcheck.vvp"), "-DFUNCTIONAL"]
    command += [f"-I{os.path.join(ROOT, path)}" for path in include_dirs]
    command += [f"-D{define}" for define in defines]
    command += ["-y", sram_dir, "-Y", ".v"]
    command += [os.path.join(ROOT, "tests", "xcheck", "xcheck_tb.sv")] + files
    command += [cells, os.path.join(cell_dir, "sg13g2_udp.v")]
    command += [os.path.join(sram_dir, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    command += [os.path.join(sram_dir, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    print("== compiling")
    compiled = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(BUILD, "compile.log"), "w") as log:
        log.write(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stdout + compiled.stderr)
        fail("compile of the four-state check")

    # Run with both resets low, then idle
    print("== simulating")
    run = ["vvp", "-n", os.path.join(BUILD, "xcheck.vvp"), f"+reset_ns={args.reset_ns}", f"+run_ns={args.run_ns}"]
    try:
        result = subprocess.run(run, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    output = result.stdout + result.stderr
    with open(os.path.join(BUILD, "xcheck.log"), "w") as log:
        log.write(output)
    print(output, end="")
    if result.returncode != 0 or "XCHECK PASS" not in output:
        fail(f"four-state check (exit {result.returncode}, log build/tests/xcheck/xcheck.log)")
    print("PASS: four-state check of lysithea_rww")


if __name__ == "__main__":
    main()
