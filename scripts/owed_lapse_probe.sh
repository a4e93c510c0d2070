#!/usr/bin/env bash
# Probe of a pop check's owed forced turn that lapses (make owed-lapse-probe, run owed-lapse).
# Builds the release 1.5 testbench with tests/cases/owed_turn_lapse.patch and runs the full
# link queue phase of +test=expiry_burst with the testbench's order of SENDs and LOOKUPs (LB)
# and with the order LLBLB, at both clocks. It prints each run's probe summary and its first
# forced-turn failure. It fails only when a run gives no probe summary: the forced-turn
# failures of LLBLB are the miss that the probe shows.
set -uo pipefail
eco=${ECO_DIR:?ECO_DIR is not set}
build=${BUILD:-build}
work=$build/owed_lapse
rm -rf "$work" && mkdir -p "$work"
cp -r "$eco/src/tb" "$work/tb" || { echo "owed-lapse-probe: no testbench in $eco/src"; exit 1; }
patch -s -p1 --batch -d "$work" < tests/cases/owed_turn_lapse.patch || { echo "owed-lapse-probe: the patch does not apply"; exit 1; }
jq --arg tb "$work/tb/" '.bench.files |= map(sub(".*/tb/"; $tb))' "$eco/design.json" > "$work/design.json" || exit 1
status=0
for period in 1.176 1.000; do
  DESIGN=$work/design.json TAG=owed-lapse PERIOD_NS=$period STARTS=zero JOBS=2 BUILD=$build \
    PLUSARGS="+test=expiry_burst +probe_pattern=LB;+test=expiry_burst +probe_pattern=LLBLB" \
    bash scripts/bench_seeds.sh > "$work/run-$period.log" 2>&1
  if grep -q 'bench-seeds: build failed\|no bench binary' "$work/run-$period.log"; then
    tail -5 "$work/run-$period.log"; exit 1
  fi
  for pattern in LB LLBLB; do
    log=$build/bench_seeds/owed-lapse/runs-$period/test=expiry_burst,probe_pattern=$pattern,start=zero.log
    summary=$(grep -m1 '^PROBE episodes' "$log" 2>/dev/null)
    if [ -z "$summary" ]; then
      echo "owed-lapse-probe: $pattern at $period ns gave no probe summary"; status=1; continue
    fi
    echo "$pattern at $period ns: $summary"
    grep -m1 'forced turn: expiry' "$log" | sed 's/^/  /'
  done
done
exit $status
