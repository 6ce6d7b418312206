#!/bin/sh
# grt-pocket2: the flow's own placement with the pocket's rows cut and its cells legalised out, then the tree
# and the grt stage
# usage: runs/grt-pocket/run2.sh WORK_DIR   (from the project's root)
set -e
work=${1:?usage: run2.sh WORK_DIR}
root=$(pwd)
rm -rf "$work"
mkdir -p "$work"
git -C "$root" archive HEAD | tar -x -C "$work"
cd "$work"
make place
results=build/mds/results/ihp-sg13g2/mds/base
cp $results/3_place.odb $results/3_place_flow.odb
OBJECTS_DIR=build/mds/objects/ihp-sg13g2/mds/base MDS_DB=$results/3_place_flow.odb MDS_OUT=$results/3_place.odb \
  openroad -no_init -no_splash -threads 6 -exit runs/grt-pocket/replace.tcl
make grt
