#!/bin/sh
set -eu

withdrawn=RM_IHPSG13_2P_1024x32_c2_bm_bist
status=0
for netlist in "$@"; do
  test -f "$netlist" || { echo "FAIL withdrawn: no netlist $netlist"; status=1; continue; }
  count=$(grep -Ec "^[[:space:]]*$withdrawn[[:space:]]" "$netlist" || true)
  if [ "$count" -ne 0 ]; then
    echo "FAIL withdrawn: $netlist has $count instances of $withdrawn"
    status=1
  else
    echo "PASS withdrawn: $netlist"
  fi
done
exit $status
