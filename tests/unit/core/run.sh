#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh : build and run the core unit testbenches
# ---------------------------------------------------------------------------

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_core}
jobs=${JOBS:-4}
seeds=${SEEDS:-1}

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

# run NAME [plusargs]: must pass on the current seed
run() {
  name=$1
  shift
  label="$name${1:+ $*}"
  log="$build/$name.seed$seed.log"
  if "$build/$name/$name" +verilator+rand+reset+2 +verilator+seed+$seed "$@" > "$log" 2>&1 \
     && grep -q ": PASS" "$log"; then
    echo "pass $label seed $seed"
  else
    echo "FAIL $label seed $seed (see $log)"
    failures=$((failures + 1))
  fi
}

# same NAME PLUSARG: the run with PLUSARG must pass and print what the
# plain run printed on the same seed
same() {
  name=$1
  log="$build/$name.seed$seed.${2#+}.log"
  if ! "$build/$name/$name" +verilator+rand+reset+2 +verilator+seed+$seed "$2" > "$log" 2>&1 \
     || ! grep -q ": PASS" "$log"; then
    echo "FAIL $name $2 seed $seed (see $log)"
    failures=$((failures + 1))
  elif ! grep -v '^- ' "$log" > "$log.results" \
       || ! grep -v '^- ' "$build/$name.seed$seed.log" | cmp -s - "$log.results"; then
    echo "FAIL $name $2 seed $seed: results differ from the run without it (see $log)"
    failures=$((failures + 1))
  else
    echo "pass $name $2 seed $seed, same results"
  fi
}

# refuse NAME INJECTION PATTERN: the run must fail, and a line matching
# PATTERN shows that the check aimed at caught it, not another one
refuse() {
  name=$1
  log="$build/$name.seed$seed.inject_$2.log"
  if [ ! -x "$build/$name/$name" ]; then
    echo "FAIL $name not built, injection $2 not run"
    failures=$((failures + 1))
  elif "$build/$name/$name" +verilator+rand+reset+2 +verilator+seed+$seed "+inject=$2" > "$log" 2>&1 \
     && grep -q ": PASS" "$log"; then
    echo "FAIL $name did not catch injection $2 seed $seed (see $log)"
    failures=$((failures + 1))
  elif ! grep -Eq "$3" "$log"; then
    echo "FAIL $name injection $2 seed $seed failed without '$3' (see $log)"
    failures=$((failures + 1))
  else
    echo "pass $name caught $2 seed $seed"
  fi
}

# Testbenches
build clock_reset tb_clock_reset
build ldpc_port tb_ldpc_port
build config_regs tb_config_regs
build deinterleaver tb_deinterleaver
build bank_slice tb_bank_slice
build bank_slice_3 tb_bank_slice -GLANES=3
build bank_slice_1 tb_bank_slice -GLANES=1
build rs_scheduler tb_rs_scheduler
build rs_scheduler_3 tb_rs_scheduler -GLANES=3
build rs_scheduler_1 tb_rs_scheduler -GLANES=1

# Runs and injections on every seed
total=$failures
for seed in $seeds; do
  failures=0

  run clock_reset
  refuse clock_reset glitch 'tp_clk rose on an edge that found reset_n low'
  refuse clock_reset phase 'div2_edge disagrees with clk_div2'
  refuse clock_reset width 'ldpc_clk high for [0-9]+'
  refuse clock_reset skip 'tp_clk low for [0-9]+, not [0-9]+, with no reset in between'

  run ldpc_port
  refuse ldpc_port corrupt 'byte [0-9a-f]+ offered, [0-9a-f]+ expected'
  refuse ldpc_port duplicate 'byte [0-9a-f]+ offered, [0-9a-f]+ expected'
  refuse ldpc_port slow 'ldpc_ready low at full rate'
  refuse ldpc_port ready 'ldpc_ready high in reset'

  run config_regs
  refuse config_regs rows 'descriptor .*, expected'
  refuse config_regs start 'frame starts seen'
  refuse config_regs mark 'new setup mark [01], expected'

  run deinterleaver
  refuse deinterleaver map 'byte \([0-9]+, [0-9]+\) wrong'
  refuse deinterleaver erase 'erased columns'
  refuse deinterleaver fence 'of the frame under parse overwritten'
  refuse deinterleaver phase 'byte_accept changed on a clk_div2 edge'
  refuse deinterleaver return 'new setup mark [01], expected'
  refuse deinterleaver clear 'new setup mark still set after the parser took it'

  run bank_slice
  same bank_slice +scan_en
  refuse bank_slice tag 'return id'
  refuse bank_slice mask 'write mask'
  refuse bank_slice overflow 'queue [0-9]+ overflow'
  refuse bank_slice unfair 'fair share'
  refuse bank_slice queue_open 'queue clock open without its load'
  refuse bank_slice queue_closed 'requester [0-9]+: access|return id'
  refuse bank_slice bank_open 'bank clock open without its access'
  refuse bank_slice bank_closed 'return id'
  run bank_slice_3
  same bank_slice_3 +scan_en
  run bank_slice_1
  same bank_slice_1 +scan_en

  run rs_scheduler
  refuse rs_scheduler done_twice \
    'decode_done while lane [0-9]+ holds|decode_done -?[0-9]+ cycles after the last row|time-out'
  refuse rs_scheduler interval 'row_interval [0-9]+, expected'
  run rs_scheduler_3
  run rs_scheduler_1

  if [ "$failures" -ne 0 ]; then
    echo "unit_core seed $seed: $failures failures"
  else
    echo "unit_core seed $seed: all passed"
  fi
  total=$((total + failures))
done

if [ "$total" -ne 0 ]; then
  echo "unit_core: $total failures on seeds $seeds"
  exit 1
fi
echo "unit_core: all passed on seeds $seeds"
