#!/bin/sh
# usage: stage_key.sh check|write STAGE
# A stage's key is a digest of the previous stage's key, its own flow files, the settings of its
# part of flow/config.mk and, for the ECO's parts, the settings and thread count that the Makefile passes in
# MDS_STAGE_SETTINGS, so a fresh checkout with new file dates keeps every stage whose inputs are
# unchanged, and a changed input reruns its stage and all later ones.
set -e

action=$1
stage=$2
work=${MDS_WORK_DIR:-build/mds}
stamps=$work/stamps/${MDS_VARIANT:-base}
mkdir -p "$stamps"

stages="synth floorplan place cts grt route finish eco_repair eco_route eco_antenna1 eco_close1 eco_antenna2 eco_close2 eco_close3 eco_close4 eco"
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
  eco_repair)
    files="flow/eco.tcl flow/eco_session.tcl flow/grt_layers.tcl flow/eco_edits.tcl flow/eco_antennas.tcl flow/antenna_rule.tcl
           flow/domains.tcl flow/supplies.tcl constraints/mds_exceptions.sdc"
    sections="finishing" ;;
  eco_route)
    files=""
    sections="routing" ;;
  eco_antenna1|eco_antenna2)
    files="flow/eco_antenna_round.tcl flow/eco_route_antennas.tcl flow/eco_antennas.tcl flow/antenna_rule.tcl flow/grt_layers.tcl
           flow/route_fill.tcl flow/domains.tcl flow/supplies.tcl"
    sections="routing" ;;
  eco_close1|eco_close2)
    files="flow/eco_close.tcl flow/eco_session.tcl flow/antenna_rule.tcl flow/grt_layers.tcl flow/route_fill.tcl flow/domains.tcl
           flow/supplies.tcl constraints/mds_exceptions.sdc"
    sections="routing" ;;
  eco_close3|eco_close4)
    files="flow/eco_close.tcl flow/eco_session.tcl flow/antenna_rule.tcl flow/grt_layers.tcl flow/route_fill.tcl flow/domains.tcl
           flow/supplies.tcl constraints/mds_exceptions.sdc scripts/close_needed.sh"
    sections="routing" ;;
  eco)
    files="flow/route_fill.tcl flow/finish_*.tcl"
    sections="routing finishing" ;;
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
  [ -n "${MDS_STAGE_SETTINGS:-}" ] && echo "$MDS_STAGE_SETTINGS"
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
