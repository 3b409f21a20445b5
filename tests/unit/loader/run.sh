#!/bin/sh
# Usage: tests/unit/loader/run.sh [BUILD_DIR [RTL_DIR]]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/loader}
rtl=${2:-$root/rtl}
threads=4

mkdir -p "$build"
cd "$root" || exit 1

sources="$rtl/dup_pkg.sv $here/sg13g2_slgcp_1.sv $rtl/dup_clock_gate.sv $rtl/dup_loader_level.sv
  $rtl/dup_guide_unit.sv $rtl/dup_tof_loader.sv $rtl/dup_tile_pairing.sv
  $rtl/dup_loader_write_port.sv $rtl/dup_loader.sv"
failed=0

# lint
if verilator --lint-only -Wall "$here/lint.vlt" $sources --top-module dup_loader > "$build/lint.log" 2>&1; then
  echo "PASS lint"
else
  echo "FAIL lint (see $build/lint.log)"
  failed=1
fi

# vectors
generate() {
  python3 "$here/make_vectors.py" --out "$build/$1" --seed "$2" --cases "$3" > "$build/$1.log" 2>&1 || {
    echo "FAIL vectors $1 (see $build/$1.log)"
    exit 1
  }
}

generate vectors_a 1 tiles,configuration,short_guide,long_guide,tof_errors,mismatch,saturation
generate vectors_b 2 mismatch,tof_errors,short_guide,configuration,tiles,long_guide
generate vectors_guide_saturation 3 guide_saturation
generate vectors_header_tlast 4 header_tlast
generate vectors_floor 5 floor,configuration,tof_errors,floor

# testbench
rm -rf "$build/obj"
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    --Mdir "$build/obj" -o loader_tb --top-module loader_tb $sources "$here/loader_tb.sv" > "$build/build.log" 2>&1; then
  echo "FAIL build (see $build/build.log)"
  exit 1
fi

# a run passes when its last line is BENCH PASS, and a listed miss must still
# fail so that the list is kept up to date
run() {
  name=$1
  expect=$2
  shift 2
  log="$build/run_$name.log"
  "$build/obj/loader_tb" +verilator+rand+reset+2 "$@" > "$log" 2>&1
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ]; then
    result=pass
  else
    result=fail
  fi
  if [ "$result" = "$expect" ] && [ "$expect" = pass ]; then
    echo "PASS $name"
  elif [ "$result" = "$expect" ]; then
    echo "MISS $name (listed, see $log)"
  elif [ "$expect" = pass ]; then
    echo "FAIL $name (see $log)"
    failed=1
  else
    echo "FAIL $name passes but is listed as a miss"
    failed=1
  fi
}

run full_rate pass +vectors="$build/vectors_a" +seed=1 +verilator+seed+1 +guide_rate=100 +tof_rate=100 +ready_mode=0 +hand_over_delay=0
run gaps_stretches pass +vectors="$build/vectors_a" +seed=2 +verilator+seed+2 +guide_rate=65 +tof_rate=30 +ready_mode=1
run slow_guide_early_ready pass +vectors="$build/vectors_a" +seed=3 +verilator+seed+3 +guide_rate=40 +tof_rate=80 +ready_mode=2 +early_ready
run slow_tof_late_hand_over pass +vectors="$build/vectors_b" +seed=4 +verilator+seed+4 +guide_rate=100 +tof_rate=5 +ready_mode=1 +hand_over_delay=3000
run random_ready pass +vectors="$build/vectors_b" +seed=5 +verilator+seed+5 +guide_rate=90 +tof_rate=100 +ready_mode=2
run reset_mid_tile pass +vectors="$build/vectors_a" +seed=8 +verilator+seed+8 +guide_rate=100 +tof_rate=100 +ready_mode=0 +reset_at=61111
run reset_mid_write pass +vectors="$build/vectors_b" +seed=9 +verilator+seed+9 +guide_rate=65 +tof_rate=30 +ready_mode=1 +reset_at=30011
run guide_saturation pass +vectors="$build/vectors_guide_saturation" +seed=6 +verilator+seed+6 +guide_rate=80 +tof_rate=50 +ready_mode=2

run floor_full_rate pass +vectors="$build/vectors_floor" +seed=10 +verilator+seed+10 +guide_rate=100 +tof_rate=100 +ready_mode=0 +hand_over_delay=0
run floor_gaps pass +vectors="$build/vectors_floor" +seed=11 +verilator+seed+11 +guide_rate=60 +tof_rate=40 +ready_mode=1
run floor_reset pass +vectors="$build/vectors_floor" +seed=12 +verilator+seed+12 +guide_rate=100 +tof_rate=100 +ready_mode=0 +reset_at=14011

run header_tlast pass +vectors="$build/vectors_header_tlast" +seed=7 +verilator+seed+7 +guide_rate=70 +tof_rate=50 +ready_mode=1

if [ "$failed" -ne 0 ]; then
  echo "LOADER UNIT FAIL"
  exit 1
fi
echo "LOADER UNIT PASS"
