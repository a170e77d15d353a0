#!/bin/sh
# Builds and runs the unit testbenches in Verilator; exits non-zero on the first failure.
set -e
cd "$(dirname "$0")/../.."
B=${UNIT_BUILD:-build}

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

# expect_fail TOP FOLDER [PLUSARGS..]: the bench must reject a corrupted vector file
expect_fail() {
    top=$1
    folder=$2
    shift 2
    log="$folder/$top.expect_fail.log"
    "$folder/$top/V$top" "$@" > "$log" 2>&1 || true
    if grep -q "BENCH FAIL" "$log"; then
        echo "$top $*: fails as expected"
    else
        tail -20 "$log"
        echo "$top $*: passed a corrupted vector file"
        exit 1
    fi
}

# corrupt SOURCE TARGET WORD: flips the low bit of data word WORD (comment lines not counted)
corrupt() {
    awk -v word="$3" '/^\/\// { print; next }
        { if (n == word) { last = substr($0, length($0), 1); $0 = substr($0, 1, length($0) - 1) ((last == "0") ? "1" : "0") }
          n++; print }' "$1" > "$2"
}

# FP32 ADDER, INPUT, FITTER AND LANES
FRONT="rtl/ztc_fp32_add.sv rtl/ztc_clock_gate.sv tb/macros/ICGx1_ASAP7_75t_L.sv rtl/ztc_lane.sv rtl/ztc_fitter.sv
       rtl/ztc_input.sv rtl/ztc_evaluator.sv"
build_bench ztc_fp32_add_tb $B/rtl_a tb/unit/ztc_fp32_add_tb.sv rtl/ztc_fp32_add.sv
run_bench ztc_fp32_add_tb $B/rtl_a
corrupt tests/cases/fp32_add.hex $B/rtl_a/fp32_add_corrupt.hex 100
expect_fail ztc_fp32_add_tb $B/rtl_a +vectors=$B/rtl_a/fp32_add_corrupt.hex
build_bench ztc_evaluator_tb $B/rtl_a tb/unit/ztc_evaluator_tb.sv $FRONT
run_bench ztc_evaluator_tb $B/rtl_a +cases=tests/cases/corners.hex
run_bench ztc_evaluator_tb $B/rtl_a +cases=tests/cases/workload.hex
run_bench ztc_evaluator_tb $B/rtl_a +cases=tests/cases/workload.hex +gaps=30 +stalls=25 +framing=1
run_bench ztc_evaluator_tb $B/rtl_a +cases=tests/cases/workload.hex +gaps=20 +stalls=20 +stops=10 +resets=1
run_bench ztc_evaluator_tb $B/rtl_a +cases=tests/cases/wide16.hex +stalls=10
run_bench ztc_evaluator_tb $B/rtl_a +cases=tests/cases/nan.hex +gaps=5 +stalls=5
corrupt tests/cases/workload.hex $B/rtl_a/workload_corrupt.hex 78
expect_fail ztc_evaluator_tb $B/rtl_a +cases=$B/rtl_a/workload_corrupt.hex

# CODER, PACKER, SECTOR FIFO, FORMATTER AND METADATA
GATE="rtl/ztc_clock_gate.sv tb/macros/ICGx1_ASAP7_75t_L.sv"
LINK="rtl/ztc_freeze.sv rtl/ztc_sector_fifo.sv rtl/ztc_formatter.sv rtl/ztc_sram_2p_64x64.sv
      tb/macros/fakeregfile_64x64.sv $GATE"
build_bench ztc_packer_tb $B/rtl_b tb/unit/ztc_packer_tb.sv rtl/ztc_coder.sv rtl/ztc_packer.sv $GATE
run_bench ztc_packer_tb $B/rtl_b +cases=tests/cases/workload.hex
run_bench ztc_packer_tb $B/rtl_b +cases=tests/cases/corners.hex +seed=2
run_bench ztc_packer_tb $B/rtl_b +cases=tests/cases/wide16.hex +freeze_pct=0
run_bench ztc_packer_tb $B/rtl_b +cases=tests/cases/nan.hex +freeze_pct=70 +seed=3
corrupt tests/cases/workload.hex $B/rtl_b/workload_corrupt.hex 0
expect_fail ztc_packer_tb $B/rtl_b +cases=$B/rtl_b/workload_corrupt.hex
build_bench ztc_formatter_tb $B/rtl_b tb/unit/ztc_formatter_tb.sv $LINK
run_bench ztc_formatter_tb $B/rtl_b
run_bench ztc_formatter_tb $B/rtl_b +seed=2
run_bench ztc_formatter_tb $B/rtl_b +seed=3
build_bench ztc_metadata_tb $B/rtl_b tb/unit/ztc_metadata_tb.sv rtl/ztc_metadata.sv rtl/ztc_sram_sp_256x64.sv \
    tb/macros/fakeram_256x64.sv $LINK
run_bench ztc_metadata_tb $B/rtl_b
run_bench ztc_metadata_tb $B/rtl_b +seed=2
expect_fail ztc_formatter_tb $B/rtl_b +corrupt=300
expect_fail ztc_metadata_tb $B/rtl_b +corrupt=300

# RING NODE, CROSSINGS AND CORE REGISTERS
RING="rtl/ztc_sync.sv rtl/ztc_reset_sync.sv rtl/ztc_reset_watch.sv rtl/ztc_cdc_channel.sv rtl/ztc_ring_regs.sv
      rtl/ztc_metal_rev.sv tb/cells/TIEHIx1_ASAP7_75t_L.sv tb/cells/TIELOx1_ASAP7_75t_L.sv rtl/ztc_ring_node.sv
      rtl/ztc_core_regs.sv rtl/ztc_control.sv"
build_bench ztc_ring_tb $B/rtl_c tb/unit/ztc_ring_tb.sv $RING
run_bench ztc_ring_tb $B/rtl_c
run_bench ztc_ring_tb $B/rtl_c +ring_half_ns=3.7
# A request toggle cleared by its own side's reset, with receivers that act at
# once, must fail the ring reset test.
mkdir -p $B/rtl_c/toggle_reset
sed -e 's/if (tx_peer_in_reset) begin/if (1'"'"'b1) begin/' -e 's/ \&\& !rx_blind;/;/' rtl/ztc_cdc_channel.sv \
    > $B/rtl_c/toggle_reset/ztc_cdc_channel.sv
if cmp -s rtl/ztc_cdc_channel.sv $B/rtl_c/toggle_reset/ztc_cdc_channel.sv; then
    echo "ztc_ring_tb: the faulty channel was not made"
    exit 1
fi
build_bench ztc_ring_tb $B/rtl_c/toggle_reset tb/unit/ztc_ring_tb.sv \
    $(echo $RING | sed "s|rtl/ztc_cdc_channel.sv|$B/rtl_c/toggle_reset/ztc_cdc_channel.sv|")
expect_fail ztc_ring_tb $B/rtl_c/toggle_reset

# CROSSINGS ACROSS ONE-SIDED RESETS
# The synchronizer model resolves a sample near a change at random, and the toggles and reset levels reach it
# with the delays given. The ring's toggle clears after a short core reset, and the core's after a short ring
# reset.
XING="rtl/ztc_reset_sync.sv rtl/ztc_reset_watch.sv rtl/ztc_cdc_channel.sv tb/unit/ztc_sync_meta.sv"
build_bench ztc_crossing_tb $B/rtl_c tb/unit/ztc_crossing_tb.sv $XING
for clears in ring core; do
    run_bench ztc_crossing_tb $B/rtl_c +clears=$clears +level_delay_ns=0.9 +toggle_delay_ns=0.2
    run_bench ztc_crossing_tb $B/rtl_c +clears=$clears +level_delay_ns=1.0 +toggle_delay_ns=0.0
done
# Receivers with one flop fewer behind the synchronizer, which also stop waiting while the other side still
# watches their reset, must present the cleared toggle as a transfer.
mkdir -p $B/rtl_c/late_level
sed -e 's/acknowledge    <= request_late;/acknowledge    <= request_stable;/' \
    -e 's/(request_late != acknowledge)/(request_stable != acknowledge)/' rtl/ztc_cdc_channel.sv \
    > $B/rtl_c/late_level/ztc_cdc_channel.sv
sed -e 's/assign rx_blind = \(.*\) || peer_saw_down;/assign rx_blind = \1;/' \
    -e 's/assign tx_hold  = rx_blind;/assign tx_hold  = rx_blind || peer_saw_down;/' rtl/ztc_reset_watch.sv \
    > $B/rtl_c/late_level/ztc_reset_watch.sv
if cmp -s rtl/ztc_cdc_channel.sv $B/rtl_c/late_level/ztc_cdc_channel.sv \
    || cmp -s rtl/ztc_reset_watch.sv $B/rtl_c/late_level/ztc_reset_watch.sv; then
    echo "ztc_crossing_tb: the faulty receivers were not made"
    exit 1
fi
build_bench ztc_crossing_tb $B/rtl_c/late_level tb/unit/ztc_crossing_tb.sv rtl/ztc_reset_sync.sv \
    $B/rtl_c/late_level/ztc_reset_watch.sv $B/rtl_c/late_level/ztc_cdc_channel.sv tb/unit/ztc_sync_meta.sv
expect_fail ztc_crossing_tb $B/rtl_c/late_level +clears=ring +level_delay_ns=1.0 +toggle_delay_ns=0.0

# SRAM WRAPPERS
SRAM="rtl/ztc_sram_sp_256x64.sv rtl/ztc_sram_2p_64x64.sv tb/macros/fakeram7_64x256.sv tb/macros/fakeram_256x64.sv
      tb/macros/fakeregfile_64x64.sv"
build_bench ztc_sram_tb $B/rtl_c tb/unit/ztc_sram_tb.sv rtl/ztc_sram_sp_64x256.sv $SRAM
run_bench ztc_sram_tb $B/rtl_c
run_bench ztc_sram_tb $B/rtl_c +seed=5 +freeze_pct=80
# A wrapper that serves the macro's output after a freeze, without the hold
# register, must fail.
mkdir -p $B/rtl_c/no_hold
sed 's/assign rdata = hold_valid ? hold_data : rd_out;/assign rdata = rd_out;/' rtl/ztc_sram_sp_64x256.sv \
    > $B/rtl_c/no_hold/ztc_sram_sp_64x256.sv
if cmp -s rtl/ztc_sram_sp_64x256.sv $B/rtl_c/no_hold/ztc_sram_sp_64x256.sv; then
    echo "ztc_sram_tb: the faulty wrapper was not made"
    exit 1
fi
build_bench ztc_sram_tb $B/rtl_c/no_hold tb/unit/ztc_sram_tb.sv $B/rtl_c/no_hold/ztc_sram_sp_64x256.sv $SRAM
expect_fail ztc_sram_tb $B/rtl_c/no_hold
