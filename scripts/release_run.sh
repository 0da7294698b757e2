#!/usr/bin/env bash
# Rebuild and sign off with each stage's wall time and peak memory
#
# Runs make signoff at a pinned thread count and samples the machine every
# 15 s: memory in use, swap in use, and the largest process's resident
# memory. Make prints a line starting with "== " as each stage begins; the
# time of each such line divides the samples into stages.
#
#   NUM_CORES=12 scripts/release_run.sh        record in build/run_record
#
# The table goes to build/run_record/stages.txt, made by
# scripts/stage_table.py. The exit status is make's.
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${NUM_CORES:-12}
record=${RUN_RECORD:-build/run_record}
rm -rf "$record"
mkdir -p "$record"

sample() {
  while true; do
    echo "$(date +%s) $(free -m | awk '/^Mem:/{print $3}') $(free -m | awk '/^Swap:/{print $3}') \
$(ps -eo rss=,comm= --sort=-rss | awk 'NR == 1 {print int($1 / 1024), $2}')"
    sleep 15
  done
}
sample > "$record/memory.txt" &
sampler=$!

echo "$(date +%s) start make NUM_CORES=$threads signoff at $(git rev-parse HEAD)" > "$record/stages.txt"
make NUM_CORES="$threads" signoff 2>&1 | while IFS= read -r line; do
  printf '%s\n' "$line"
  case "$line" in
    "== "*) echo "$(date +%s) ${line#== }" >> "$record/stages.txt" ;;
  esac
done > "$record/make.log"
status=${PIPESTATUS[0]}
echo "$(date +%s) end with status $status" >> "$record/stages.txt"
kill "$sampler"
wait "$sampler" 2>/dev/null

python3 scripts/stage_table.py "$record" > "$record/stages_table.txt" || status=1
cat "$record/stages_table.txt"
exit "$status"
