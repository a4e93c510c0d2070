#!/usr/bin/env bash
# Every bench run drives the same stimulus from the zero, all-ones and two random starts, at the
# clocks of both parts (make stimulus-check)
# DESIGN, TAG, JOBS and BUILD as for scripts/bench_seeds.sh; PERIODS the clock periods.
set -uo pipefail

design=${DESIGN:-design.json}
build=${BUILD:-build}
mkdir -p "$build/bench_seeds"
tag=${TAG:-stimulus-$(echo "$design" | tr '/' '_' | sed 's/\.json$//')}
periods=${PERIODS:-1.176 1.000}
starts="zero ones 3 7"
plusargs=$( { jq -r '.bench.plusargs[]' "$design"; echo "+test=scan_clocks"; } | paste -sd ';')

status=0
compared=0
for period in $periods; do
  # the runs themselves may fail: this check judges only the digests
  DESIGN=$design PERIOD_NS=$period STARTS=$starts SAME_SEED=1 PLUSARGS="$plusargs" RUNS_NAME=runs-stimulus-$period \
    TAG=$tag BUILD=$build bash scripts/bench_seeds.sh > "$build/bench_seeds/$tag-$period.log" 2>&1
  grep -q 'bench-seeds: .* passed' "$build/bench_seeds/$tag-$period.log" || {
    tail -5 "$build/bench_seeds/$tag-$period.log"; echo "stimulus-check: the runs at $period ns did not complete"; exit 1; }

  runs=$build/bench_seeds/$tag/runs-stimulus-$period
  while IFS= read -r run; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    reference=
    for start in $starts; do
      log=$runs/$name,start=$start.log
      digest=$(grep -E '^FIGURE stimulus_digest [0-9]+$' "$log" 2>/dev/null | awk '{ print $3 }')
      count=$(echo "$digest" | grep -c .)
      if [ "$count" -ne 1 ]; then
        echo "FAIL $name at $period ns from start $start: $count digest lines"
        status=1
        continue
      fi
      if [ -z "$reference" ]; then
        reference=$digest
      elif [ "$digest" != "$reference" ]; then
        echo "FAIL $name at $period ns: digest $digest from start $start, $reference from start zero"
        status=1
      fi
      compared=$((compared + 1))
    done
    [ -n "$reference" ] && echo "$name at $period ns: digest $reference"
  done < <(echo "$plusargs" | tr ';' '\n')
done

echo "stimulus-check: $compared digests compared"
[ "$status" -eq 0 ] && [ "$compared" -gt 0 ]
