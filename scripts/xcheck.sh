#!/bin/bash
# Usage: scripts/xcheck.sh [--rtl DIR | --netlist FILE] [SEED]
# Four-state reset check: every input but the resets held at 0, both resets overlapping, and
# no output unknown in the 50 cycles after the last release. It reads the RTL of DIR, or a
# gate-level netlist on the kit's cell models.
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir=rtl
netlist=
if [ "${1:-}" = "--rtl" ]; then
  rtl_dir=$2
  shift 2
elif [ "${1:-}" = "--netlist" ]; then
  netlist=$2
  shift 2
fi
seed=${1:-1}

# INPUTS
# The kit's SRAM models are read in place, in their functional form.
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=build/xcheck
mkdir -p "$out"
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
if [ -n "$netlist" ]; then
  name=$(basename "$netlist" .v)
else
  name=$(echo "$rtl_dir" | tr '/' '_')
fi
list=$out/xcheck_$name.f

{
  echo "+define+FUNCTIONAL"
  if [ -n "$netlist" ]; then
    echo "+xcheck_skip_scan_out"
    echo "$cell_models/sg13g2_udp.v"
    echo "$cell_models/sg13g2_stdcell.v"
    echo "$netlist"
  else
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
      | sed "s|^rtl/|$rtl_dir/|"
    echo tb/models/sg13g2_slgcp_1.v
  fi
  echo "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo tb/xcheck_tb.sv
} > "$list"

missing=0
while read -r file; do
  case $file in +*) continue ;; esac
  if [ ! -f "$file" ]; then
    echo "missing: $file"
    missing=1
  fi
done < "$list"
if [ $missing -ne 0 ]; then
  echo "xcheck FAIL (missing inputs)"
  exit 1
fi

# RUN
log=$out/xcheck_${name}_seed$seed.log
status=0
if [ -n "$netlist" ]; then
  timeout 900 tools/gatesim.sh "$list" xcheck_tb "$seed" > "$log" 2>&1 || status=$?
else
  timeout 600 tools/xcheck.sh "$list" xcheck_tb "$seed" > "$log" 2>&1 || status=$?
fi
last=$(grep -v '^[[:space:]]*$' "$log" | tail -1 || true)

if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
  echo "xcheck pass (seed $seed, $log)"
else
  tail -25 "$log"
  echo "xcheck FAIL (seed $seed, exit $status, $log)"
  exit 1
fi
