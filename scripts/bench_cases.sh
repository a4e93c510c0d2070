#!/usr/bin/env bash
# Named bench regression cases on the RTL (make bench-cases)
# Each line of the case file gives a name, a release, a clock period, a start and the plusargs.
set -uo pipefail

cases=${CASES:-tests/cases/bench_starts.txt}
build=${BUILD:-build}
jobs=${JOBS:-4}
mkdir -p "$build/bench_seeds"
[ -s "$cases" ] || { echo "bench-cases: no case file $cases"; exit 1; }

design_of() {
  case $1 in
    1.0) echo design.json ;;
    1.1) echo "$build/eco/design.json" ;;
    1.2 | 1.3) echo "$build/eco-1.2/design.json" ;;
    *) return 1 ;;
  esac
}

# Builds first, side by side, since each is mostly one compiler process
declare -A designs
while read -r name release period start plusargs; do
  case $name in '' | '#'*) continue ;; esac
  design=$(design_of "$release") || { echo "bench-cases: $name: unknown release $release"; exit 1; }
  [ -f "$design" ] || { echo "bench-cases: $name: no design file $design"; exit 1; }
  tag=rtl-$release
  [ "$release" = 1.3 ] && tag=rtl-1.2
  designs[$tag]=$design
done < "$cases"
for tag in "${!designs[@]}"; do
  DESIGN=${designs[$tag]} TAG=$tag BUILD_ONLY=1 JOBS=$jobs BUILD=$build bash scripts/bench_seeds.sh \
    > "$build/bench_seeds/build-$tag.log" 2>&1 &
done
build_failed=0
for tag in "${!designs[@]}"; do
  wait -n || build_failed=1
done
if [ "$build_failed" -ne 0 ]; then
  for tag in "${!designs[@]}"; do tail -n 5 "$build/bench_seeds/build-$tag.log"; done
  echo "bench-cases: a bench build failed"
  exit 1
fi

passed=0
failed=0
declare -A built
while read -r name release period start plusargs; do
  case $name in '' | '#'*) continue ;; esac
  design=$(design_of "$release") || { echo "bench-cases: $name: unknown release $release"; exit 1; }
  [ -f "$design" ] || { echo "bench-cases: $name: no design file $design"; exit 1; }
  [ -n "$plusargs" ] || { echo "bench-cases: $name: no plusargs"; exit 1; }
  tag=rtl-$release
  [ "$release" = 1.3 ] && tag=rtl-1.2
  no_build=${built[$tag]:-}
  if DESIGN=$design PERIOD_NS=$period STARTS=$start SAME_SEED=1 PLUSARGS="$plusargs" RUNS_NAME=runs-$name \
       TAG=$tag NO_BUILD=${NO_BUILD:-$no_build} JOBS=$jobs BUILD=$build bash scripts/bench_seeds.sh > "$build/bench_seeds/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($release, $period ns, start $start, $plusargs)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($release, $period ns, start $start, $plusargs): $(grep -m1 'FAIL\|failed' "$build/bench_seeds/$name.log")"
  fi
  built[$tag]=1
done < "$cases"

echo "bench-cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
