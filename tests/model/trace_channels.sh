#!/bin/sh
# channel budget at the widest blend band and on the steep panorama
set -u
build=${1:?usage: trace_channels.sh BUILD OUT}
out=${2:?usage: trace_channels.sh BUILD OUT}
trace=$build/svm_trace
jobs=${TRACE_JOBS:-3}
samples=${TRACE_SAMPLES:-standin}
rm -rf "$out"
mkdir -p "$out/reports"

# BLEND_BAND is u2.16 in 18 bits
widest=3.99998

scenes() {
  for pitch in 15 30 45 60; do
    for kind in edge seam panorama; do echo "$kind-p$pitch-widest --kind $kind --pitch $pitch --band $widest"; done
  done
  echo "panorama-p60-b0.30 --kind panorama --pitch 60 --band 0.30"
}

{
  scenes | while read -r scene options; do echo "design $scene $options"; done
  scenes | while read -r scene options; do echo "line-cap $scene $options --cap-clamp off --credit off"; done
} > "$out/jobs.txt"

sh tests/model/trace_jobs.sh "$out" "$trace" "$samples" "$jobs"

expected=$(wc -l < "$out/jobs.txt")
ran=$(wc -l < "$out/exit.txt")
errors=$(awk '$3 >= 2' "$out/exit.txt" | wc -l)
{
  echo "samples $samples"
  echo "runs $ran of $expected, $errors could not run"
  echo "set scene peak_a peak_b refill_burst_a refill_burst_b capped0 credit_capped0 credit_capped1 underrun footprint0 result"
  for set_name in design line-cap; do
    [ -f "$out/$set_name.csv" ] || continue
    awk -F, -v set="$set_name" 'NR > 1 { print set, $1, $18, $20, $26, $27, $16, $28, $29, $13 + $14, $7, $NF }' \
      "$out/$set_name.csv"
  done
} > "$out/summary.txt"
cat "$out/summary.txt"

[ "$ran" -eq "$expected" ] && [ "$errors" -eq 0 ] || { echo "FAIL: runs missing or could not run"; exit 1; }
misses=$(awk '$1 == "design" && $3 != 0' "$out/exit.txt" | wc -l)
caught=$(grep -c '^check channel_[ab]_peak FAIL' "$out"/reports/line-cap-*.txt | awk -F: '{ n += $2 } END { print n + 0 }')
awk '$1 == "design" && $3 != 0 { print "miss " $2 }' "$out/exit.txt" | sort >> "$out/summary.txt"
[ "$caught" -gt 0 ] || { echo "FAIL: no run without the clamp and the credit broke the channel peak"; exit 1; }
[ "$misses" -eq 0 ] || { echo "FAIL: $misses design runs miss a target"; exit 1; }
echo "PASS"
