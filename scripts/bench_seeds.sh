#!/usr/bin/env bash
# Every bench run from many start states (make bench-seeds)
#
# DESIGN     the design file whose RTL and bench are run (default design.json, release 1.0)
# PERIOD_NS  the clock period given to every run (default the design file's first clock)
# SEEDS      how many random starts (default 20)
# STARTS     the starts themselves, overriding SEEDS: "zero", "ones" or a number N for the random
#            start N, as the sign-off command's gatesim gives them
# RUNS       only the runs whose plusargs match this extended regular expression
# PLUSARGS   the runs' plusargs, separated by semicolons, in place of the design file's list
# TAG        name of the build folder under $BUILD/bench_seeds (default: from DESIGN); the runs of
#            each period go in runs-PERIOD_NS there
# RUNS_NAME  name of the runs folder there (default runs-PERIOD_NS)
# SAME_SEED  set: keep each run's own +seed at every start, so that starts can be compared
# OPT        the compiler's optimization of the model (default -O1, as the sign-off builds it)
# NO_BUILD   set: run the bench binary built before, which is also taken when its sources are unchanged
# BUILD_ONLY set: build the bench binary and run nothing
set -uo pipefail

design=${DESIGN:-design.json}
period_ns=${PERIOD_NS:-$(jq -r '.clocks[0].period_ns' "$design")}
seeds=${SEEDS:-20}
starts=${STARTS:-$(seq 1 "$seeds")}
jobs=${JOBS:-4}
tag=${TAG:-$(echo "$design" | tr '/' '_' | sed 's/\.json$//')}
build=${BUILD:-build}/bench_seeds/$tag

# build as the sign-off bench does, with X-states left to the start
mkdir -p "$build"
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mapfile -t bench_files < <(jq -r '.bench.files[]' "$design")
mapfile -t rtl_files < <(jq -r '.files[]' "$design")
opt=${OPT:--O1}
stamp=$( { echo "$opt"; cat "${bench_files[@]}" "${rtl_files[@]}"; } | sha256sum | cut -d' ' -f1)
if [ -x "$build/obj/bench" ] && [ "$(cat "$build/obj.sha" 2>/dev/null)" = "$stamp" ]; then
  NO_BUILD=1
fi
if [ -z "${NO_BUILD:-}" ]; then
  rm -rf "$build/obj" "$build/obj.sha"
  top=$(jq -r '.bench.top' "$design")
  verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --output-groups 4 --output-split-cfuncs 1000 \
    --x-initial unique --x-assign unique \
    --top-module "$top" -Mdir "$build/obj" -o bench \
    "${bench_files[@]}" "${rtl_files[@]}" \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "bench-seeds: build failed"; exit 1; }

  # The bench's own code lands in one file of some 20 MB, which takes the compiler over half an
  # hour at any optimization, so it is compiled without; the rest gets $opt.
  mapfile -t large < <(find "$build/obj" -name "V${top}*.cpp" -size +4M -printf '%f\n' | sed 's/\.cpp$/.o/')
  if [ "${#large[@]}" -gt 0 ]; then
    make -s -C "$build/obj" -f "V$top.mk" -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O0 "${large[@]}" >> "$build/build.log" 2>&1 \
      || { tail -30 "$build/build.log"; echo "bench-seeds: build failed"; exit 1; }
    # The objects depend on the precompiled header, which the rest needs at $opt: rebuild it and
    # date the large objects after it.
    rm -f "$build"/obj/*.gch
    make -s -C "$build/obj" -f "V$top.mk" OPT_FAST="$opt" OPT_GLOBAL="$opt" "V${top}__pch.h.fast.gch" \
      >> "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "bench-seeds: build failed"; exit 1; }
    (cd "$build/obj" && touch "${large[@]}")
  fi
  make -s -C "$build/obj" -f "V$top.mk" -j 4 OPT_FAST="$opt" OPT_GLOBAL="$opt" >> "$build/build.log" 2>&1 \
    || { tail -30 "$build/build.log"; echo "bench-seeds: build failed"; exit 1; }
  echo "$stamp" > "$build/obj.sha"
fi
if [ ! -x "$build/obj/bench" ]; then
  echo "bench-seeds: no bench binary in $build/obj"
  exit 1
fi
if [ -n "${BUILD_ONLY:-}" ]; then
  echo "bench-seeds: $build/obj/bench is built"
  exit 0
fi

# the simulator's options for a start
start_args() {
  case $1 in
    zero) echo "+verilator+rand+reset+0" ;;
    ones) echo "+verilator+rand+reset+1" ;;
    [0-9]*) echo "+verilator+rand+reset+2 +verilator+seed+$1" ;;
    *) echo "bench-seeds: unknown start $1" >&2; return 1 ;;
  esac
}

# one line per combination: log name, then the plusargs
# At a random start N, a run's own +seed=S becomes S + 100 (N - 1), so both random runs keep apart.
runs=$build/${RUNS_NAME:-runs-$period_ns}
rm -rf "$runs"
mkdir -p "$runs"
list=$runs/list
: > "$list"
while IFS= read -r plusargs; do
  if [ -n "${RUNS:-}" ] && ! echo "$plusargs" | grep -Eq -- "$RUNS"; then continue; fi
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  for start in $starts; do
    shift_by=0
    if [ -z "${SAME_SEED:-}" ]; then
      case $start in [0-9]*) shift_by=$((100 * (start - 1))) ;; esac
    fi
    args=$(echo "$plusargs" | awk -v n="$shift_by" '{
      for (i = 1; i <= NF; i++)
        if ($i ~ /^\+seed=[0-9]+$/) { split($i, part, "="); $i = "+seed=" (part[2] + n) }
      print }')
    sim=$(start_args "$start") || exit 1
    echo "$name,start=$start $sim $args +period_ns=$period_ns" >> "$list"
  done
done < <(if [ -n "${PLUSARGS:-}" ]; then echo "$PLUSARGS" | tr ';' '\n'; else jq -r '.bench.plusargs[]' "$design"; fi)
if [ ! -s "$list" ]; then
  echo "bench-seeds: no run selected"
  exit 1
fi

# runs, JOBS at a time
run_one() {
  local log=$1/$2.log
  shift 2
  timeout 300 "$bench" "$@" > "$log" 2>&1
  echo "exit $?" >> "$log.rc"
}
export -f run_one
bench=$(cd "$build/obj" && pwd)/bench
export bench
xargs -P "$jobs" -L 1 bash -c 'run_one "$0" "$@"' "$runs" < "$list"

# verdicts: a last line of BENCH PASS and no failure line, else the first failure line
passed=0
failed=0
while read -r name _; do
  log=$runs/$name.log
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

echo "bench-seeds: $design at $period_ns ns: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
