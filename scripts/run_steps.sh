#!/usr/bin/env bash
# Runs each named make target in turn, logs it, and ends with a pass/fail count
set -uo pipefail

log_dir=${CI_LOGS:-build/ci}
mkdir -p "$log_dir"
passed=0
failed=0
failures=""
for target in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$target" > "$log_dir/$target.log" 2>&1; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
    failures="$failures $target"
    tail -n 40 "$log_dir/$target.log"
  fi
  echo "ci: $verdict $target ($(( $(date +%s) - start )) s)"
done
[ -z "$failures" ] || echo "ci: failed:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
