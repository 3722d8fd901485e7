#!/bin/sh
set -u

# The release run: release 1.3's partition, top and changed top rebuilt to GDS and views, then release
# 1.4's low-power partition and the block that uses it, with the sign-off command and its release bars at
# the partition, the changed top, the low-power partition and the block, and the project's own checks on
# the final netlists and layouts. Release 1.2's top is built only as the changed top's start. The
# low-power partition is built beside the top once the partition's sign-off has ended, so that the two
# builds share the cores. The hand-offs, flat timing and the boundary comparison, which read the sign-off
# runs' parasitics, come last. Each step's log is in $LOGS, and the wall time of each step and of the
# whole run is printed.
THREADS=${THREADS:-8}
PARTITION_JOBS=${PARTITION_JOBS:-4}
ECO1_JOBS=${ECO1_JOBS:-8}
ANTENNA_THREADS=${ANTENNA_THREADS:-4}
ECO1=build/weever_demod_eco1
BLOCK=build/weever_demod_lp
LOGS=${LOGS:-build/release}
mkdir -p "$LOGS" || exit 1
run_start=$(date +%s)
passed=0
failed=0
failures=""

# A step runs in the foreground, its log in $LOGS/NAME.log, its exit status in $LOGS/NAME.status.
step() {
  name=$1
  shift
  echo "=== $name: $*"
  start=$(date +%s)
  "$@" >"$LOGS/$name.log" 2>&1
  status=$?
  echo "$status $(($(date +%s) - start))" >"$LOGS/$name.status"
  tally "$name"
}

# A background step writes the same files; tally reads them once it has ended.
background() {
  name=$1
  shift
  echo "=== $name (background): $*"
  rm -f "$LOGS/$name.status"
  (
    start=$(date +%s)
    "$@" >"$LOGS/$name.log" 2>&1
    echo "$? $(($(date +%s) - start))" >"$LOGS/$name.status"
  ) &
}

tally() {
  name=$1
  if [ -f "$LOGS/$name.status" ]; then
    read -r status seconds <"$LOGS/$name.status"
  else
    status=missing
    seconds=0
  fi
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: passed in $seconds s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAILED ($status) after $seconds s"
    tail -20 "$LOGS/$name.log"
  fi
}

# PARTITION
step build_partition make THREADS="$THREADS" partition-final views
background signoff_partition signoff run signoff/sova_partition.toml -j "$PARTITION_JOBS" --release

# LOW-POWER PARTITION
# Its pin cells come from the partition's final database.
lp_after_partition() {
  while [ ! -f "$LOGS/signoff_partition.status" ]; do
    sleep 10
  done
  make THREADS="$THREADS" lp-final lp-views
}
background build_lp lp_after_partition

# TOP
step build_top make THREADS="$THREADS" top-final top-views
wait
tally signoff_partition
tally build_lp
background signoff_lp signoff run signoff/sova_partition_lp.toml -j "$PARTITION_JOBS" --release

# OWN CHECKS
step scan_shift_partition python3 scripts/scan_shift.py sova_partition
step scan_shift_lp python3 scripts/scan_shift.py sova_partition_lp
step dly_pins python3 scripts/check_dly.py build/sova_partition/final.v build/sova_partition_lp/final.v \
  build/weever_demod/final.v
step ram_clocks make ram-clocks
step pin_views make lp-pins
step reset_four_state make -C tb/reset_x
step latency python3 scripts/check_latency.py --taps 6 8 10
for corner in slow fast; do
  step "physical_partition_$corner" env DESIGN=sova_partition OUT=build/sova_partition CORNER="$corner" THREADS="$THREADS" \
    openroad -no_init -no_splash -exit scripts/report_physical.tcl
  step "physical_lp_$corner" env DESIGN=sova_partition OUT=build/sova_partition_lp CORNER="$corner" THREADS="$THREADS" \
    openroad -no_init -no_splash -exit scripts/report_physical.tcl
done

# CHANGED TOP
# The four-state reset runs from the bench folder inside the patched copy, whose root is then the copy,
# so that it simulates the patched RTL; its results stay in the copy.
step build_eco1 make THREADS="$THREADS" eco1-final eco1-views
wait
tally signoff_lp
background signoff_eco1 signoff run signoff/weever_demod_eco1.toml -j "$ECO1_JOBS" --release
# The kit's antenna deck, made stricter, on the GDS with the partitions' and RAMs' own metal, which
# sign-off's antenna check does not see.
background antenna_eco1 make THREADS="$ANTENNA_THREADS" antenna-eco1
step scan_shift_eco1 python3 scripts/scan_shift.py weever_demod_eco1
step dly_pins_eco1 python3 scripts/check_dly.py "$ECO1/final.v"
step reset_four_state_eco1 make -C "$ECO1/src/tb/reset_x"
for corner in slow fast; do
  step "physical_eco1_$corner" env DESIGN=weever_demod OUT="$ECO1" CORNER="$corner" THREADS="$THREADS" \
    openroad -no_init -no_splash -exit scripts/report_physical.tcl
done

# BLOCK
# The changed top over the low-power partition's abstract, in a database of its own. Its sign-off needs
# the low-power partition's run, which has ended.
step build_block make THREADS="$THREADS" block block-views
wait
tally signoff_eco1
tally antenna_eco1
background signoff_block signoff run signoff/weever_demod_lp.toml -j "$ECO1_JOBS" --release
background antenna_block make THREADS="$ANTENNA_THREADS" antenna-block
step scan_shift_block python3 scripts/scan_shift.py weever_demod_lp
step dly_pins_block python3 scripts/check_dly.py "$BLOCK/final.v"
for corner in slow fast; do
  step "physical_block_$corner" env DESIGN=weever_demod OUT="$BLOCK" PARTITION_VIEWS=build/sova_partition_lp/views_final \
    CORNER="$corner" THREADS="$THREADS" openroad -no_init -no_splash -exit scripts/report_physical.tcl
done
wait
tally signoff_block
tally antenna_block

# HAND-OFF, FLAT TIMING AND THE BOUNDARY
# All read the netlists and parasitics that the sign-off runs wrote. The hand-off is release 1.4's, and
# release 1.3's goes to a folder of its own. The withdrawn-macro and DLY checks read the hand-off
# netlists too, so they follow the hand-off.
step handoff make THREADS="$THREADS" handoff
step handoff_1.3 make THREADS="$THREADS" handoff-1.3
step withdrawn_macro make withdrawn
step dly_pins_all make dly-pins
step flat_timing_eco1 env OUT=build/flat_timing_eco1 TOP_BUILD="$ECO1" TOP_SIGNOFF=build/signoff/weever_demod_eco1 \
  scripts/flat_timing.sh
step flat_timing_block env OUT=build/flat_timing_lp TOP_BUILD="$BLOCK" TOP_SIGNOFF=build/signoff/weever_demod_lp \
  PARTITION_SIGNOFF=build/signoff/sova_partition_lp scripts/flat_timing.sh
step boundary python3 scripts/boundary_compare.py --before build/flat_timing_eco1 --after build/flat_timing_lp

[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed, wall time $(($(date +%s) - run_start)) s"
[ "$failed" -eq 0 ]
