#!/bin/sh
# usage: signoff.sh CHECK...  (make targets of the project's own checks)
# Runs the sign-off command on the final layout and, beside it, every own check, each to its end, and prints
# the command's verdict and one line per check. The exit status is non-zero if the command failed or any own check failed.
out=build/signoff/mds
mkdir -p build/signoff
summary=build/signoff/own_checks.txt
: > "$summary"
failed=0

# the sign-off command runs beside the own checks, which read none of its results and take about as long.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures
signoff run signoff/mds.toml -j "${SIGNOFF_JOBS:-8}" --out "$out" ${SIGNOFF_ARGS:-} > build/signoff/mds.log 2>&1 &
signoff_pid=$!

for check in "$@"; do
  if make --no-print-directory "$check" STAGE=6_final VARIANT="${FINAL_VARIANT:-base}" > "build/signoff/$check.log" 2>&1; then
    echo "PASS $check" >> "$summary"
  else
    echo "FAIL $check (build/signoff/$check.log)" >> "$summary"
    failed=1
  fi
done
wait $signoff_pid
status=$?
tail -1 build/signoff/mds.log
[ $status -eq 0 ] || failed=1
cat "$summary"
exit $failed
