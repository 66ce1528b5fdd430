#!/usr/bin/env python3
# rww_quad floorplan generator

import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import netlist
import views

SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
TRACKS = 4
UTILIZATION = 0.52
PIN_HALO = 20.0
HALO = 10.0
STRIP_MIN = 75.0
CORE_MARGIN = views.ROW_HEIGHT
EDGE = 20.16
CHANNEL = 29.76
KEEP_OUT = 320.0
TOP_STRIP_MIN = views.snap_up(KEEP_OUT + 30.0, views.ROW_HEIGHT)
ASPECT = 1.4
STRAP_PITCH = 75.6
STRAP_WIDTH = 2.2
STRAP_OFFSET = 3.0
KEEP_OUT_GAP = 20.0
PIN_LAYER = "Metal4"
WRITE_BAND = 2
PIN_SIZE = (0.28, 0.56)

# Derivation of the outline
#
# The track SRAMs stand in one column against the east edge, and the side
# strip runs beside them on the west. The partition's width is the strip
# plus one SRAM (w by h) with its two 10 um side halos. Its core height
# follows from the standard-cell area after scan at the starting
# utilization, where each SRAM takes w + 20 by h + 30 um with its halos
# (20 um on the pin edge, 10 um on the far edge):
#
#     core height = (cells / 0.52 + 4 * (w + 20) * (h + 30)) / width
#
# One row of margin at the south and north edges keeps the Metal1 rails and
# their vias to TopMetal1 inside the die.
#
# The die is four partitions in a row, 20.16 um from the south, west and
# east edges and 29.76 um apart, under a top strip of at least 351.54 um,
# which holds the 320 um keep-out and a 30 um routing gap between it and
# the partitions:
#
#     die width = 2 * 20.16 + 4 * width + 3 * 29.76
#     die height = 20.16 + partition height + top strip
#
# The strip is at least 75 um and is set to the width that brings the die
# closest to 1.4:1. Widths snap to the 0.48 um site and heights to the
# 3.78 um row. The width plus one channel is a whole number of TopMetal1
# strap pitches near 75.6 um, so that one top grid continues the straps of
# all four partitions.
#
# The bands share the core height left by the SRAMs and their halos in
# proportion to their logic, so that every band is filled alike:
#
#     band height = band cell area / total cell area * sum of band heights
#
# Band t holds track t. The write packer feeds all four tracks and goes to
# band 2, which the rule makes taller. From there its nets past SRAM 3 (the
# north inputs and track 3) and past SRAM 2 (tracks 0 and 1) are about as
# many, which keeps both within the strip's vertical routes. Band 3 also
# holds the partition's own registers at the north edge.


def width_for(strip, sram_width):
    """Partition width on the site grid whose width plus channel fits whole strap pitches."""
    width = views.snap_up(strip + sram_width + 2 * HALO, views.SITE_WIDTH)
    while True:
        span = round((width + CHANNEL) * 100)
        pitches = round(span / (STRAP_PITCH * 100))
        if span % pitches == 0:
            return width, pitches, span / pitches / 100
        width = round(width + views.SITE_WIDTH, 3)


def outline(cell_area, sram_width, sram_height):
    """Partition and die outline for the strip width closest to the aspect target."""
    footprint = (sram_width + 2 * HALO) * (sram_height + PIN_HALO + HALO)
    best = None
    strip = STRIP_MIN
    while strip <= 400.0:
        width, pitches, pitch = width_for(strip, sram_width)
        core = views.snap_up((cell_area / UTILIZATION + TRACKS * footprint) / width, views.ROW_HEIGHT)
        height = round(core + 2 * CORE_MARGIN, 3)
        die_width = round(2 * EDGE + 4 * width + 3 * CHANNEL, 3)
        die_height = round(EDGE + height + TOP_STRIP_MIN, 3)
        candidate = (abs(die_width / die_height - ASPECT), width, core, height, pitches, pitch,
                     die_width, die_height)
        if best is None or candidate[0] < best[0]:
            best = candidate
        strip += views.SITE_WIDTH
    _, width, core, height, pitches, pitch, die_width, die_height = best
    free = width * core - TRACKS * footprint
    sram_x = views.snap_down(width - HALO - sram_width, views.SITE_WIDTH)
    return {
        "width_um": width,
        "height_um": height,
        "core_height_um": core,
        "core_margin_um": CORE_MARGIN,
        "strip_um": round(sram_x - HALO, 3),
        "sram_width_um": sram_width,
        "sram_height_um": sram_height,
        "core_area_um2": round(width * core, 1),
        "free_area_um2": round(free, 1),
        "utilization_pct": round(100 * cell_area / free, 2),
        "strap_pitch_um": pitch,
        "strap_pitches_per_slot": pitches,
        "die_width_um": die_width,
        "die_height_um": die_height,
        "die_aspect": round(die_width / die_height, 3),
        "top_strip_um": TOP_STRIP_MIN,
        "edge_um": EDGE,
        "channel_um": CHANNEL,
    }


def band_areas(stat_report):
    """Cell area after scan, without buffers, of the logic of each band."""
    areas = views.cell_areas()
    bands = [0.0] * TRACKS
    section = None
    for line in pathlib.Path(stat_report).read_text().splitlines():
        header = re.match(r"=== (.+) ===$", line)
        if header:
            section = header.group(1)
            continue
        found = re.match(r"\s+(\d+)\s+\S+\s+(sg13g2_\w+)\s*$", line)
        if not found or section in (None, "design hierarchy") or re.match(r"sg13g2_buf_\d+$", found.group(2)):
            continue
        cell = views.SCAN_TWIN.get(found.group(2), found.group(2))
        track = re.search(r"g_track\[(\d+)\]", section)
        if track:
            band = int(track.group(1))
        elif "write_packer" in section:
            band = WRITE_BAND
        else:
            band = TRACKS - 1
        bands[band] += int(found.group(1)) * areas[cell]
    return bands


def sram_origins(shape, bands):
    """Lower-left corners of the SRAMs, SRAM 0 at the south, with band heights by their logic."""
    x = shape["strip_um"] + HALO
    first = views.snap_up(CORE_MARGIN + HALO, views.ROW_HEIGHT)
    core_top = CORE_MARGIN + shape["core_height_um"]
    space = core_top - first - TRACKS * (shape["sram_height_um"] + PIN_HALO) - (TRACKS - 1) * HALO
    origins = [(x, first)]
    for band in bands[:-1]:
        below = origins[-1][1] + shape["sram_height_um"] + PIN_HALO + space * band / sum(bands) + HALO
        origins.append((x, views.snap_up(below, views.ROW_HEIGHT)))
    return origins


def spread(names, low, high, grid=views.SITE_WIDTH, least=3 * views.SITE_WIDTH):
    """Evenly spaced positions on the grid between low and high."""
    pitch = views.snap_down((high - low) / max(len(names), 1), grid)
    if pitch < least:
        raise SystemExit(f"{len(names)} pins do not fit in {high - low:.1f} um")
    start = views.snap_up(low + pitch / 2, grid)
    return {name: round(start + index * pitch, 3) for index, name in enumerate(names)}


def pins(port_list, shape):
    """Detector pins south in the strip, the clock over the strip, the rest north.

    The north pins end short of where the keep-out stands over the last
    partition, so that its pins can be reached from the gap below the
    keep-out.
    """
    by_name = {port[0]: port for port in port_list}
    detector = [f"{name}[{track}]" for track in range(TRACKS) for name in ("det_bit", "det_valid", "det_dropout")]
    strip = shape["strip_um"]
    south = spread(detector, 2.0, strip - 2.0)

    order = ["rst_n", "scan_en", "scan_in", "wr_valid", "wr_bit", "wr_tag", "cfg_delay", "cfg_lock_th",
             "cfg_loss_th", "cfg_follow_th", "cfg_burst_th", "cfg_drop_th", "rep_valid", "rep_class",
             "rep_tag", "rep_errors", "lock_lost", "locked", "busy", "scan_out"]
    missing = [name for name in by_name if name not in order + ["clk", "det_bit", "det_valid", "det_dropout"]]
    if missing:
        raise SystemExit(f"ports without a pin side: {missing}")
    north_names = [bit for name in order for bit in netlist.bits(by_name[name])]
    north_end = shape["width_um"] + EDGE - KEEP_OUT - KEEP_OUT_GAP
    north = spread(north_names, strip + 2.0, north_end)
    north["clk"] = views.snap_down(strip / 2, views.SITE_WIDTH)
    return south, north


def tcl(shape, origins, south, north):
    """Floorplan script: SRAMs by master name, halos as blockages, pins by interface."""
    pin = f"-pin_size {{{PIN_SIZE[0]} {PIN_SIZE[1]}}} -force_to_die_boundary"
    lines = [
        "# rww_quad floorplan, written by floorplan/rww_quad.py",
        "",
        "set block [ord::get_db_block]",
        "set dbu [$block getDbUnitsPerMicron]",
        "",
        "# Find the track buffers by master",
        "set rams {}",
        "foreach inst [$block getInsts] {",
        f"    if {{[[$inst getMaster] getName] eq \"{SRAM}\"}} {{",
        "        lappend rams [$inst getName]",
        "    }",
        "}",
        "set rams [lsort -dictionary $rams]",
        f"if {{[llength $rams] != {TRACKS}}} {{",
        f"    utl::error FLW 901 \"expected {TRACKS} {SRAM}, found [llength $rams]\"",
        "}",
        "",
        "# Stack them in one column, SRAM 0 at the south, pins facing north",
        "set origins {" + " ".join(f"{{{x} {y}}}" for x, y in origins) + "}",
        "foreach name $rams origin $origins {",
        "    puts \"place $name at $origin MX\"",
        "    place_macro -macro_name $name -location $origin -orientation MX -exact",
        "}",
        "",
        f"# Block the halos, {PIN_HALO:g} um on the pin edge and {HALO:g} um elsewhere",
        "# The strip beside SRAMs 1 to 3 is blocked too. It carries every route",
        "# past them, since Metal2 and Metal4 have no tracks over an SRAM.",
        "foreach name $rams {",
        "    set box [[$block findInst $name] getBBox]",
        f"    set west [expr {{[$box xMin] - round({HALO} * $dbu)}}]",
        "    if {$name ne [lindex $rams 0]} {",
        "        set west [[$block getCoreArea] xMin]",
        "    }",
        f"    set south [expr {{[$box yMin] - round({HALO} * $dbu)}}]",
        f"    set east [expr {{[$box xMax] + round({HALO} * $dbu)}}]",
        f"    set north [expr {{[$box yMax] + round({PIN_HALO} * $dbu)}}]",
        "    odb::dbBlockage_create $block $west $south $east $north",
        "}",
        "",
        "# Place detector pins in the strip, track 0 at the west",
    ]
    for name, x in south.items():
        lines.append(f"place_pin -pin_name {{{name}}} -layer {PIN_LAYER} -location {{{x} 0}} {pin}")
    lines += ["", "# Place the clock over the strip and the top interface along the north edge"]
    height = shape["height_um"]
    for name, x in sorted(north.items(), key=lambda item: item[1]):
        lines.append(f"place_pin -pin_name {{{name}}} -layer {PIN_LAYER} -location {{{x} {height}}} {pin}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="rww_quad outline, SRAM column, halos and pins")
    parser.add_argument("--stat", required=True, help="Yosys stat report of the synthesized partition")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--out", required=True, help="folder for outline.json, outline.mk and floorplan.tcl")
    args = parser.parse_args()

    figures = views.cell_figures(args.stat, "rww_quad")
    sram_width, sram_height = views.macro_size(SRAM)
    shape = outline(figures["cell_area_after_scan_um2"], sram_width, sram_height)
    bands = band_areas(args.stat)
    origins = sram_origins(shape, bands)
    south, north = pins(netlist.ports(args.netlist, "rww_quad"), shape)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    record = {"synthesis": figures, "outline": shape, "band_areas_um2": [round(band, 1) for band in bands],
              "srams": origins,
              "south_pins": south, "north_pins": north}
    (out / "outline.json").write_text(json.dumps(record, indent=2) + "\n")
    width, height = shape["width_um"], shape["height_um"]
    (out / "outline.mk").write_text(
        f"export DIE_AREA = 0 0 {width} {height}\n"
        f"export CORE_AREA = 0 {CORE_MARGIN} {width} {round(height - CORE_MARGIN, 3)}\n"
        f"export STRAP_PITCH = {shape['strap_pitch_um']}\n"
        f"export STRAP_WIDTH = {STRAP_WIDTH}\n"
        f"export STRAP_OFFSET = {STRAP_OFFSET}\n")
    (out / "floorplan.tcl").write_text(tcl(shape, origins, south, north))

    print(f"rww_quad: {figures['cells']} cells ({figures['cells_without_buffers']} without buffers), "
          f"{figures['flops']} flops, {figures['cell_area_after_scan_um2']:.0f} um2 after scan")
    print(f"rww_quad: {width} x {height} um, strip {shape['strip_um']} um, "
          f"utilization {shape['utilization_pct']}%, strap pitch {shape['strap_pitch_um']} um")
    print(f"die: {shape['die_width_um']} x {shape['die_height_um']} um, aspect {shape['die_aspect']}")


if __name__ == "__main__":
    main()
