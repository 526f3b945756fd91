#!/usr/bin/env bash
# Times each make target in the order given, as make would build them one after another, and prints a table of
# seconds per target. A target's time includes the prerequisites that no earlier target built. Exits non-zero at
# the first target that fails, after printing the table so far.
set -uo pipefail
total_start=$(date +%s)
rows=()
status=0
for target in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$target"; then result=ok; else result=FAILED; status=1; fi
  end=$(date +%s)
  rows+=("$(printf '%-32s %6d s  %s' "$target" $((end - start)) "$result")")
  [ $status -eq 0 ] || break
done
echo "time_steps: seconds per target, in order"
printf '%s\n' "${rows[@]}"
echo "time_steps: total $(( $(date +%s) - total_start )) s"
exit $status
