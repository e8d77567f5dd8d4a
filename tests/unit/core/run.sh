#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh : build and run the core unit testbenches
# ---------------------------------------------------------------------------

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_core}
jobs=${JOBS:-4}
seed=${SEED:-1}

mkdir -p "$build"

rtl="$root/rtl/dmx_pkg.sv $root/rtl/clock_mux.sv $root/rtl/clock_gate.sv
     $root/rtl/reset_sync.sv $root/rtl/clock_reset.sv $root/rtl/ldpc_port.sv
     $root/rtl/config_regs.sv $root/rtl/deinterleaver.sv $root/rtl/bank_slice.sv
     $root/rtl/bank_sram.sv $root/rtl/rs_scheduler.sv"
models="$here/models/sky130_fd_sc_hd__mux2_4.sv $here/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
        $root/tb/models/sky130_fd_sc_hd__sdlclkp_4.sv"

failures=0

# build NAME TOP [verilator options]
build() {
  name=$1
  top=$2
  shift 2
  ${VERILATE:-verilator} --binary --timing --assert --timescale 1ns/1ps \
    --x-assign unique --x-initial unique --x-initial-edge -Wno-fatal -Wno-lint -Wno-style \
    --build-jobs "$jobs" --Mdir "$build/$name" -o "$name" --top-module "$top" \
    "$@" $rtl $models "$here/$top.sv" > "$build/$name.build.log" 2>&1 \
    || { echo "FAIL build $name (see $build/$name.build.log)"; failures=$((failures + 1)); }
}

# run NAME [plusargs]: must pass
run() {
  name=$1
  shift
  log="$build/$name.log"
  if "$build/$name/$name" +verilator+rand+reset+2 +verilator+seed+$seed "$@" > "$log" 2>&1 \
     && grep -q ": PASS" "$log"; then
    echo "pass $name $*"
  else
    echo "FAIL $name $* (see $log)"
    failures=$((failures + 1))
  fi
}

# refuse NAME INJECTION: the check must fail on the corrupted input
refuse() {
  name=$1
  log="$build/$name.inject_$2.log"
  if [ ! -x "$build/$name/$name" ]; then
    echo "FAIL $name not built, injection $2 not run"
    failures=$((failures + 1))
  elif "$build/$name/$name" +verilator+rand+reset+2 +verilator+seed+$seed "+inject=$2" > "$log" 2>&1 \
     && grep -q ": PASS" "$log"; then
    echo "FAIL $name did not catch injection $2 (see $log)"
    failures=$((failures + 1))
  else
    echo "pass $name caught $2"
  fi
}

# Testbenches
build clock_reset tb_clock_reset
run clock_reset
refuse clock_reset glitch
refuse clock_reset phase
refuse clock_reset width
refuse clock_reset skip

build ldpc_port tb_ldpc_port
run ldpc_port
refuse ldpc_port corrupt
refuse ldpc_port duplicate
refuse ldpc_port slow

build config_regs tb_config_regs
run config_regs
refuse config_regs rows
refuse config_regs start

build deinterleaver tb_deinterleaver
run deinterleaver
refuse deinterleaver map
refuse deinterleaver erase
refuse deinterleaver fence
refuse deinterleaver phase

build bank_slice tb_bank_slice
run bank_slice
refuse bank_slice tag
refuse bank_slice mask
refuse bank_slice overflow
refuse bank_slice unfair
build bank_slice_3 tb_bank_slice -GLANES=3
run bank_slice_3
build bank_slice_1 tb_bank_slice -GLANES=1
run bank_slice_1

build rs_scheduler tb_rs_scheduler
run rs_scheduler
refuse rs_scheduler done_twice
refuse rs_scheduler interval
build rs_scheduler_3 tb_rs_scheduler -GLANES=3
run rs_scheduler_3
build rs_scheduler_1 tb_rs_scheduler -GLANES=1
run rs_scheduler_1

if [ "$failures" -ne 0 ]; then
  echo "unit_core: $failures failures"
  exit 1
fi
echo "unit_core: all passed"
