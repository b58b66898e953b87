#!/bin/bash
# Runs the floorplan check on each bad case in tests/cases/floorplan, and
# passes only if every case fails on its own rule.
#
# Environment: OPENROAD_EXE, FLOW_HOME, DEF and CHAINS as for the check.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/floorplan
out=${CASES_OUT:-$root/build/flow/checks}
mkdir -p "$out"

caught=0
missed=0
while read -r case_file settings rule; do
  case "$case_file" in "#"*|"") continue ;; esac
  name=${case_file%.tcl}
  [ "$case_file" = "-" ] && name=${settings%.mk}
  config="$root/flow/config.mk"
  [ "$settings" != "-" ] && config="$config $cases/$settings"
  case_script=""
  [ "$case_file" != "-" ] && case_script=$cases/$case_file

  CASE=$case_script FLOW_CONFIG=$config "$OPENROAD_EXE" -exit "$root/scripts/check_floorplan.tcl" \
    > "$out/$name.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL: $rule" "$out/$name.log" \
    && ! grep -q "^FAIL: the check could not run" "$out/$name.log"; then
    echo "caught: $name ($rule)"
    caught=$((caught + 1))
  else
    echo "MISSED: $name, exit $status, see $out/$name.log"
    missed=$((missed + 1))
  fi
done < "$cases/cases.txt"

echo "floorplan cases: $caught passed, $missed failed"
[ $missed -eq 0 ] && [ $caught -gt 0 ]
