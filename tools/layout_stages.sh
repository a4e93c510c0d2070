#!/bin/bash
# Runs the layout stages up to $1, from the first whose inputs' content differs from its last run
set -euo pipefail

target=$1
stamps=$LAYOUT_WORK/stamps
mkdir -p "$stamps"

previous=""
changed=0
for stage in $LAYOUT_STAGES; do
  steps_var=LAYOUT_STEPS_$stage
  inputs_var=LAYOUT_INPUTS_$stage
  fingerprint=$( { echo "$previous"; echo "${!steps_var}"; echo "$LAYOUT_SETTINGS";
                   for file in ${!inputs_var}; do
                     [ -f "$file" ] || { echo "layout: $stage needs $file" >&2; exit 1; }
                     echo "$file"; sha1sum < "$file"
                   done; } | sha1sum | cut -d' ' -f1 )
  if [ $changed -eq 0 ] && [ "$(cat "$stamps/$stage" 2>/dev/null)" = "$fingerprint" ]; then
    echo "layout: $stage is up to date"
  else
    changed=1
    rm -f "$stamps/$stage"
    echo "layout: running $stage"
    make --no-print-directory -f "$LAYOUT_MAKEFILE" layout-steps LAYOUT_STEPS="${!steps_var}"
    echo "$fingerprint" > "$stamps/$stage"
  fi
  previous=$fingerprint
  [ "$stage" = "$target" ] && exit 0
done
echo "layout: no stage named $target" >&2
exit 1
