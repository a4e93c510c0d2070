#!/bin/bash
# Model checks of the context life cycle and the pipeline (make model)
set -e

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-build}/model
mkdir -p "$build"
failed=0

# check MODEL NAME BUG EXPECT [CONSTANT=VALUE ...] [unreached=COVER ...] [listed=TEXT]
# EXPECT is "pass" or the text of the counterexample. A pass must hit every
# cover except those named unreached, which must stay unhit. A listed miss
# should pass but is known to give the counterexample TEXT, and it still
# fails the whole run.
check() {
  local model=$1 name=$2 bug=$3 expect=$4
  shift 4
  local source=$build/$name.m log=$build/$name.log rc=0
  local edits=(-e "s/^  BUG: 0;/  BUG: $bug;/") unreached=() listed="" setting

  for setting in "$@"; do
    case $setting in
      unreached=*) unreached+=("${setting#unreached=}") ;;
      listed=*) listed=${setting#listed=} ;;
      *=*) edits+=(-e "s/^  ${setting%%=*}: [^;]*;/  ${setting%%=*}: ${setting#*=};/") ;;
    esac
  done
  sed "${edits[@]}" "$here/$model" > "$source"
  grep -q "^  BUG: $bug;" "$source"
  for setting in "$@"; do
    case $setting in
      unreached=*|listed=*) ;;
      *) grep -q "^  ${setting%%=*}: ${setting#*=};" "$source" ;;
    esac
  done

  # start with a large state table, so that no run spends time growing it
  rumur --threads 4 --deadlock-detection stuck --pack-state off --set-capacity 17179869184 \
    --output "$build/$name.c" "$source"
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

  SECONDS=0
  timeout 900 "$build/$name" > "$log" 2>&1 || rc=$?
  local states
  states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')
  [ -n "$states" ] || states=$(grep -E 'states explored' "$log" | tail -1 | sed 's/^[[:space:]]*//')

  # rumur counts an unhit cover as an error
  local verdict unhit
  unhit=$(grep -cE 'cover ".*" not hit' "$log" || true)
  if [ $rc -eq 124 ]; then
    verdict="time-out"
  elif grep -q "The following is the error trace" "$log"; then
    verdict=$(grep -m1 -A2 "The following is the error trace" "$log" | grep -E 'failed|hangs|passes|overflow|incarnation' | head -1 \
      | sed 's/^[[:space:]]*//; s/ [^ ]*\.m:[0-9.-]*://')
    [ -n "$verdict" ] || verdict="counterexample"
  elif grep -q "No error found" "$log" || { [ "$unhit" -gt 0 ] && grep -qE "^[[:space:]]*$unhit error\(s\) found" "$log"; }; then
    verdict="pass"
  else
    verdict="error (exit $rc)"
  fi

  local result=ok
  if [ "$expect" = pass ]; then
    [ "$verdict" = pass ] || result=UNEXPECTED
    case "$states" in
      ""|"0 states"*) result=UNEXPECTED ;;
    esac
    local covers hits cover
    covers=$(grep -cE '^[[:space:]]*cover "' "$source" || true)
    hits=$(grep -cE 'cover ".*" hit [1-9][0-9]* times' "$log" || true)
    [ "$hits" -eq $((covers - ${#unreached[@]})) ] || result=UNEXPECTED
    for cover in "${unreached[@]}"; do
      grep -qF "cover \"$cover\" not hit" "$log" || result=UNEXPECTED
    done
  else
    case "$verdict" in
      *"$expect"*) ;;
      *) result=UNEXPECTED ;;
    esac
  fi
  if [ $result != ok ] && [ -n "$listed" ]; then
    case "$verdict" in
      *"$listed"*) result=listed ;;
    esac
  fi
  printf '%-28s %-10s %4ss  %s\n    %s\n' "$name" "$result" "$SECONDS" "$states" "$verdict"
  if [ $result != ok ]; then
    failed=1
  fi
}

check pdct_context.m context 0 pass
check pdct_context.m context_bug1 1 "hit on another incarnation"
check pdct_context.m context_bug2 2 "link flag set exactly when one node exists"

# keys 0 and 1 in bucket 0, both buckets in tag group 0
check pdct_pipeline.m pipeline 0 pass
check pdct_pipeline.m pipeline_port_never 0 "check takes the tag port from a write the event waits for" PORT_CHECK=2
check pdct_pipeline.m pipeline_backlog 0 pass BEHIND=2
check pdct_pipeline.m pipeline_backlog_entry 0 "forced check starves" BEHIND=1

# key 0 creates beside the timers of key 2, three tag credits a group
check pdct_pipeline.m pipeline_port 0 pass EVENTS=2 BUFFER=3 "unreached=teardown then reuse with the node linked" \
  "unreached=cancel then re-arm with the node linked" "unreached=event leaves a forced check its last credit"
check pdct_pipeline.m pipeline_port_14 0 "event port hangs" EVENTS=2 BUFFER=3 WAIT=15
check pdct_pipeline.m pipeline_port_once 0 "check holds a write back a second cycle" EVENTS=2 BUFFER=3 PORT_CHECK=1

# the same with two, so a SEND of key 0 can need the last credit of a forced check
check pdct_pipeline.m pipeline_port_credits 0 pass EVENTS=2 "unreached=teardown then reuse with the node linked" \
  "unreached=cancel then re-arm with the node linked"

# both buckets in bank 0, each in its own tag group
check pdct_pipeline.m pipeline_bank 0 pass GROUP1=1 BANK1=0 "unreached=check issues beside a waiting event" \
  "unreached=event leaves a forced check its last credit"

# timers of key 2 in bucket 1 beside the ACKs of key 0, banks and tag groups apart. With the
# owed count the last two would not finish in time.
check pdct_pipeline.m pipeline_timers 0 pass EVENTS=1 GROUP1=1 TURN_CHECK=1
check pdct_pipeline.m pipeline_timers_credits 0 pass EVENTS=1 GROUP1=1 OWED_CHECK=0
check pdct_pipeline.m pipeline_timers_credits_1_0 0 "forced check starves" EVENTS=1 GROUP1=1 RULES=10 OWED_CHECK=0

# keys 0 and 2 create beside LOOKUPs of outside keys that read tag group 0 in every cycle
check pdct_pipeline.m pipeline_lookups 0 pass EVENTS=3 "unreached=teardown then reuse with the node linked" \
  "unreached=cancel then re-arm with the node linked" "unreached=check issues beside a waiting event"
check pdct_pipeline.m pipeline_lookups_1_1 0 "owed forced check starves" EVENTS=3 RULES=11

check pdct_pipeline.m pipeline_bug1 1 "context read passes an older write"
check pdct_pipeline.m pipeline_bug2 2 "event port hangs"
check pdct_pipeline.m pipeline_bug3 3 "forced turn holds an event beyond two cycles"
check pdct_pipeline.m pipeline_bug4 4 "no expiry a revolution late"
check pdct_pipeline.m pipeline_bug5 5 "event waits on a check issued beside it" GROUP1=1 BANK1=0
check pdct_pipeline.m pipeline_bug6 6 "event waits on a check issued beside it" EVENTS=1 GROUP1=1 TURN_CHECK=1
check pdct_pipeline.m pipeline_bug7 7 "forced turn holds an event beyond two cycles" EVENTS=2
check pdct_pipeline.m pipeline_bug8 8 "forced check starves" TURN_CHECK=1
check pdct_pipeline.m pipeline_bug9 9 "owed forced check starves" EVENTS=3

exit $failed
