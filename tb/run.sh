#!/bin/sh
# Builds the testbench in Verilator and runs every run; exits non-zero on any failure.
# Usage: tb/run.sh [build folder], from the project root.
set -u
build=${1:-/var/cache/pdct/tb/build}
root=$(pwd)
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
icg_model=$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
kit_cells="-v $cells/asap7sc7p5t_AO_RVT_TT_201020.v -v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"

mkdir -p "$build"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module pdct_tb -Mdir "$build/obj" \
  "$root"/tb/models/*.sv "$root"/tb/pdct_ref.sv "$root"/tb/pdct_tb.sv \
  "$root"/rtl/pdct_pkg.sv $(ls "$root"/rtl/*.sv | grep -v pdct_pkg.sv) "$icg_model" $kit_cells \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

status=0
for plusargs in "+test=workload" "+test=create_burst" "+test=expiry_burst" "+test=timers" \
                "+test=buckets" "+test=races" "+test=reaper" "+test=registers" "+test=core_reset" \
                "+test=fabric_reset" "+test=random +seed=1" "+test=random +seed=2"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/Vpdct_tb" $plusargs +period_ns=1.176 > "$build/$name.log" 2>&1
  end=$(date +%s.%N)
  last=$(grep -v '^- ' "$build/$name.log" | grep -v '^$' | tail -1)
  printf '%-28s %6.1f s  %s\n' "$name" "$(echo "$end - $start" | bc)" "$last"
  [ "$last" = "BENCH PASS" ] || status=1
done
exit $status
