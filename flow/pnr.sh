#!/bin/sh
# usage: flow/pnr.sh NETLIST OUT_DIR SPEED SEED
set -eu
netlist=$1
out=$2
speed=$3
seed=$4

for tool in nextpnr-ecp5 ecppack; do
  command -v $tool >/dev/null || { echo "FAIL: $tool not found" >&2; exit 1; }
done
[ -s "$netlist" ] || { echo "FAIL: no netlist $netlist" >&2; exit 1; }
mkdir -p "$out"

# place and route, every clock constrained through the lpf
nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --seed "$seed" \
  --json "$netlist" --lpf constraints/pleated_svm.lpf \
  --placer static --threads 1 \
  --report "$out/report.json" --placed-svg "$out/placed.svg" \
  --textcfg "$out/pleated_svm.config" > "$out/nextpnr.log" 2>&1 || status=$?

# pack
if [ -z "${status:-}" ]; then
  ecppack --compress "$out/pleated_svm.config" "$out/pleated_svm.bit" > "$out/ecppack.log" 2>&1 || status=$?
fi

if [ -s "$out/placed.svg" ]; then
  python3 scripts/placement_png.py "$out/placed.svg" "$out/placement.png" || status=${status:-1}
fi

python3 scripts/pnr_summary.py --log "$out/nextpnr.log" --report "$out/report.json" \
  --speed "$speed" --seed "$seed" --out "$out/summary.md" || status=${status:-1}
exit ${status:-0}
