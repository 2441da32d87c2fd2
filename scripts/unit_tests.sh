#!/bin/bash
# Builds and runs every unit testbench in Verilator. Each bench prints its
# own result; a bench that fails to build or run counts as failed.
set -u
cd "$(dirname "$0")/.."
build="${1:-build/unit}"
mkdir -p "$build"
build=$(cd "$build" && pwd)
passed=0
failed=0

record() {
    if [ "$2" -eq 0 ]; then
        passed=$((passed + 1))
        echo "unit $1: passed"
    else
        failed=$((failed + 1))
        echo "unit $1: FAILED"
    fi
}

# front units and the correlator group have runners of their own
tests/unit/front_units.sh "$build/front" > "$build/front.log" 2>&1
record front $?
python3 tests/unit/prach_correlator_units.py "$build/correlator" > "$build/correlator.log" 2>&1
record correlator $?

# the clock gate wrapper and the kit's model of its cell
gate_files="rtl/clock_gate.v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# single benches: name, top, files, run arguments
bench() {
    local name=$1 top=$2 files=$3 arguments=$4
    local folder="$build/$name"
    if verilator --binary --timing -j 2 -Wno-fatal --top-module "$top" -Mdir "$folder" -o "$name" $files \
        > "$build/$name.build.log" 2>&1 && "$folder/$name" $arguments > "$build/$name.log" 2>&1 \
        && ! grep -qE 'FAIL|%Error' "$build/$name.log"; then
        record "$name" 0
    else
        record "$name" 1
    fi
}

PYTHONDONTWRITEBYTECODE=1 python3 tests/unit/merge_vectors.py --seed 1 "$build/merge_vectors" > "$build/merge_vectors.log" 2>&1
bench merge prach_merge_tb "tests/unit/prach_merge_tb.sv rtl/prach_merge.v rtl/prach_merge_divider.v rtl/sram_256x128.v tests/models/fakeram_256x128.v $gate_files" "+vectors=$build/merge_vectors"
bench report prach_report_tb "tests/unit/prach_report_tb.sv rtl/prach_report.v $gate_files" ""
registers_files="tests/unit/prach_registers_tb.sv rtl/prach_registers.v rtl/prach_registers_bus.v rtl/prach_registers_compute.v rtl/prach_registers_counter.v rtl/sync_bit.v rtl/reset_sync.v rtl/prach_root_store.v rtl/sram_256x128.v tests/models/fakeram_256x128.v $gate_files"
bench registers prach_registers_tb "$registers_files" "+verilator+seed+1 +clk_ps=904 +hclk_ps=2000"
bench counter prach_registers_counter_tb "tests/unit/prach_registers_counter_tb.sv rtl/prach_registers_counter.v $gate_files" ""
bench root_store prach_root_store_tb "tests/unit/prach_root_store_tb.sv rtl/prach_root_store.v rtl/sram_256x128.v tests/models/fakeram_256x128.v $gate_files" ""
bench sequencer prach_sequencer_tb "tests/unit/prach_sequencer_tb.sv rtl/prach_sequencer.v $gate_files" ""
bench occasion prach_occasion_tb "tests/unit/prach_occasion_tb.sv rtl/prach_sequencer.v rtl/prach_ingress.v $gate_files" ""

echo "unit benches: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
