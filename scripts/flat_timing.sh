#!/bin/sh
set -u

out=${OUT:-build/flat_timing}
limit=${TIMEOUT:-600}
export OUT="$out"

for tool in sta timeout; do
  command -v "$tool" >/dev/null || { echo "flat_timing: $tool is not installed" >&2; exit 1; }
done
mkdir -p "$out" || exit 1

session() {
  rm -f "$out/$1_$2.log"
  MODE=$1 CORNER=$2 timeout "$limit" sta -threads 1 -no_init -no_splash -exit scripts/flat_timing.tcl \
    >"$out/$1_$2.log" 2>&1
}

# One session a corner and mode, two at a time with a thread each.
failed=0
table=""
for mode in func shift; do
  session "$mode" slow &
  slow=$!
  session "$mode" fast &
  fast=$!
  wait $slow
  slow_status=$?
  wait $fast
  fast_status=$?

  for corner in slow fast; do
    if [ "$corner" = slow ]; then status=$slow_status; else status=$fast_status; fi
    log="$out/${mode}_$corner.log"
    line=$(grep '^flat_timing ' "$log" | tail -n 1)
    if [ -z "$line" ]; then
      if [ "$status" -eq 124 ]; then
        reason="timed out after $limit s"
      else
        reason=$(grep -E '^Error|^Segmentation|what\(\)' "$log" | tail -n 1)
        [ -n "$reason" ] || reason="exit status $status"
      fi
      table="$table$(printf '%-6s %-5s no result: %s (%s)' "$mode" "$corner" "$reason" "$log")
"
      failed=$((failed + 1))
      continue
    fi
    set -- $line
    table="$table$(printf '%-6s %-5s %9s %10s %9s %7s %5s %9s %9s  %s' "$2" "$3" "$5" "$7" "$9" "${11}" "${12}" \
      "${14}" "${15}" "${16}")
"
    if [ "$status" -ne 0 ] || [ "${16}" != PASS ]; then
      failed=$((failed + 1))
    fi
  done
done

printf '%-6s %-5s %9s %10s %9s %13s %19s\n' mode corner "setup" "setup TNS" "hold" "failing ends" "boundary setup/hold"
printf '%s' "$table"
if [ "$failed" -eq 0 ]; then
  echo "flat_timing: PASS, setup and hold met in all 4 sessions (reports in $out)"
else
  echo "flat_timing: FAIL, $failed of 4 sessions failed or gave no result (reports and logs in $out)"
fi
[ "$failed" -eq 0 ]
