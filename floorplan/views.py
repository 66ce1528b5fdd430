# Kit views and synthesis figures for the floorplan generators

import os
import pathlib
import re

PDK = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
STDCELL_LIB = FLOW_HOME / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LEF = PDK / "libs.ref/sg13g2_sram/lef"

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_Y = 0.42

# Scan twins of the kit's flops
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def macro_size(name, lef=None):
    """Width and height of a macro from its LEF."""
    path = pathlib.Path(lef) if lef else SRAM_LEF / f"{name}.lef"
    text = path.read_text()
    block = text[text.index(f"MACRO {name}"):]
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block).groups()
    return float(width), float(height)


def cell_areas(lib=STDCELL_LIB):
    """Area of every cell in a Liberty file."""
    areas = {}
    cell = None
    for line in pathlib.Path(lib).read_text().splitlines():
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if found and cell and cell not in areas:
            areas[cell] = float(found.group(1))
    return areas


def cell_counts(stat_report, top):
    """Leaf cell counts of a Yosys stat report, submodules included."""
    lines = pathlib.Path(stat_report).read_text().splitlines()
    marker = "=== design hierarchy ===" if "=== design hierarchy ===" in lines else f"=== {top} ==="
    counts = {}
    inside = False
    for line in lines[lines.index(marker) + 1:]:
        if line.startswith("==="):
            break
        found = re.match(r"\s+(\d+)\s+(\S+)\s+(\S+)\s*$", line)
        if found and found.group(3) == "cells":
            inside = True
            continue
        if inside and found and found.group(2) != "-":
            counts[found.group(3)] = int(found.group(1))
        elif inside and line.strip() and not found:
            break
    return counts


def cell_figures(stat_report, top):
    """Counts and standard-cell areas before and after scan replacement."""
    counts = cell_counts(stat_report, top)
    areas = cell_areas()
    stdcells = {cell: count for cell, count in counts.items() if cell.startswith("sg13g2_")}
    buffers = sum(count for cell, count in stdcells.items() if re.match(r"sg13g2_buf_\d+$", cell))
    flops = sum(count for cell, count in stdcells.items() if cell in SCAN_TWIN)
    area = sum(count * areas[cell] for cell, count in stdcells.items())
    buffer_area = sum(count * areas[cell] for cell, count in stdcells.items()
                      if re.match(r"sg13g2_buf_\d+$", cell))
    scan_growth = sum(count * (areas[SCAN_TWIN[cell]] - areas[cell])
                      for cell, count in stdcells.items() if cell in SCAN_TWIN)
    macros = {cell: count for cell, count in counts.items()
              if cell not in stdcells and "$" not in cell and cell != "submodules"}
    return {
        "cells": sum(stdcells.values()),
        "cells_without_buffers": sum(stdcells.values()) - buffers,
        "flops": flops,
        "clock_gates": stdcells.get("sg13g2_slgcp_1", 0),
        "macros": macros,
        "cell_area_um2": round(area, 1),
        "cell_area_without_buffers_um2": round(area - buffer_area, 1),
        "scan_area_um2": round(scan_growth, 1),
        "cell_area_after_scan_um2": round(area - buffer_area + scan_growth, 1),
    }


def snap_up(value, step):
    """Smallest multiple of step at or above value, on a 1 nm grid."""
    units = round(step * 1000)
    return -(-round(value * 1000) // units) * units / 1000


def snap_down(value, step):
    units = round(step * 1000)
    return (round(value * 1000) // units) * units / 1000
