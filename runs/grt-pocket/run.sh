#!/bin/sh
# grt-pocket: the flow to global route with no rows in the pocket between the list macros
# usage: runs/grt-pocket/run.sh WORK_DIR   (from the project's root; 2 h 12 min at six threads in the trial)
set -e
work=${1:?usage: run.sh WORK_DIR}
root=$(pwd)
rm -rf "$work"
mkdir -p "$work"
git -C "$root" archive HEAD | tar -x -C "$work"
cd "$work"
patch -p1 < runs/grt-pocket/tapcell.patch
make grt
grep -c "comment:" build/mds/reports/ihp-sg13g2/mds/base/congestion.rpt build/mds/reports/ihp-sg13g2/mds/base/congestion_final.rpt
