#!/bin/sh
# usage: flow/ooc/run.sh BUILD_DIR TOP FREQ_MHZ SEED FILE...
# environment: SPEED (8), PLACER (heap), PARAMETERS ("-G NAME=VALUE ..."), INCLUDE (rtl)
set -eu

if [ $# -lt 5 ]; then
  echo "usage: $0 BUILD_DIR TOP FREQ_MHZ SEED FILE..." >&2
  exit 2
fi
build=$1
top=$2
frequency=$3
seed=$4
shift 4

for tool in yosys nextpnr-ecp5; do
  command -v $tool >/dev/null || { echo "FAIL: $tool not found" >&2; exit 1; }
done
mkdir -p "$build"

netlist=$build/$top.json
if [ ! -s "$netlist" ] || [ -n "$(find "$@" -newer "$netlist")" ]; then
  yosys -q -l "$build/synth.log" -p "
    read_slang -D SYNTHESIS --empty-blackboxes -I ${INCLUDE:-rtl} ${PARAMETERS:-} --top $top $*
    synth_ecp5 -nowidelut -top $top -json $netlist
    tee -o $build/utilisation.txt stat
  "
fi

speed=${SPEED:-8}
placer=${PLACER:-heap}
run=$build/speed$speed-$placer-seed$seed
mkdir -p "$run"
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --out-of-context \
  --json "$netlist" --freq "$frequency" --seed "$seed" --placer "$placer" \
  --report "$run/report.json" --placed-svg "$run/placed.svg" \
  -l "$run/pnr.log" >/dev/null 2>&1 || status=$?

fmax=$(grep "Max frequency for clock" "$run/pnr.log" | tail -n 1 || true)
if [ -z "$fmax" ]; then
  echo "FAIL: $top seed $seed, no timing result in $run/pnr.log" >&2
  exit 1
fi
echo "$fmax" | sed 's/^Info: *//'
if ! python3 scripts/placement_png.py "$run/placed.svg" "$run/placement.png" >/dev/null; then
  echo "FAIL: $top seed $seed, no placement picture"
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "FAIL: $top seed $seed at $frequency MHz (nextpnr status $status)"
  exit 1
fi
echo "PASS: $top seed $seed at $frequency MHz"
