#!/bin/bash
# Usage: scripts/xcheck.sh [--rtl DIR | --netlist FILE] [--table TSV] [--spares TSV] [SEED]
# Four-state reset check: every input but the resets held at 0, both resets overlapping, then
# rst_n alone and hresetn alone. Every flop of the registers that the RTL resets (the table of
# scripts/reset_registers.py) must take its reset value from the asynchronous reset alone and
# be known after each release, and no control output may be unknown after a release. It reads
# the RTL of DIR, or a gate-level netlist on the kit's cell models; the spare map names the
# spare flops that serve registers in a netlist changed by an ECO.
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir=rtl
netlist=
table=tests/xcheck/reset_registers.tsv
qualified=tests/xcheck/reset_qualified.tsv
spares=
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_dir=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --table) table=$2; shift 2 ;;
    --spares) spares=$2; shift 2 ;;
    *) break ;;
  esac
done
seed=${1:-1}

# INPUTS
# The kit's SRAM models are read in place, in their functional form.
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
out=build/xcheck
if [ -n "$netlist" ]; then
  name=$(basename "$netlist" .v)
else
  name=$(echo "$rtl_dir" | tr '/' '_')
fi
work=$out/$name
mkdir -p "$work"
list=$out/xcheck_$name.f

{
  echo "+define+FUNCTIONAL"
  echo "+incdir+$work"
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
for file in $(grep -v '^+' "$list") "$table" "$qualified" $spares; do
  if [ ! -f "$file" ]; then
    echo "missing: $file"
    missing=1
  fi
done
if [ $missing -ne 0 ]; then
  echo "xcheck FAIL (missing inputs)"
  exit 1
fi

# REGISTERS
# The RTL must still match the table. A netlist's flops are found by name when the include
# is written, which fails on any flop that the table does not explain.
include=$work/xcheck_registers.svh
rm -f "$include"
table_status=0
if [ -z "$netlist" ]; then
  python3 scripts/reset_registers.py rtl --rtl "$rtl_dir" --table "$table" --qualified "$qualified" \
    --work "$work" --include "$include" > "$work/rtl_table.log" 2>&1 || table_status=$?
  tail -1 "$work/rtl_table.log"
else
  spare_args=()
  if [ -n "$spares" ]; then
    spare_args=(--spares "$spares")
  fi
  python3 scripts/reset_registers.py include --table "$table" --qualified "$qualified" \
    --netlist "$netlist" "${spare_args[@]}" --out "$include" || table_status=$?
fi
if [ ! -f "$include" ]; then
  echo "xcheck FAIL (no register list for $name)"
  exit 1
fi

# RUN
log=$out/xcheck_${name}_seed$seed.log
status=0
start=$(date +%s.%N)
if [ -n "$netlist" ]; then
  timeout 900 tools/gatesim.sh "$list" xcheck_tb "$seed" > "$log" 2>&1 || status=$?
else
  timeout 600 tools/xcheck.sh "$list" xcheck_tb "$seed" > "$log" 2>&1 || status=$?
fi
seconds=$(echo "$start $(date +%s.%N)" | awk '{printf "%.1f", $2 - $1}')
last=$(grep -v '^[[:space:]]*$' "$log" | tail -1 || true)
checked=$(grep '^both resets released: ' "$log" \
  | awk '{registers += $6; flops += substr($8, 2)} END {printf "%d registers, %d flops", registers, flops}' || true)

if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log" \
  && [ $table_status -eq 0 ]; then
  echo "xcheck pass (seed $seed, $checked, simulation $seconds s, $log)"
else
  grep -v '^[[:space:]]*$' "$log" | grep -v ' 0 of .* wrong$' | tail -25
  if [ $table_status -ne 0 ]; then
    cat "$work/rtl_table.log"
  fi
  echo "xcheck FAIL (seed $seed, exit $status, simulation $seconds s, $log)"
  exit 1
fi
