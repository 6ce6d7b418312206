#!/bin/sh
# usage: close_needed.sh ROUND_LOG SETUP_MARGIN
# Decides from a closing round's log (flow/eco_close.tcl) whether another round is needed: it reads the report
# of the round's final wires (after its last extraction) and exits 0 (needed) when setup is below SETUP_MARGIN
# (ns), hold is below 0, a pin is over or near its slew or capacitance limit, or a net is over the antenna ratio,
# and 1 when the round left none of these. A log without those figures counts as needing the round.
log=$1
margin=$2
[ -f "$log" ] || { echo "close_needed: no log $log: the round runs"; exit 0; }
last=$(grep -n "RCX-0443" "$log" | tail -1 | cut -d: -f1)
[ -n "$last" ] || { echo "close_needed: $log has no final extraction: the round runs"; exit 0; }
tail -n "+$last" "$log" | awk -v margin="$margin" '
  /^worst slack max / { setup = $4; have_setup = 1 }
  /^worst slack min / { hold = $4; have_hold = 1 }
  /^near limit: / { near++ }
  /ANT-0002\] Found [0-9]+ net violations/ { antenna = $4; have_antenna = 1 }
  END {
    if (!have_setup || !have_hold || !have_antenna) {
      print "close_needed: the final report is incomplete: the round runs"; exit 0
    }
    printf "close_needed: setup %s ns (margin %s), hold %s ns, %d pins near a limit, %s antenna nets: ", setup, margin, hold, near, antenna
    if (setup + 0 < margin + 0 || hold + 0 < 0 || near > 0 || antenna + 0 > 0) { print "the round runs"; exit 0 }
    print "no round needed"; exit 1
  }'
