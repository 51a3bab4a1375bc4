#!/usr/bin/env bash
# Samoa-RCE engineering change: detailed routing with retries
set -euo pipefail

# Route the ECO's nets, and try again with the nets of pins that the router left without an access point (DRT-1231)
# unwired as well, since the router can lose the access of a pin on a net that the ECO never touched
pins=$ECO_REPORTS/eco_unwire_pins.txt
: > "$pins"
for try in 1 2 3; do
  log=$ECO_REPORTS/eco_route_$try.log
  echo "eco_route: try $try with $(wc -l < "$pins") pins unwired beforehand"
  if ECO_UNWIRE_PINS=$pins openroad -no_init -no_splash -exit -threads "$NUM_CORES" flow/eco_route.tcl 2>&1 | tee "$log"; then
    exit 0
  fi
  found=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
  if [[ -z $found ]]; then
    echo "eco_route: try $try failed without DRT-1231" >&2
    exit 1
  fi
  printf '%s\n' "$found" >> "$pins"
done
echo "eco_route: pins still without access after 3 tries" >&2
exit 1
