#!/bin/bash
# Model checks of the context life cycle and the pipeline (make model)
set -e

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-build}/model
mkdir -p "$build"
failed=0

# check MODEL NAME BUG EXPECT: EXPECT is "pass" or the text of the counterexample
check() {
  local model=$1 name=$2 bug=$3 expect=$4
  local source=$build/$name.m log=$build/$name.log rc=0

  sed -e "s/^  BUG: 0;/  BUG: $bug;/" "$here/$model" > "$source"
  grep -q "^  BUG: $bug;" "$source"
  rumur --threads 4 --deadlock-detection stuck --pack-state off \
    --output "$build/$name.c" "$source"
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

  SECONDS=0
  timeout 300 "$build/$name" > "$log" 2>&1 || rc=$?
  local states
  states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')
  [ -n "$states" ] || states=$(grep -E 'states explored' "$log" | tail -1 | sed 's/^[[:space:]]*//')

  local verdict
  if [ $rc -eq 124 ]; then
    verdict="time-out"
  elif [ $rc -eq 0 ] && grep -q "No error found" "$log"; then
    verdict="pass"
  elif grep -q "The following is the error trace" "$log"; then
    verdict=$(grep -m1 -A2 "The following is the error trace" "$log" | grep -E 'failed|hangs|passes|overflow|incarnation' | head -1 | sed 's/^[[:space:]]*//')
    [ -n "$verdict" ] || verdict="counterexample"
  else
    verdict="error (exit $rc)"
  fi

  # a pass must explore states and hit every cover of the model
  local result=ok
  if [ "$expect" = pass ]; then
    [ "$verdict" = pass ] || result=UNEXPECTED
    case "$states" in
      ""|"0 states"*) result=UNEXPECTED ;;
    esac
    local covers hits
    covers=$(grep -c '^cover ' "$source" || true)
    hits=$(grep -E 'cover ".*" hit [1-9][0-9]* times' "$log" | wc -l)
    [ "$hits" -eq "$covers" ] || result=UNEXPECTED
  else
    case "$verdict" in
      *"$expect"*) ;;
      *) result=UNEXPECTED ;;
    esac
  fi
  printf '%-22s %-3s %4ss  %s\n    %s\n' "$name" "$result" "$SECONDS" "$states" "$verdict"
  if [ $result != ok ]; then
    failed=1
  fi
}

check pdct_context.m context 0 pass
check pdct_context.m context_bug1 1 "hit on another incarnation"
check pdct_context.m context_bug2 2 "link flag set exactly when one node exists"
check pdct_pipeline.m pipeline 0 pass
check pdct_pipeline.m pipeline_bug1 1 "context read passes an older write"
check pdct_pipeline.m pipeline_bug2 2 "event port hangs"
check pdct_pipeline.m pipeline_bug3 3 "event port hangs"
check pdct_pipeline.m pipeline_bug4 4 "no expiry a revolution late"

exit $failed
