#!/bin/sh
set -u

THREADS=${THREADS:-8}
passed=0
failed=0
failures=""

step() {
  name=$1
  shift
  echo "=== $name"
  start=$(date +%s)
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $(($(date +%s) - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAILED after $(($(date +%s) - start)) s"
  fi
}

signoff_only() {
  signoff run "signoff/$1.toml" --only lock,design,bench,mutants,coverage -j "$THREADS" --out "build/$1/signoff_ci"
}

step kit make kit
step signoff_partition signoff_only sova_partition
step signoff_top signoff_only weever_demod
# The changed top's mutants and coverage run outside CI, which would take too long with them.
step eco1_source make eco1-src
step signoff_eco1 signoff run signoff/weever_demod_eco1.toml --only lock,design,bench -j "$THREADS" \
  --out build/weever_demod_eco1/signoff_ci
# Release 1.4's partition and block are built from layouts that CI does not make, so only their locks and
# design files are checked.
step lock_design_partition_lp signoff run signoff/sova_partition_lp.toml --only lock,design --out build/sova_partition_lp/signoff_ci
step lock_design_block_lp signoff run signoff/weever_demod_lp.toml --only lock,design --out build/weever_demod_lp/signoff_ci
step model_self_test python3 model/test_model.py
step unit_front_end make -C tb/unit/front_end
step unit_partition make -C tb/unit/partition
step unit_infra make -C tb/unit/infra
step reset_four_state make -C tb/reset_x
step latency python3 scripts/check_latency.py --taps 6 8 10
step antenna_cases make antenna-cases
step partition_flow make THREADS="$THREADS" place picture
step partition_views make THREADS="$THREADS" VIEW_SOURCE=placed views
step top_synthesis make THREADS="$THREADS" top-synth
step withdrawn_macro scripts/check_withdrawn.sh build/sova_partition/synth.v build/weever_demod/synth.v
step dly_pins python3 scripts/check_dly.py build/sova_partition/synth.v build/weever_demod/synth.v
step top_flow make THREADS="$THREADS" VIEW_SOURCE=placed top-place top-picture
step floorplan_targets env DESIGN=sova_partition OUT=build/sova_partition THREADS="$THREADS" \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
step top_floorplan_targets env DESIGN=weever_demod OUT=build/weever_demod CHECK_DB=placed THREADS="$THREADS" \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
step early_partition signoff run signoff/sova_partition.toml --early build/sova_partition/placed.odb -j "$THREADS"
step early_top signoff run signoff/weever_demod.toml --early build/weever_demod/placed.odb -j "$THREADS"

[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
