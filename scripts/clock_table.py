#!/usr/bin/env python3
# Insertion delay and skew table per mode
"""Run scripts/clock_table.tcl for every mode and corner of a level and print
the table. Exits nonzero when a session fails or gives no row for a mode.

Usage: clock_table.py LEVEL DATABASE [SPEF_SLOW SPEF_FAST]
"""
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib"
SRAM = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
MODES = ["func_full", "func_slow", "scan_shift"]
CORNERS = {"slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "slow_1p08V_125C"),
           "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "fast_1p32V_m55C")}
SRAMS = {"rww_quad": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
         "lysithea_rww": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]}


def libraries(level, corner):
    cell_lib, sram_corner = CORNERS[corner]
    libs = [PLATFORM / cell_lib] + [SRAM / f"{ram}_{sram_corner}.lib" for ram in SRAMS[level]]
    if level == "lysithea_rww":
        libs.append(ROOT / "build/rww_quad/abstract" / f"rww_quad_{corner}.lib")
    for lib in libs:
        if not lib.exists():
            sys.exit(f"clock_table: FAIL: missing {lib}")
    return " ".join(str(lib) for lib in libs)


level, database = sys.argv[1], sys.argv[2]
spefs = dict(zip(CORNERS, sys.argv[3:5]))
out = ROOT / "build" / "clock_table" / f"{level}.txt"
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text("mode corner clock pins latency_min_ns latency_max_ns spread_ns\n")

# Time each mode and corner in a session of its own
for mode in MODES:
    for corner in CORNERS:
        print(f"clock_table: {level} {mode} {corner}", flush=True)
        env = dict(os.environ, CLOCK_DB=database, CLOCK_SDC=str(ROOT / "constraints" / f"{level}.sdc"),
                   CLOCK_MODE=mode, CLOCK_CORNER=corner, CLOCK_LIBS=libraries(level, corner),
                   CLOCK_SPEF=spefs.get(corner, ""), CLOCK_OUT=str(out), CLOCK_RC=str(PLATFORM.parent / "setRC.tcl"))
        result = subprocess.run(["openroad", "-no_splash", "-exit", str(ROOT / "scripts/clock_table.tcl")],
                                env=env, capture_output=True, text=True, timeout=1200)
        if result.returncode != 0:
            print(result.stdout[-2000:], result.stderr[-2000:])
            sys.exit(f"clock_table: FAIL: session {mode} {corner} exited {result.returncode}")

# Check that every mode gave rows
rows = out.read_text().splitlines()[1:]
for mode in MODES:
    if not any(row.split()[0] == mode for row in rows):
        sys.exit(f"clock_table: FAIL: no row for {mode}")
print(out.read_text(), end="")
