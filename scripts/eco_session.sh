#!/bin/bash
# Runs one session of the functional ECO stage (the command after the first
# two arguments) up to three times. Where the router stops it with DRT-1231
# (a pin without an access point), the pins that the log names are added to
# the file REFUSED, which the session reads (TRF_ECO_REFUSED,
# eco_refused_nets in scripts/eco_edit.tcl), and the session runs again. Any
# other failure, or a third stop, fails.
# usage: scripts/eco_session.sh LOG REFUSED COMMAND...
log=$1
refused=$2
shift 2
for attempt in 1 2 3; do
  # a log left by an earlier run must not name the pins of this attempt
  rm -f "$log"
  "$@" && exit 0
  pins=$(grep -o '\[ERROR DRT-1231\] Pin [^ ]* does not have access point' "$log" 2>/dev/null | awk '{print $4}')
  if [ -z "$pins" ]; then
    echo "eco_session: attempt $attempt failed, and not on DRT-1231 (log $log)"
    exit 1
  fi
  echo "$pins" >> "$refused"
  echo "eco_session: attempt $attempt stopped on DRT-1231 at $(echo $pins); their nets' wires are destroyed in the next attempt"
done
echo "eco_session: three attempts stopped on DRT-1231 (pins in $refused)"
exit 1
