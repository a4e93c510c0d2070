#!/usr/bin/env bash
# Every bench run from many random start states (make bench-seeds)
set -uo pipefail

build=${BUILD:-build}/bench_seeds
seeds=${SEEDS:-20}
jobs=${JOBS:-4}
period_ns=$(jq -r '.clocks[0].period_ns' design.json)

# build as the sign-off bench does, with X-states left to the start seed
mkdir -p "$build"
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mapfile -t bench_files < <(jq -r '.bench.files[]' design.json)
mapfile -t rtl_files < <(jq -r '.files[]' design.json)
if [ -z "${NO_BUILD:-}" ]; then
  rm -rf "$build/obj"
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --output-groups 4 --output-split-cfuncs 1000 \
    --x-initial unique --x-assign unique \
    --top-module "$(jq -r '.bench.top' design.json)" -Mdir "$build/obj" -o bench \
    "${bench_files[@]}" "${rtl_files[@]}" \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "bench-seeds: build failed"; exit 1; }
fi
if [ ! -x "$build/obj/bench" ]; then
  echo "bench-seeds: no bench binary in $build/obj"
  exit 1
fi

# one line per combination: log name, then the plusargs
# A run's own +seed=S becomes S + 100 (N - 1), so both random runs keep apart.
rm -rf "$build/runs"
mkdir -p "$build/runs"
list=$build/runs/list
: > "$list"
while IFS= read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  for n in $(seq 1 "$seeds"); do
    args=$(echo "$plusargs" | awk -v n="$n" '{
      for (i = 1; i <= NF; i++)
        if ($i ~ /^\+seed=[0-9]+$/) { split($i, part, "="); $i = "+seed=" (part[2] + 100 * (n - 1)) }
      print }')
    echo "$name,start=$n +verilator+rand+reset+2 +verilator+seed+$n $args +period_ns=$period_ns" >> "$list"
  done
done < <(jq -r '.bench.plusargs[]' design.json)

# runs, four at a time
run_one() {
  local log=$1/$2.log
  shift 2
  timeout 120 "$bench" "$@" > "$log" 2>&1
  echo "exit $?" >> "$log.rc"
}
export -f run_one
bench=$(cd "$build/obj" && pwd)/bench
export bench
xargs -P "$jobs" -L 1 bash -c 'run_one "$0" "$@"' "$build/runs" < "$list"

# verdicts: a last line of BENCH PASS and no failure line, else the first failure line
passed=0
failed=0
while read -r name _; do
  log=$build/runs/$name.log
  last=$(grep -v '^- ' "$log" 2>/dev/null | grep -v '^$' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    first=$(grep -m1 'BENCH FAIL\|%Error\|Assertion failed' "$log" 2>/dev/null)
    [ -n "$first" ] || first="no verdict ($(cat "$log.rc" 2>/dev/null || echo 'did not run'))"
    echo "FAIL $name: $first"
  fi
done < "$list"

echo "bench-seeds: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
