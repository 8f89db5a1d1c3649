#!/bin/sh
# full-size trace runs: way and replacement sweep, then the cache sizing handed to the RTL
set -u
build=${1:?usage: trace_full.sh BUILD OUT}
out=${2:?usage: trace_full.sh BUILD OUT}
trace=$build/svm_trace
jobs=${TRACE_JOBS:-3}
samples=${TRACE_SAMPLES:-standin}
rm -rf "$out"
mkdir -p "$out/reports" "$out/cases"

# scenes of the case generator, full size
g++ -std=c++17 -O2 -o "$build/svm_scene" tests/cases/svm_scene.cpp || { echo "FAIL case generator does not build"; exit 1; }
for scene in seam panorama ground; do
  mkdir -p "$out/cases/$scene"
  "$build/svm_scene" "$scene" "$out/cases/$scene" --full --no-cameras --no-reference ||
    { echo "FAIL case generator $scene"; exit 1; }
done

scenes() {
  for scene in seam panorama ground; do echo "case-$scene --regs $out/cases/$scene/registers.txt"; done
  for pitch in 15 30 45 60; do
    echo "edge-p$pitch --kind edge --pitch $pitch --band 0.17"
    echo "seam-p$pitch --kind seam --pitch $pitch --band 0.17"
    for band in 0.05 0.17 0.30; do echo "panorama-p$pitch-b$band --kind panorama --pitch $pitch --band $band"; done
  done
}

# set name, options for every scene of the set
sweep() {
  set_name=$1
  shift
  scenes | while read -r scene options; do
    echo "$set_name $scene $options $*"
  done
}

{
  for ways in 4 8 16; do sweep "lru-w$ways" --ways "$ways" --replacement lru --queue-depth 1048576; done
  for ways in 8 16; do sweep "plru-w$ways" --ways "$ways" --replacement plru --queue-depth 1048576; done
  sweep plru-w16-q64 --ways 16 --replacement plru --queue-depth 64
  sweep plru-w16-q128 --ways 16 --replacement plru --queue-depth 128
  sweep plru-w16-q128-g16 --ways 16 --replacement plru --queue-depth 128 --stamp-group 16
} > "$out/jobs.txt"

sh tests/model/trace_jobs.sh "$out" "$trace" "$samples" "$jobs"

expected=$(wc -l < "$out/jobs.txt")
ran=$(wc -l < "$out/exit.txt")
errors=$(awk '$3 >= 2' "$out/exit.txt" | wc -l)
# the sizing of the RTL, whose stamps keep the group of 16 samples
chosen=plru-w16-q128-g16
misses=$(awk -v chosen=$chosen '$1 == chosen && $3 != 0' "$out/exit.txt" | wc -l)
{
  echo "samples $samples"
  echo "runs $ran of $expected, $errors could not run"
  echo "set runs passing worst_overfetch0 worst_footprint0 worst_footprint1 worst_channel_peak underrun_pixels"
  for set_file in "$out"/*.csv; do
    name=$(basename "$set_file" .csv)
    awk -F, -v name="$name" 'NR > 1 {
        runs++; if ($NF == "PASS") passing++
        if ($5 > overfetch) overfetch = $5
        if ($7 > footprint0) footprint0 = $7
        if ($8 > footprint1) footprint1 = $8
        peak = $18 > $20 ? $18 : $20
        if (peak > channel) channel = peak
        underrun += $13 + $14
      }
      END { printf "%s %d %d %.3f %d %d %.3f %d\n", name, runs, passing, overfetch, footprint0, footprint1, channel, underrun }' "$set_file"
  done
  echo "per scene at 16 ways, pseudo-LRU, unbounded queue, from the first active pixel on:"
  echo "scene queue_max_active refill_latency_max_active result"
  for report in "$out"/reports/plru-w16-case-* "$out"/reports/plru-w16-edge-* "$out"/reports/plru-w16-seam-* "$out"/reports/plru-w16-panorama-*; do
    [ "${report%.txt}" != "$report" ] || continue
    awk -v scene="$(basename "$report" .txt)" '/ active queue_max / { if ($5 > q) q = $5; if ($16 > l) l = $16 }
      /^result / { r = $2 } END { print scene, q, l, r }' "$report"
  done
} > "$out/summary.txt"
cat "$out/summary.txt"

[ "$ran" -eq "$expected" ] && [ "$errors" -eq 0 ] || { echo "FAIL: runs missing or could not run"; exit 1; }
awk -v chosen=$chosen '$1 == chosen && $3 != 0 { print "miss " $2 }' "$out/exit.txt" | sort >> "$out/summary.txt"
[ "$misses" -eq 0 ] || { echo "FAIL: $misses runs of the chosen sizing ($chosen) miss a target"; exit 1; }
echo "PASS"
