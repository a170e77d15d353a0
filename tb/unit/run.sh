#!/bin/sh
# Builds and runs the unit testbenches in Verilator; exits non-zero on the first failure.
set -e
cd "$(dirname "$0")/../.."

run_bench() {
    top=$1
    folder=$2
    shift 2
    mkdir -p "$folder"
    verilator --binary --timing -Wno-fatal -j 2 --top-module "$top" -Mdir "$folder/$top" "$@" > "$folder/$top.build.log" 2>&1 \
        || { tail -20 "$folder/$top.build.log"; echo "$top: build failed"; exit 1; }
    "$folder/$top/V$top" > "$folder/$top.log" 2>&1 || true
    if grep -q "BENCH FAIL\|%Error\|Assertion failed" "$folder/$top.log" || [ "$(grep -v '^- ' "$folder/$top.log" | tail -1)" != "BENCH PASS" ]; then
        tail -20 "$folder/$top.log"
        echo "$top: FAIL"
        exit 1
    fi
    echo "$top: PASS"
}

# FP32 ADDER, INPUT, FITTER AND LANES
run_bench ztc_fp32_add_tb build/rtl_a tb/unit/ztc_fp32_add_tb.sv rtl/ztc_fp32_add.sv
