#!/bin/sh
# usage: signoff.sh CHECK...  (make targets of the project's own checks)
# Runs the sign-off command on the final layout, then every own check, each to its end, and prints one
# line per check. The exit status is non-zero if the command failed or any own check failed.
out=build/signoff/mds
mkdir -p build/signoff
summary=build/signoff/own_checks.txt
: > "$summary"
failed=0

signoff run signoff/mds.toml -j "${SIGNOFF_JOBS:-8}" --out "$out" > build/signoff/mds.log 2>&1
status=$?
tail -1 build/signoff/mds.log
[ $status -eq 0 ] || failed=1

for check in "$@"; do
  if make --no-print-directory "$check" STAGE=6_final VARIANT="${FINAL_VARIANT:-base}" > "build/signoff/$check.log" 2>&1; then
    echo "PASS $check" >> "$summary"
  else
    echo "FAIL $check (build/signoff/$check.log)" >> "$summary"
    failed=1
  fi
done
cat "$summary"
exit $failed
