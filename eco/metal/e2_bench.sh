#!/bin/sh
# Trial E2: the accumulator's unit bench on the base RTL and on the patched copy
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"

# PATCHED=rtl/prach_accumulator.v runs the base RTL as the patched copy,
# which must fail.
patched=${PATCHED:-build/metal/e2/rtl/prach_accumulator.v}
test -f "$patched" || { echo "E2 BENCH FAIL: no patched copy $patched (make metal-synth ECO=e2)"; exit 1; }
mkdir -p "${1:-build/metal/e2/bench}"
build=$(cd "${1:-build/metal/e2/bench}" && pwd)

PYTHONDONTWRITEBYTECODE=1 python3 tests/unit/front_vectors.py "$build/vectors"

cell_model=${FLOW_HOME:?FLOW_HOME must name the flow folder}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# build and run one copy; the bench exits non-zero when a check fails
bench() {
    name=$1
    accumulator=$2
    verilator --binary --timing -j 2 -Wno-SPECIFYIGN --top-module prach_accumulator_tb -Mdir "$build/$name" \
        -o "$name" tests/unit/prach_accumulator_tb.sv "$accumulator" rtl/prach_beam_store.v rtl/sram_256x256.v \
        tests/models/fakeram7_256x256.v rtl/clock_gate.v "$cell_model" \
        > "$build/$name.build.log" 2>&1 || { cat "$build/$name.build.log"; exit 1; }
    if ! (cd "$build" && "./$name/$name" +vectors="$build/vectors") > "$build/$name.log" 2>&1; then
        tail -n 20 "$build/$name.log"
        echo "E2 BENCH FAIL: the bench's checks failed on the $name copy"
        exit 1
    fi
}

bench base rtl/prach_accumulator.v
bench patched "$patched"

# case and acc_done delay, from the bench's own summary lines
delays() {
    sed -n 's|^.*/\(acc_[a-z0-9_]*\): acc_done \([0-9]*\) cycles after the last write.*$|\1 \2|p' "$build/$1.log" |
        LC_ALL=C sort
}

delays base > "$build/base.delays"
delays patched > "$build/patched.delays"
echo "case, acc_done cycles after the last write: base, patched"
LC_ALL=C join "$build/base.delays" "$build/patched.delays"

cases=$(wc -l < "$build/base.delays")
later=$(LC_ALL=C join "$build/base.delays" "$build/patched.delays" | awk '$3 == $2 + 1' | wc -l)
if [ "$cases" -eq 0 ] || [ "$later" -ne "$cases" ] || [ "$(wc -l < "$build/patched.delays")" -ne "$cases" ]; then
    echo "E2 BENCH FAIL: acc_done is not exactly one cycle later in every case"
    exit 1
fi
echo "E2 BENCH PASS: $cases cases, acc_done one cycle later in each, every check of the bench passed on both"
