#!/usr/bin/env bash
# Flat timing of lysithea_rww
set -uo pipefail

usage() {
  cat <<'TEXT'
usage: scripts/flat_timing.sh [options]
  --top-netlist FILE       final netlist of lysithea_rww
  --quad-netlist FILE      final netlist of rww_quad
  --top-spef CORNER=FILE   parasitics of the top at a corner (slow, fast)
  --quad-spef CORNER=FILE  parasitics of rww_quad at a corner, read under each instance
  --libs CORNER="FILES"    cell and SRAM Liberty files of a corner
  --no-spef                time without parasitics, with every wire taken as zero
  --ideal-clocks           keep clocks ideal, for netlists without a clock tree
  --out DIR                output folder (default build/flat_timing)
  --jobs N                 sessions run at once, one thread each (default 1)
TEXT
}

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/flat_timing"
top_netlist=""
quad_netlist=""
no_spef=0
ideal_clocks=0
jobs=1
declare -A top_spef quad_spef libs
modes=(func_full func_slow scan_shift)
corners=(slow fast)

while [ $# -gt 0 ]; do
  case "$1" in
    --top-netlist) top_netlist="$2"; shift 2 ;;
    --quad-netlist) quad_netlist="$2"; shift 2 ;;
    --top-spef) top_spef[${2%%=*}]="${2#*=}"; shift 2 ;;
    --quad-spef) quad_spef[${2%%=*}]="${2#*=}"; shift 2 ;;
    --libs) libs[${2%%=*}]="${2#*=}"; shift 2 ;;
    --no-spef) no_spef=1; shift ;;
    --ideal-clocks) ideal_clocks=1; shift ;;
    --out) out="$2"; shift 2 ;;
    --jobs) jobs="$2"; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) echo "flat_timing: FAIL: unknown option $1"; usage; exit 2 ;;
  esac
done

# Check the inputs before any session starts
missing=()
[ -n "$top_netlist" ] && [ -f "$top_netlist" ] || missing+=("top netlist '${top_netlist}'")
[ -n "$quad_netlist" ] && [ -f "$quad_netlist" ] || missing+=("partition netlist '${quad_netlist}'")
for corner in "${corners[@]}"; do
  [ -n "${libs[$corner]:-}" ] || missing+=("Liberty list of the $corner corner")
  for lib in ${libs[$corner]:-}; do
    [ -f "$lib" ] || missing+=("Liberty '$lib'")
  done
  if [ "$no_spef" -eq 0 ]; then
    [ -n "${top_spef[$corner]:-}" ] && [ -f "${top_spef[$corner]}" ] || missing+=("top SPEF of the $corner corner '${top_spef[$corner]:-}'")
    [ -n "${quad_spef[$corner]:-}" ] && [ -f "${quad_spef[$corner]}" ] || missing+=("partition SPEF of the $corner corner '${quad_spef[$corner]:-}'")
  fi
done
command -v sta >/dev/null || missing+=("the sta command")
command -v python3 >/dev/null || missing+=("the python3 command")
if [ ${#missing[@]} -gt 0 ]; then
  for item in "${missing[@]}"; do
    echo "flat_timing: FAIL: missing $item"
  done
  exit 1
fi
mkdir -p "$out"
rm -rf "$out/spef" "$out/summary.txt" "$out/clocks.txt" "$out/inputs.txt"
for mode in "${modes[@]}"; do
  rm -rf "${out:?}/$mode"
done

# Record the inputs beside the summary
{
  echo "top netlist $top_netlist"
  echo "partition netlist $quad_netlist"
  for corner in "${corners[@]}"; do
    echo "$corner Liberty ${libs[$corner]}"
    if [ "$no_spef" -eq 0 ]; then
      echo "$corner top SPEF ${top_spef[$corner]}"
      echo "$corner partition SPEF ${quad_spef[$corner]}"
    fi
  done
} > "$out/inputs.txt"
if [ "$no_spef" -eq 1 ]; then
  echo "flat_timing: no SPEF given, so every wire is taken as zero"
fi
if [ "$ideal_clocks" -eq 1 ]; then
  echo "flat_timing: clocks kept ideal"
fi

# Escape the slashes in the names of each SPEF
# Both levels are extracted from flat layouts, so a slash is part of a name,
# and the netlists read here keep it escaped. The divider goes back to the
# slash, which sign-off's extraction replaces when names hold one.
declare -A top_read quad_read
if [ "$no_spef" -eq 0 ]; then
  mkdir -p "$out/spef"
  for corner in "${corners[@]}"; do
    for level in top quad; do
      if [ "$level" = top ]; then
        source_spef=${top_spef[$corner]}
      else
        source_spef=${quad_spef[$corner]}
      fi
      target="$out/spef/${level}_$corner.spef"
      echo "flat_timing: preparing $source_spef"
      sed -e '1,/^\*\(NAME_MAP\|PORTS\|D_NET\)/s/^\*DIVIDER .*/*DIVIDER \//' \
        -e '/^\*\(NAME_MAP\|PORTS\|D_NET\)/,$s#\([^\\]\)/#\1\\/#g' "$source_spef" > "$target" || {
        echo "flat_timing: FAIL: cannot prepare $source_spef"
        exit 1
      }
      if [ "$level" = top ]; then
        top_read[$corner]=$target
      else
        quad_read[$corner]=$target
      fi
    done
  done
fi

# Run one session of sta for a mode and corner
session() {
  local mode=$1 corner=$2
  local folder="$out/$mode/$corner"
  mkdir -p "$folder"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT="$folder" FLAT_ROOT="$root" FLAT_NO_SPEF=$no_spef \
    FLAT_IDEAL_CLOCKS=$ideal_clocks FLAT_LIBS="${libs[$corner]}" FLAT_TOP_NETLIST="$top_netlist" \
    FLAT_QUAD_NETLIST="$quad_netlist" FLAT_TOP_SPEF="${top_read[$corner]:-}" FLAT_QUAD_SPEF="${quad_read[$corner]:-}" \
    timeout 3600 sta -no_splash -threads 1 -exit "$root/scripts/flat_timing.tcl" > "$folder/sta.log" 2>&1
  local status=$?
  grep '^flat_timing:' "$folder/sta.log"
  if [ $status -ne 0 ]; then
    grep -m 5 -i 'error' "$folder/sta.log"
    echo "flat_timing: FAIL: $mode $corner: sta exited $status (log ${folder#$root/}/sta.log)"
  fi
  return $status
}

# Time every mode and corner
running=0
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    echo "flat_timing: starting $mode $corner"
    session "$mode" "$corner" &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
done
wait

# Collect the rows, one for each mode and corner
summary="$out/summary.txt"
{
  printf "%-10s %-4s %9s %12s %6s %9s %12s %6s %-6s %-10s %s\n" mode corner setup_ns setup_tns_ns setup_n \
    hold_ns hold_tns_ns hold_n result clocks parasitics
  for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
      row="$out/$mode/$corner/row.txt"
      if [ -s "$row" ]; then
        cat "$row"
      else
        printf "%-10s %-4s %s\n" "$mode" "$corner" "NOT COMPUTED"
      fi
    done
  done
} > "$summary"
cat "$summary"

# Collect the clock arrivals at every register of the chip
clocks="$out/clocks.txt"
{
  printf "%-10s %-4s %-9s %-8s %7s %8s %8s %8s %8s\n" mode corner clock tree pins min_ns max_ns mean_ns spread_ns
  for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
      if [ -s "$out/$mode/$corner/clocks.txt" ]; then
        cat "$out/$mode/$corner/clocks.txt"
      else
        printf "%-10s %-4s %s\n" "$mode" "$corner" "NOT COMPUTED"
      fi
    done
  done
} > "$clocks"
cat "$clocks"
if grep -q 'NOT COMPUTED' "$summary" "$clocks"; then
  echo "flat_timing: FAIL: rows not computed in ${summary#$root/} or ${clocks#$root/}"
  exit 1
fi

# Fail on a negative slack or a row that cannot be read
if ! python3 "$root/scripts/check_flat_summary.py" "$summary"; then
  echo "flat_timing: FAIL: timing missed or not read (paths in ${out#$root/}/MODE/CORNER)"
  exit 1
fi
echo "flat_timing: every row met"
