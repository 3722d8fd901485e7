#!/bin/sh
set -eu

withdrawn=RM_IHPSG13_2P_1024x32_c2_bm_bist
status=0

# VERILOG
verilog_counts() {
  awk -v withdrawn="$withdrawn" '
    /^[ \t]*module[ \t]/ { modules++ }
    /^[ \t]*endmodule/ { ends++ }
    /^[ \t]*RM_IHPSG13_[A-Za-z0-9_]+[ \t]/ { macros++ }
    $1 == withdrawn { instances++ }
    index($0, withdrawn) { mentions++ }
    END { printf "%d %d %d %d %d\n", modules, ends, macros, instances, mentions }
  ' "$1"
}

# DEF
def_counts() {
  awk -v withdrawn="$withdrawn" '
    /^COMPONENTS[ \t]/ { declared = $2; inside = 1; next }
    /^END COMPONENTS/ { inside = 0; closed = 1; next }
    /^END DESIGN/ { finished = 1 }
    inside && $1 == "-" {
      components++
      if ($3 ~ /^RM_IHPSG13_/) macros++
      if ($3 == withdrawn) instances++
    }
    index($0, withdrawn) { mentions++ }
    END { printf "%d %d %d %d %d %d %d\n", declared, components, closed, finished, macros, instances, mentions }
  ' "$1"
}

[ $# -gt 0 ] || { echo "FAIL withdrawn: no netlist given"; exit 1; }

for netlist in "$@"; do
  test -f "$netlist" || { echo "FAIL withdrawn: no netlist $netlist"; status=1; continue; }
  test -r "$netlist" || { echo "FAIL withdrawn: cannot read $netlist"; status=1; continue; }

  case "$netlist" in
    *.v)
      if ! counts=$(verilog_counts "$netlist"); then
        echo "FAIL withdrawn: cannot read $netlist"
        status=1
        continue
      fi
      read -r modules ends macros count mentions <<EOF
$counts
EOF
      if [ "$modules" -eq 0 ] || [ "$modules" -ne "$ends" ]; then
        echo "FAIL withdrawn: $netlist is not a whole netlist ($modules modules, $ends ends)"
        status=1
        continue
      fi
      ;;

    *.def)
      if ! counts=$(def_counts "$netlist"); then
        echo "FAIL withdrawn: cannot read $netlist"
        status=1
        continue
      fi
      read -r declared components closed finished macros count mentions <<EOF
$counts
EOF
      if [ "$declared" -ne "$components" ] || [ "$closed" -ne 1 ]; then
        echo "FAIL withdrawn: $netlist is not a whole DEF ($components of $declared components read)"
        status=1
        continue
      fi
      if [ "$finished" -ne 1 ]; then
        echo "FAIL withdrawn: $netlist is not a whole DEF (no END DESIGN)"
        status=1
        continue
      fi
      ;;

    *)
      echo "FAIL withdrawn: $netlist is neither Verilog (.v) nor DEF (.def)"
      status=1
      continue
      ;;
  esac

  # VERDICT
  if [ "$count" -ne 0 ]; then
    echo "FAIL withdrawn: $netlist has $count instances of $withdrawn"
    status=1
  elif [ "$mentions" -ne 0 ]; then
    echo "FAIL withdrawn: $netlist names $withdrawn on $mentions lines"
    status=1
  # No SRAM at all means the patterns missed the file's instances, not a clean netlist.
  elif [ "$macros" -eq 0 ]; then
    echo "FAIL withdrawn: $netlist holds no SRAM macro, so the check cannot tell"
    status=1
  else
    echo "PASS withdrawn: $netlist ($macros SRAM macros, none withdrawn)"
  fi
done
exit $status
