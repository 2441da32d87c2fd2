#!/bin/sh
# Unit benches of the ingress, spatial, accumulator and beam store
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${1:-${TMPDIR:-/tmp}/prach_front_units}
mkdir -p "$build"

PYTHONDONTWRITEBYTECODE=1 python3 "$here/front_vectors.py" "$build/vectors"

# Warnings stop a build, except the kit's cell model's specify paths, which
# the simulator ignores.
bench() {
    name=$1
    top=$2
    shift 2
    verilator --binary --timing -j 2 -Wno-SPECIFYIGN --top-module "$top" -Mdir "$build/$name" -o "$name" "$@" \
        > "$build/$name.build.log" 2>&1 || { cat "$build/$name.build.log"; exit 1; }
}

# the clock gate wrapper and the kit's model of its cell
cell_model=${FLOW_HOME:?FLOW_HOME must name the flow folder}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

cd "$root"
bench ingress prach_ingress_tb tests/unit/prach_ingress_tb.sv rtl/prach_ingress.v rtl/clock_gate.v "$cell_model"
bench spatial8 prach_spatial_tb -GSPATIAL_MACS=8 tests/unit/prach_spatial_tb.sv rtl/prach_ingress.v rtl/prach_spatial.v \
    rtl/clock_gate.v "$cell_model"
bench spatial4 prach_spatial_tb -GSPATIAL_MACS=4 tests/unit/prach_spatial_tb.sv rtl/prach_ingress.v rtl/prach_spatial.v \
    rtl/clock_gate.v "$cell_model"
bench beam_store prach_beam_store_tb tests/unit/prach_beam_store_tb.sv rtl/prach_beam_store.v rtl/sram_256x256.v \
    tests/models/fakeram7_256x256.v
bench accumulator prach_accumulator_tb tests/unit/prach_accumulator_tb.sv rtl/prach_accumulator.v \
    rtl/prach_beam_store.v rtl/sram_256x256.v tests/models/fakeram7_256x256.v rtl/clock_gate.v "$cell_model"

# each bench exits non-zero when a check fails
passed=0
failed=0
for name in ingress spatial8 spatial4 beam_store accumulator; do
    if (cd "$build" && "./$name/$name" +vectors="$build/vectors"); then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "front units: $passed passed, $failed failed"
test "$failed" -eq 0
