#!/bin/sh
# run OUT/jobs.txt (SET SCENE OPTIONS... a line) on TRACE, JOBS at a time, and gather each set's
# rows into OUT/SET.csv; OUT/exit.txt keeps every run's exit, 2 meaning it could not run
set -u
out=${1:?usage: trace_jobs.sh OUT TRACE SAMPLES JOBS}
trace=${2:?usage: trace_jobs.sh OUT TRACE SAMPLES JOBS}
samples=${3:?usage: trace_jobs.sh OUT TRACE SAMPLES JOBS}
jobs=${4:?usage: trace_jobs.sh OUT TRACE SAMPLES JOBS}

cat > "$out/job.sh" <<JOB
#!/bin/sh
set_name=\$1
scene=\$2
shift 2
"$trace" --samples "$samples" --name "\$scene" "\$@" --report "$out/reports/\$set_name-\$scene.txt" \
  --csv "$out/\$set_name.part.\$scene.csv" > /dev/null 2> "$out/reports/\$set_name-\$scene.err"
echo "\$set_name \$scene \$?" >> "$out/exit.txt"
JOB
chmod +x "$out/job.sh"
xargs -P "$jobs" -L 1 "$out/job.sh" < "$out/jobs.txt"

for set_file in $(cut -d' ' -f1 "$out/jobs.txt" | sort -u); do
  first=$(ls "$out/$set_file".part.*.csv 2> /dev/null | head -n 1)
  [ -n "$first" ] || continue
  head -n 1 "$first" > "$out/$set_file.csv"
  for part in "$out/$set_file".part.*.csv; do tail -n +2 "$part"; done | sort >> "$out/$set_file.csv"
  rm -f "$out/$set_file".part.*.csv
done
