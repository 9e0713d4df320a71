#!/bin/bash
# Runs the ECO (flow/lib/eco.tcl) with the OpenROAD command line given, and
# again in a session of its own while its route ends on markers of its own
# (exit status 3), at most twice: a second detailed_route in one session
# stopped on DRT-0218 for nets that the first had held.
for resume in 0 1 2; do
  ECO_RESUME=$resume "$@" flow/lib/eco.tcl
  status=$?
  if [ $status -ne 3 ] || [ $resume -eq 2 ]; then exit $status; fi
  echo "== ECO route, session $((resume + 2))"
done
