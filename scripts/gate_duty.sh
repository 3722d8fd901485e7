#!/bin/sh
set -u

usage() {
  echo "usage: scripts/gate_duty.sh [-t TEST] [-n \"SIZES\"] OUT_DIR" >&2
  exit 2
}

test_name=workload
sizes="4 8 16"
while getopts t:n: option; do
  case $option in
    t) test_name=$OPTARG ;;
    n) sizes=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -eq 1 ] || usage

fail() {
  echo "gate_duty: $*" >&2
  exit 1
}

cd "$(dirname "$0")/.." || exit 1
root=$(pwd)
mkdir -p "$1" || exit 1
out=$(cd "$1" && pwd)
design=designs/sova_partition.json
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
jobs=2

for tool in yosys verilator python3 make; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done

field() {
  python3 -c 'import json, sys; spec = json.load(open(sys.argv[1])); print(eval(sys.argv[2]))' "$design" "$1"
}
period=$(field 'spec["clocks"][0]["period_ns"]')
rtl_files=$(field '" ".join(spec["files"])')
bench_top=$(field 'spec["bench"]["top"]')
bench_files=$(field '" ".join(spec["bench"]["files"])')
macros=$(field '" ".join(spec["macros"])')

# GATED NETLISTS
for folder in rtl $(printf 'n%s ' $sizes); do
  rm -rf "${out:?}/$folder"
done
rm -f "$out/summary.txt"
OUT=$out DESIGN_JSON=$design MIN_NET_SIZES=$sizes YOSYS_MAX_THREADS=$jobs \
  yosys -q -l "$out/yosys.log" -c scripts/gate_duty.tcl >/dev/null \
  || { tail -20 "$out/yosys.log"; fail "synthesis failed"; }

# MODELS
# The macro models are used where the kit keeps them, with the two cores they instantiate.
models=""
for macro in $macros; do
  models="$models $sram/$macro.v"
done
models="$models $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for model in $models; do
  [ -f "$model" ] || fail "no macro model $model"
done

# Latch-based gate as in the kit's cell, counting the clk edges that find it open.
cat >"$out/clock_gate_model.sv" <<'EOF'
`timescale 1ns/1ps
module sg13g2_slgcp_1 #(parameter int ID = -1) (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  logic   enable_latched;
  longint open_edges = 0;
  longint clock_edges = 0;
  longint gated_edges = 0;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

  always @(posedge CLK) begin
    clock_edges++;
    if (enable_latched === 1'b1 && SCE === 1'b0) begin
      open_edges++;
    end
  end

  always @(posedge GCLK) begin
    gated_edges++;
  end

  final $display("GATE_DUTY %0d %0d %0d %0d %m", ID, open_edges, clock_edges, gated_edges);
endmodule
EOF

# BENCHES
# Compiled and run as at sign-off, with the bench's own seed and the design's clock period.
bench() {
  name=$1
  shift
  folder=$out/$name
  mkdir -p "$folder"
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$folder/obj" --cc --main --exe \
    --prefix Vbench --top-module "$bench_top" -o bench --x-initial unique --x-assign unique --output-groups 4 \
    --output-split-cfuncs 1000 -I"$root/tb" "$@" >"$folder/build.log" 2>&1 \
    || { tail -20 "$folder/build.log"; fail "$name: verilator failed"; }
  make -s -C "$folder/obj" -f Vbench.mk -j $jobs OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >"$folder/compile.log" 2>&1 \
    || { tail -20 "$folder/compile.log"; fail "$name: compile failed"; }
  prlimit --fsize=50000000 --core=0 --stack=1000000000 "$folder/obj/bench" +verilator+seed+1 "+test=$test_name" \
    "+period_ns=$period" >"$folder/run.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -qx 'BENCH PASS' "$folder/run.log"; then
    grep -m 5 -E 'BENCH FAIL|%Error' "$folder/run.log" >&2
    fail "$name: $test_name did not pass (exit status $status, $folder/run.log)"
  fi
  echo "$name: $test_name passed"
}

python3 scripts/gate_duty.py probes "$out/probes.sv" || fail "cannot write the probes"
bench rtl $models "$out/clock_gate_model.sv" $rtl_files "$out/probes.sv" $bench_files

for size in $sizes; do
  bench "n$size" $models "$out/clock_gate_model.sv" "$out/n$size/gated.v" $bench_files
done

# REPORT
python3 scripts/gate_duty.py report "$out" --sizes "$sizes" --test "$test_name" || fail "report failed"
