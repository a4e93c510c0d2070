#!/usr/bin/env bash
# Every bench run drives the same stimulus from the zero, all-ones and a random start (make stimulus-check)
# DESIGN, PERIOD_NS, TAG, NO_BUILD, JOBS and BUILD as for scripts/bench_seeds.sh.
set -uo pipefail

design=${DESIGN:-design.json}
build=${BUILD:-build}
mkdir -p "$build/bench_seeds"
tag=${TAG:-stimulus-$(echo "$design" | tr '/' '_' | sed 's/\.json$//')}
starts="zero ones 3"

# the runs themselves may fail: this check judges only the digests
DESIGN=$design STARTS=$starts SAME_SEED=1 RUNS_NAME=runs-stimulus TAG=$tag BUILD=$build \
  bash scripts/bench_seeds.sh > "$build/bench_seeds/$tag.log" 2>&1
grep -q 'bench-seeds: .* passed' "$build/bench_seeds/$tag.log" || {
  tail -5 "$build/bench_seeds/$tag.log"; echo "stimulus-check: the runs did not complete"; exit 1; }

runs=$build/bench_seeds/$tag/runs-stimulus
status=0
compared=0
while IFS= read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  reference=
  for start in $starts; do
    log=$runs/$name,start=$start.log
    digest=$(grep -E '^FIGURE stimulus_digest [0-9]+$' "$log" 2>/dev/null | awk '{ print $3 }')
    count=$(echo "$digest" | grep -c .)
    if [ "$count" -ne 1 ]; then
      echo "FAIL $name from start $start: $count digest lines"
      status=1
      continue
    fi
    if [ -z "$reference" ]; then
      reference=$digest
    elif [ "$digest" != "$reference" ]; then
      echo "FAIL $name: digest $digest from start $start, $reference from start zero"
      status=1
    fi
    compared=$((compared + 1))
  done
  [ -n "$reference" ] && echo "$name: digest $reference"
done < <(jq -r '.bench.plusargs[]' "$design")

echo "stimulus-check: $compared digests compared"
[ "$status" -eq 0 ] && [ "$compared" -gt 0 ]
