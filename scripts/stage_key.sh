#!/bin/sh
# usage: stage_key.sh check|write STAGE
# A stage's key is a digest of the previous stage's key, its own flow files and the settings of its
# part of flow/config.mk, so a fresh checkout with new file dates keeps every stage whose inputs are
# unchanged, and a changed input reruns its stage and all later ones.
set -e

action=$1
stage=$2
work=${MDS_WORK_DIR:-build/mds}
stamps=$work/stamps/${MDS_VARIANT:-base}
mkdir -p "$stamps"

stages="synth floorplan place cts grt route finish eco"
case $stage in
  synth)
    files="rtl/*.sv constraints/mds_flow.sdc constraints/mds_clocks.sdc constraints/mds_ports.sdc constraints/mds_scan_ports.sdc
           flow/synth.tcl flow/synth_keep.tcl"
    sections="synthesis" ;;
  floorplan)
    files="flow/setup.tcl flow/outline.tcl flow/pin_order.tcl flow/pin_plan.tcl flow/floorplan.tcl flow/scan_replace.tcl
           flow/macros.tcl flow/clamps.tcl flow/tapcell.tcl flow/make_tracks.tcl flow/pdn.tcl flow/taps.tcl
           flow/supplies.tcl"
    sections="floorplan" ;;
  place)
    files="flow/scan_stitch.tcl flow/domains.tcl"
    sections="placement" ;;
  cts)
    files="flow/pre_cts.tcl flow/cts.tcl constraints/mds_exceptions.sdc"
    sections="clock" ;;
  grt)
    files="flow/fastroute.tcl flow/global_route.tcl flow/grt_layers.tcl flow/route_antennas.tcl flow/eco_antennas.tcl flow/antenna_rule.tcl"
    sections="routing" ;;
  route)
    files="flow/route_fill.tcl"
    sections="routing" ;;
  finish)
    files="flow/finish_*.tcl"
    sections="finishing" ;;
  eco)
    files="flow/eco.tcl flow/eco_session.tcl flow/grt_layers.tcl flow/eco_close.tcl flow/antenna_rule.tcl constraints/mds_exceptions.sdc flow/eco_edits.tcl flow/eco_antennas.tcl flow/domains.tcl flow/supplies.tcl flow/route_fill.tcl
           flow/eco.mk flow/eco_antenna_round.tcl flow/eco_route_antennas.tcl"
    sections="finishing" ;;
  *)
    echo "stage_key: unknown stage $stage" >&2
    exit 2 ;;
esac

previous=""
for name in $stages; do
  [ "$name" = "$stage" ] && break
  previous=$name
done
if [ -n "$previous" ]; then
  [ -f "$stamps/$previous.key" ] || { echo "stage_key: $previous has no key" >&2; exit 1; }
fi

# settings of the stage's own part of config.mk and of the parts that every stage reads
settings=$(awk -v wanted=" $sections sources memories corners " '
  /^$/ { blank = 1; next }
  /^#/ && blank { split($2, word, ";"); section = word[1] }
  { blank = 0 }
  index(wanted, " " section " ") && !/^#/ { print }' flow/config.mk)

key=$( {
  [ -n "$previous" ] && cat "$stamps/$previous.key"
  echo "$settings"
  for file in $files; do
    [ -f "$file" ] && { echo "$file"; cat "$file"; }
  done
} | sha256sum | cut -d' ' -f1)

case $action in
  check)
    [ -f "$stamps/$stage.key" ] && [ "$(cat "$stamps/$stage.key")" = "$key" ] ;;
  write)
    echo "$key" > "$stamps/$stage.key"
    started=0
    for name in $stages; do
      [ $started = 1 ] && rm -f "$stamps/$name.key"
      [ "$name" = "$stage" ] && started=1
    done
    true ;;
  *)
    echo "stage_key: unknown action $action" >&2
    exit 2 ;;
esac
