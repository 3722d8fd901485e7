#!/bin/sh
set -u

handoff=${HANDOFF:-build/handoff}
partition=${PARTITION:-build/sova_partition}
top=${TOP:-build/weever_demod}
partition_views=${PARTITION_VIEWS:-$partition/views_final}
top_views=${TOP_VIEWS:-$top/views_final}
signoff=${SIGNOFF:-build/signoff}
partition_signoff=${PARTITION_SIGNOFF:-$signoff/sova_partition}
top_signoff=${TOP_SIGNOFF:-$signoff/weever_demod}
logs=${LOGS:-$handoff.logs}
limit=${TIMEOUT:-1800}
corners="slow typ fast"
modes="func shift"

fail() {
  echo "handoff: $*" >&2
  exit 1
}

# The sign-off run's name of each corner.
corner_name() {
  case $1 in
    slow) echo slow_1p08V_125C ;;
    typ) echo typ_1p20V_25C ;;
    fast) echo fast_1p32V_m40C ;;
  esac
}

for tool in openroad timeout sha256sum cmp; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done

# The build, views and sign-off folders of a level.
folders() {
  if [ "$1" = sova_partition ]; then
    build=$partition views=$partition_views run=$partition_signoff
  else
    build=$top views=$top_views run=$top_signoff
  fi
}

# INPUTS
# Each line is a source and its name in the hand-off. The parasitics are those that the sign-off run
# extracted and timed.
sources() {
  for level in sova_partition weever_demod; do
    folders "$level"
    echo "$build/final.gds $level/$level.gds"
    echo "$build/final.v $level/$level.v"
    echo "$build/final_pg.v $level/${level}_pg.v"
    echo "$views/$level.lef $level/$level.lef"
    for corner in $corners; do
      echo "$views/${level}_$corner.lib $level/${level}_$corner.lib"
      echo "$run/parasitics/$(corner_name "$corner").spef $level/${level}_$corner.spef"
    done
  done
}

missing=$(sources | while read -r source name; do [ -s "$source" ] || echo "$source"; done)
[ -z "$missing" ] || fail "missing or empty: $(echo $missing)"

# The sign-off parasitics fit only the layout that sign-off read, so the views must come from it. Sign-off
# writes its netlists without the decap cells, which have only supply pins, and the hand-off keeps them.
without_decap() {
  awk '/^ *sg13g2_decap_[0-9]+ /{skip=1} !skip{print} skip&&/;/{skip=0}' "$1"
}

for level in sova_partition weever_demod; do
  folders "$level"
  for pair in final.odb:final.odb final.v:final.v final_pg.v:final.pg.v; do
    ours=$build/${pair%%:*}
    theirs=$run/layout/${pair#*:}
    [ -s "$theirs" ] || fail "missing or empty: $theirs"
    case $ours in
      *.v) cmp -s "$ours" "$theirs" || without_decap "$ours" | cmp -s - "$theirs" \
        || fail "$ours differs from $theirs, which sign-off timed, beyond the decap cells" ;;
      *) cmp -s "$ours" "$theirs" || fail "$ours differs from $theirs, which sign-off timed" ;;
    esac
  done
done

# VIEWS
rm -rf "$handoff" "$logs"
mkdir -p "$handoff/sova_partition" "$handoff/weever_demod" "$logs" || exit 1
sources | while read -r source name; do
  cp "$source" "$handoff/$name" || exit 1
done || fail "copy failed"

# CONSTRAINTS
# One session a level, mode and corner, two at a time with a thread each. Each evaluates the flow's SDC on
# the final database and the hand-off's parasitics and writes it with the reference pins as numbers.
session() {
  level=$1 mode=$2 corner=$3
  folders "$level"
  LEVEL=$level MODE=$mode CORNER=$corner LEVEL_BUILD=$build PARTITION_VIEWS=$partition_views \
    SPEF="$handoff/$level/${level}_$corner.spef" SDC="$handoff/$level/${level}_${mode}_$corner.sdc" \
    timeout "$limit" openroad -no_init -no_splash -exit scripts/handoff_sdc.tcl \
    >"$logs/sdc_${level}_${mode}_$corner.log" 2>&1
}

jobs=""
for level in sova_partition weever_demod; do
  for mode in $modes; do
    for corner in $corners; do
      jobs="$jobs $level,$mode,$corner"
    done
  done
done

failed=""
set -- $jobs
while [ $# -gt 0 ]; do
  first=$1
  shift
  session $(echo "$first" | tr , ' ') &
  first_pid=$!
  second=""
  if [ $# -gt 0 ]; then
    second=$1
    shift
    session $(echo "$second" | tr , ' ') &
    second_pid=$!
  fi
  wait $first_pid || failed="$failed $first"
  if [ -n "$second" ]; then
    wait $second_pid || failed="$failed $second"
  fi
done

if [ -n "$failed" ]; then
  for job in $failed; do
    log="$logs/sdc_$(echo "$job" | tr , _).log"
    echo "handoff: SDC $job failed: $(grep -E '^Error|^\[ERROR|what\(\)|Segmentation' "$log" | tail -n 1) ($log)" >&2
  done
  exit 1
fi

# SLACKS
# The worst slacks that each SDC gives on its own level's netlist and sign-off parasitics. The read-back
# check must find the same, and sign-off's within its tolerance.
{
  echo "# level mode corner, then worst slacks (ns) as name and value"
  for job in $jobs; do
    line=$(grep '^handoff_sdc ' "$logs/sdc_$(echo "$job" | tr , _).log" | tail -n 1)
    [ -n "$line" ] || fail "no slack line in $logs/sdc_$(echo "$job" | tr , _).log"
    echo "${line#handoff_sdc }"
  done
} >"$handoff/slacks.txt" || exit 1

# MANIFEST
(
  cd "$handoff" || exit 1
  find . -type f ! -name MANIFEST | sed 's|^\./||' | sort | while read -r name; do
    printf '%s %12d %s\n' "$(sha256sum "$name" | cut -d' ' -f1)" "$(wc -c <"$name")" "$name"
  done >MANIFEST
) || fail "manifest failed"

echo "handoff: the top from $top and $top_signoff, the partition from $partition and $partition_signoff"
echo "handoff: $(wc -l <"$handoff/MANIFEST") files in $handoff, listed in $handoff/MANIFEST (sha256, bytes, name)"
