#!/bin/sh
# Builds and runs the unit testbenches in Verilator; exits non-zero on the first failure.
set -e
cd "$(dirname "$0")/../.."

# build_bench TOP FOLDER FILES..
build_bench() {
    top=$1
    folder=$2
    shift 2
    mkdir -p "$folder"
    verilator --binary --timing -Wno-fatal -j 2 --top-module "$top" -Mdir "$folder/$top" "$@" \
        > "$folder/$top.build.log" 2>&1 \
        || { tail -20 "$folder/$top.build.log"; echo "$top: build failed"; exit 1; }
}

# run_bench TOP FOLDER [PLUSARGS..]
run_bench() {
    top=$1
    folder=$2
    shift 2
    log="$folder/$top$(echo "$*" | tr -c 'A-Za-z0-9=\n' '_').log"
    "$folder/$top/V$top" "$@" > "$log" 2>&1 || true
    if grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log" || [ "$(grep -v '^- ' "$log" | tail -1)" != "BENCH PASS" ]; then
        tail -20 "$log"
        echo "$top $*: FAIL"
        exit 1
    fi
    echo "$top $*: PASS"
}

# FP32 ADDER, INPUT, FITTER AND LANES
FRONT="rtl/ztc_fp32_add.sv rtl/ztc_clock_gate.sv tb/macros/ICGx1_ASAP7_75t_L.sv rtl/ztc_lane.sv rtl/ztc_fitter.sv
       rtl/ztc_input.sv rtl/ztc_evaluator.sv"
build_bench ztc_fp32_add_tb build/rtl_a tb/unit/ztc_fp32_add_tb.sv rtl/ztc_fp32_add.sv
run_bench ztc_fp32_add_tb build/rtl_a
build_bench ztc_evaluator_tb build/rtl_a tb/unit/ztc_evaluator_tb.sv $FRONT
run_bench ztc_evaluator_tb build/rtl_a +cases=tests/cases/corners.hex
run_bench ztc_evaluator_tb build/rtl_a +cases=tests/cases/workload.hex
run_bench ztc_evaluator_tb build/rtl_a +cases=tests/cases/workload.hex +gaps=30 +stalls=25 +framing=1
run_bench ztc_evaluator_tb build/rtl_a +cases=tests/cases/wide16.hex +stalls=10
run_bench ztc_evaluator_tb build/rtl_a +cases=tests/cases/nan.hex +gaps=5 +stalls=5
