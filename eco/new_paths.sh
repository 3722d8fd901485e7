#!/bin/sh
set -u

# new_paths.sh SIGNOFF_FOLDER OUT [plan]
# Release 1.3's new paths and the three worst paths of each mode, at every corner, on the netlist and
# parasitics of a sign-off run. Without a plan only the worst paths are reported (release 1.2's top).
signoff=$1
out=$2
plan=${3:-}
mkdir -p "$out" || exit 1
status=0
for mode in func shift; do
  for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
    sdc=$signoff/timing/$mode/$corner/effective.sdc
    for file in "$signoff/layout/final.v" "$signoff/parasitics/$corner.spef" "$sdc"; do
      test -f "$file" || { echo "missing $file"; exit 1; }
    done
    CORNER=$corner MODE=$mode NETLIST=$signoff/layout/final.v SPEF=$signoff/parasitics/$corner.spef SDC=$sdc PLAN=$plan \
      REPORT=$out/${mode}_$corner.rpt PARTITION_VIEWS=${PARTITION_VIEWS:-build/sova_partition/views_final} \
      timeout 900 sta -no_init -no_splash -exit eco/new_paths.tcl >"$out/${mode}_$corner.log" 2>&1
    result=$?
    if [ "$result" -ne 0 ] || ! grep -q "^Endpoint" "$out/${mode}_$corner.rpt" 2>/dev/null; then
      echo "$mode $corner: FAILED ($result)"
      tail -5 "$out/${mode}_$corner.log"
      status=1
    else
      echo "$mode $corner: done"
    fi
  done
done
exit $status
