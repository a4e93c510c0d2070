#!/bin/sh
# Builds the testbench with the issue probe bound into the pipeline and runs every run, or the
# named ones; exits non-zero on any failure.
# Usage: tests/latency/run.sh [build folder] [test ...], from a folder with rtl/ and tb/ (the
# project root, or a copy with the release patches applied). A seeded run is named like
# random:1. JOBS sets the build jobs (4), and OPT a compiler option such as -O0, which shortens
# the build of the large bench file at the cost of a slower simulation. PERIOD_NS sets the core
# clock (1.176, or 1.000 for the 1 GHz grade).
set -u
build=${1:-/var/cache/pdct/tb/latency}
[ $# -gt 0 ] && shift
root=$(pwd)
here=$(cd "$(dirname "$0")" && pwd)
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
icg_model=$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
kit_cells="-v $cells/asap7sc7p5t_AO_RVT_TT_201020.v -v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"

mkdir -p "$build"
opt=${OPT:+-CFLAGS $OPT}
# shellcheck disable=SC2086
verilator --binary --timing -j "${JOBS:-4}" $opt --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module pdct_tb -Mdir "$build/obj" +define+PDCT_ISSUE_PROBE \
  "$here"/pdct_issue_probe_pkg.sv \
  "$root"/tb/models/*.sv "$root"/tb/pdct_ref.sv "$root"/tb/pdct_tb.sv \
  "$root"/rtl/pdct_pkg.sv $(ls "$root"/rtl/*.sv | grep -v pdct_pkg.sv) "$icg_model" $kit_cells \
  "$here"/pdct_issue_probe.sv \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

runs="+test=workload,+test=create_burst,+test=expiry_burst,+test=timers,+test=buckets,+test=races,\
+test=reaper,+test=registers,+test=core_reset,+test=fabric_reset,+test=random +seed=1,+test=random +seed=2"
if [ $# -gt 0 ]; then
  runs=$(for name in "$@"; do printf '+test=%s,' "$name" | sed 's/:/ +seed=/'; done)
fi

status=0
printf '%-28s %8s  %9s  %7s  %s\n' run time "exactly 11" longest result
IFS=,
for plusargs in $runs; do
  [ -n "$plusargs" ] || continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  start=$(date +%s.%N)
  # The bench reports a latency failure with $error as well, so the error limit is raised to let
  # it finish the run and print its summary.
  unset IFS
  # shellcheck disable=SC2086
  "$build/obj/Vpdct_tb" $plusargs +period_ns=${PERIOD_NS:-1.176} +verilator+error+limit+10000 > "$build/$name.log" 2>&1
  IFS=,
  end=$(date +%s.%N)
  last=$(grep -v '^- ' "$build/$name.log" | grep -v '^$' | tail -1)
  share=$(sed -n 's/^latency: .*, \([0-9.]*%\) with a bound of exactly 11$/\1/p' "$build/$name.log" | tail -1)
  longest=$(sed -n 's/^latency: .*, longest \([0-9]*\),.*/\1/p' "$build/$name.log" | tail -1)
  printf '%-28s %6.1f s  %9s  %7s  %s\n' "$name" "$(echo "$end - $start" | bc)" "${share:--}" "${longest:--}" "$last"
  if [ "$last" != "BENCH PASS" ] || grep -q '%Error' "$build/$name.log"; then
    grep -m 3 'latency [0-9]* cycles for op' "$build/$name.log"
    status=1
  fi
done
exit $status
