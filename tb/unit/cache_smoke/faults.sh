#!/bin/sh
# usage: tb/unit/cache_smoke/faults.sh BUILD_DIR
# Plants one fault at a time in a copy of the cache sources. Every run must fail with the
# expected message, otherwise the smoke test is blind to that fault.
set -u
build=$1
mkdir -p "$build"
missed=0

plant() {
  name=$1 file=$2 from=$3 to=$4 expect=$5
  shift 5
  work=$build/$name
  rm -rf "$work"
  mkdir -p "$work/src"
  cp rtl/cache/*.sv "$work/src/"
  sed -i "s/$from/$to/" "$work/src/$file"
  if cmp -s "rtl/cache/$file" "$work/src/$file"; then
    echo "MISSED: $name, the fault did not apply to $file"
    missed=$((missed + 1))
    return
  fi
  if CACHE=$work/src tb/unit/cache_smoke/run.sh "$work/run" "$@" >"$work/out.log" 2>&1; then
    echo "MISSED: $name, the smoke test passed"
    missed=$((missed + 1))
  elif grep -q "$expect" "$work/out.log"; then
    echo "caught: $name ($expect)"
  else
    echo "MISSED: $name, failed without \"$expect\""
    tail -n 5 "$work/out.log"
    missed=$((missed + 1))
  fi
}

# channel B drained into a bank that channel A writes in the same cycle
plant drain svm_tile_cache.sv \
  'assign drain\[1\] = buffer_valid\[1\] & ~buffer_valid\[0\];' \
  'assign drain[1] = buffer_valid[1] \& ~buffer_valid[0] \& {8{2'"'"'b01}};' \
  "overwritten before it reached its bank"

# a hit taken from a set whose hit way a sample in flight has just filled
plant evict svm_tile_cache.sv \
  'hit_stands = d_hit_any\[q\] && d_hit_rest_clear\[q\] && .*;' \
  'hit_stands = d_hit_any[q];' \
  "window [0-9]* word" -GBLOCKS=256 -GSPREAD=1

# second step of the column rotation turns by one instead of two
plant rotate svm_tile_cache.sv \
  'p2_half_turned\[row\]\[(column + 2) % 4\]' \
  'p2_half_turned[row][(column + 1) % 4]' \
  "window [0-9]* word"

# stamps ignored, so a queued block can be replaced
plant pin svm_tile_cache.sv \
  'm_pinned\[q\]\[w\] = (pin_wrapped ? .*$' \
  'm_pinned[q][w] = 1'"'"'b0' \
  "pinned line replaced\\|the reference walk gives" -GBLOCKS=256 -GSPREAD=1

# the stamp group of the issue count taken as unpinned
plant group svm_tile_cache.sv \
  'before_issue = entry.stamp <= pin_issue;' \
  'before_issue = entry.stamp < pin_issue;' \
  "pinned line replaced" -GBLOCKS=256 -GSPREAD=1

# tree bits point towards the way just used
plant tree svm_tile_cache.sv \
  '(WAY_BITS - 1 - depth)) & 1) == 0)' \
  '(WAY_BITS - 1 - depth)) \& 1) == 1)' \
  "pinned line replaced\\|the reference walk gives" -GBLOCKS=256 -GSPREAD=1

# the sample one ahead in the same set ignored by the replay
plant ahead svm_tile_cache.sv \
  'p_set_any\[q\] = p_relation\[q\]\[1\].same_set ||' \
  'p_set_any[q] = 1'"'"'b0 ||' \
  "pinned line replaced\\|the reference walk gives" -GBLOCKS=256 -GSPREAD=1

# queue head taken one cycle before the block RAM data
plant queue svm_tile_cache_queue.sv \
  'output_count + 3'"'"'(read_pending\[1\])' \
  'output_count + 3'"'"'(read_pending[0])' \
  "window [0-9]*\\|queue head releases"

# idle in the cycle after a sample is accepted
plant idle svm_tile_cache.sv \
  'cache_idle <= !clearing && !accept && ' \
  'cache_idle <= !clearing \&\& ' \
  "cache_idle high"

# flush done one cycle early
plant flush svm_tile_cache.sv \
  'cache_flush_done <= clearing && clear_set == set_t'"'"'(SETS - 1) && flushing;' \
  'cache_flush_done <= clearing \&\& clear_set == set_t'"'"'(SETS - 2) \&\& flushing;' \
  "cache_flush_done [0-9]* cycles after"

if [ $missed -ne 0 ]; then
  echo "FAIL: $missed planted faults not caught"
  exit 1
fi
echo "PASS: every planted fault caught"
