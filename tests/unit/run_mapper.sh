#!/bin/sh
# Mapper and rewrite queue test
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/unit"

# Check the tools and the SRAM models
if ! command -v iverilog >/dev/null || ! command -v vvp >/dev/null; then
    echo "FAIL: iverilog and vvp are needed"
    exit 1
fi
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog" ]; then
    echo "FAIL: PDK_ROOT does not hold the IHP SG13G2 SRAM models"
    exit 1
fi
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$out"

# Compile with the functional SRAM models
echo "compiling tb_mapper"
iverilog -g2012 -DFUNCTIONAL -o "$out/tb_mapper.vvp" \
    "$root/tests/unit/tb_mapper.sv" \
    "$root/rtl/top/rww_report_register.sv" \
    "$root/rtl/top/rww_mapper.sv" \
    "$root/rtl/top/rww_rewrite_queue.sv" \
    "$root/rtl/common/rww_table_ram.sv" \
    "$root/rtl/common/rww_queue_ram.sv" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# Run and look for the verdict
echo "running tb_mapper"
status=0
timeout 300 vvp -n "$out/tb_mapper.vvp" > "$out/tb_mapper.log" 2>&1 || status=$?
cat "$out/tb_mapper.log"
if [ "$status" -ne 0 ] || ! grep -q "^PASS tb_mapper" "$out/tb_mapper.log"; then
    echo "FAIL: tb_mapper"
    exit 1
fi
