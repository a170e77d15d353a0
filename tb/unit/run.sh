#!/bin/sh
# Builds and runs the unit testbenches in Verilator; exits non-zero on the first failure.
set -e
cd "$(dirname "$0")/../.."
B=${UNIT_BUILD:-build}
R=${UNIT_RTL:-rtl}
# A level's patched copy reads its own ID in the ring bench
ID=${UNIT_ID:+"+id=$UNIT_ID"}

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
FRONT="$R/ztc_fp32_add.sv $R/ztc_clock_gate.sv tb/macros/ICGx1_ASAP7_75t_L.sv $R/ztc_lane.sv $R/ztc_fitter.sv
       $R/ztc_input.sv $R/ztc_evaluator.sv"
build_bench ztc_fp32_add_tb $B/rtl_a tb/unit/ztc_fp32_add_tb.sv $R/ztc_fp32_add.sv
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
INPUT="$R/ztc_clock_gate.sv tb/macros/ICGx1_ASAP7_75t_L.sv"
build_bench ztc_input_tb $B/rtl_a tb/unit/ztc_input_tb.sv $INPUT $R/ztc_input.sv
run_bench ztc_input_tb $B/rtl_a
run_bench ztc_input_tb $B/rtl_a +seed=2 +gaps=60 +stalls=40 +strays=20 +restarts=10
# An intake that counts a row as coming in every cycle with rop_ready high, whether or not one transfers,
# must fail.
mkdir -p $B/rtl_a/ready_guess
sed -e 's/(rop_valid \&\& rop_ready);/rop_ready;/' \
    -e 's/end else if (row_ahead_index == expected_settled) begin/end else if (1'"'"'b1) begin/' $R/ztc_input.sv \
    > $B/rtl_a/ready_guess/ztc_input.sv
if cmp -s $R/ztc_input.sv $B/rtl_a/ready_guess/ztc_input.sv; then
    echo "ztc_input_tb: the faulty input was not made"
    exit 1
fi
build_bench ztc_input_tb $B/rtl_a/ready_guess tb/unit/ztc_input_tb.sv $INPUT $B/rtl_a/ready_guess/ztc_input.sv
expect_fail ztc_input_tb $B/rtl_a/ready_guess

# CODER, PACKER, SECTOR FIFO, FORMATTER AND METADATA
GATE="$R/ztc_clock_gate.sv tb/macros/ICGx1_ASAP7_75t_L.sv"
LINK="$R/ztc_freeze.sv $R/ztc_sector_fifo.sv $R/ztc_formatter.sv $R/ztc_sram_2p_64x64.sv
      tb/macros/fakeregfile_64x64.sv $GATE"
build_bench ztc_packer_tb $B/rtl_b tb/unit/ztc_packer_tb.sv $R/ztc_coder.sv $R/ztc_packer.sv $GATE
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
build_bench ztc_metadata_tb $B/rtl_b tb/unit/ztc_metadata_tb.sv $R/ztc_metadata.sv $R/ztc_sram_sp_256x64.sv \
    tb/macros/fakeram_256x64.sv $LINK
run_bench ztc_metadata_tb $B/rtl_b
run_bench ztc_metadata_tb $B/rtl_b +seed=2
run_bench ztc_metadata_tb $B/rtl_b +idle_freeze
expect_fail ztc_formatter_tb $B/rtl_b +corrupt=300
expect_fail ztc_metadata_tb $B/rtl_b +corrupt=300
# An idle flop on the frozen clock keeps the value it had before a freeze and must fail the idle test.
mkdir -p $B/rtl_b/idle_gated
sed 's/always_ff @(posedge core_clk) begin/always_ff @(posedge gated_clk) begin/' $R/ztc_metadata.sv \
    > $B/rtl_b/idle_gated/ztc_metadata.sv
if cmp -s $R/ztc_metadata.sv $B/rtl_b/idle_gated/ztc_metadata.sv; then
    echo "ztc_metadata_tb: the faulty metadata unit was not made"
    exit 1
fi
build_bench ztc_metadata_tb $B/rtl_b/idle_gated tb/unit/ztc_metadata_tb.sv $B/rtl_b/idle_gated/ztc_metadata.sv \
    $R/ztc_sram_sp_256x64.sv tb/macros/fakeram_256x64.sv $LINK
expect_fail ztc_metadata_tb $B/rtl_b/idle_gated +idle_freeze

# RING NODE, CROSSINGS AND CORE REGISTERS
RING="$R/ztc_sync.sv $R/ztc_reset_sync.sv $R/ztc_reset_watch.sv $R/ztc_cdc_channel.sv $R/ztc_ring_regs.sv
      $R/ztc_metal_rev.sv tb/cells/TIEHIx1_ASAP7_75t_L.sv tb/cells/TIELOx1_ASAP7_75t_L.sv $R/ztc_ring_node.sv
      $R/ztc_core_regs.sv $R/ztc_control.sv"
build_bench ztc_ring_tb $B/rtl_c tb/unit/ztc_ring_tb.sv $RING
run_bench ztc_ring_tb $B/rtl_c $ID
run_bench ztc_ring_tb $B/rtl_c $ID +ring_half_ns=3.7
run_bench ztc_ring_tb $B/rtl_c +command_after_ring_reset
run_bench ztc_ring_tb $B/rtl_c +command_after_ring_reset +ring_half_ns=3.7
# A request toggle cleared by its own side's reset, with receivers that act at
# once, must fail the ring reset test.
mkdir -p $B/rtl_c/toggle_reset
sed -e 's/if (tx_peer_in_reset) begin/if (1'"'"'b1) begin/' -e 's/ \&\& !rx_blind;/;/' $R/ztc_cdc_channel.sv \
    > $B/rtl_c/toggle_reset/ztc_cdc_channel.sv
if cmp -s $R/ztc_cdc_channel.sv $B/rtl_c/toggle_reset/ztc_cdc_channel.sv; then
    echo "ztc_ring_tb: the faulty channel was not made"
    exit 1
fi
build_bench ztc_ring_tb $B/rtl_c/toggle_reset tb/unit/ztc_ring_tb.sv \
    $(echo $RING | sed "s|$R/ztc_cdc_channel.sv|$B/rtl_c/toggle_reset/ztc_cdc_channel.sv|")
expect_fail ztc_ring_tb $B/rtl_c/toggle_reset $ID
# Core registers that send the acknowledge of a command that ran through a ring reset must fail.
mkdir -p $B/rtl_c/late_ack
sed 's/end else if (cmd_done \&\& !ack_lost) begin/end else if (cmd_done) begin/' $R/ztc_core_regs.sv \
    > $B/rtl_c/late_ack/ztc_core_regs.sv
if cmp -s $R/ztc_core_regs.sv $B/rtl_c/late_ack/ztc_core_regs.sv; then
    echo "ztc_ring_tb: the faulty core registers were not made"
    exit 1
fi
build_bench ztc_ring_tb $B/rtl_c/late_ack tb/unit/ztc_ring_tb.sv \
    $(echo $RING | sed "s|$R/ztc_core_regs.sv|$B/rtl_c/late_ack/ztc_core_regs.sv|")
expect_fail ztc_ring_tb $B/rtl_c/late_ack +command_after_ring_reset

# RING RESET AT A LAUNCH EDGE
# The bench copies the resample flop of the ring reset only where the control block has one.
reset_edge_define() {
    if grep -q ring_reset_held_n "$1"; then echo +define+RING_RESET_HELD; fi
}
build_bench ztc_reset_edge_tb $B/rtl_c tb/unit/ztc_reset_edge_tb.sv $RING $(reset_edge_define $R/ztc_control.sv)
run_bench ztc_reset_edge_tb $B/rtl_c
run_bench ztc_reset_edge_tb $B/rtl_c +at_write
# Crossings that take the ring reset straight from the synchronizer must fail.
mkdir -p $B/rtl_c/direct_reset
sed 's/assign ring_link_rst_n = ring_rst_n || ring_reset_held_n;/assign ring_link_rst_n = ring_rst_n;/' \
    $R/ztc_control.sv > $B/rtl_c/direct_reset/ztc_control.sv
if cmp -s $R/ztc_control.sv $B/rtl_c/direct_reset/ztc_control.sv; then
    echo "ztc_reset_edge_tb: the faulty control block was not made"
    exit 1
fi
build_bench ztc_reset_edge_tb $B/rtl_c/direct_reset tb/unit/ztc_reset_edge_tb.sv \
    $(echo $RING | sed "s|$R/ztc_control.sv|$B/rtl_c/direct_reset/ztc_control.sv|") \
    $(reset_edge_define $B/rtl_c/direct_reset/ztc_control.sv)
expect_fail ztc_reset_edge_tb $B/rtl_c/direct_reset
# A register file that takes the ring reset straight from the synchronizer, beside crossings that take it one
# edge later, must fail the test with the reset at a register write.
mkdir -p $B/rtl_c/direct_regs
sed 's/\.regs_rst_n     (ring_link_rst_n),/.regs_rst_n     (ring_rst_n),/' $R/ztc_control.sv \
    > $B/rtl_c/direct_regs/ztc_control.sv
if cmp -s $R/ztc_control.sv $B/rtl_c/direct_regs/ztc_control.sv; then
    echo "ztc_reset_edge_tb: the control block with the register file on the direct reset was not made"
    exit 1
fi
build_bench ztc_reset_edge_tb $B/rtl_c/direct_regs tb/unit/ztc_reset_edge_tb.sv \
    $(echo $RING | sed "s|$R/ztc_control.sv|$B/rtl_c/direct_regs/ztc_control.sv|") \
    $(reset_edge_define $B/rtl_c/direct_regs/ztc_control.sv)
expect_fail ztc_reset_edge_tb $B/rtl_c/direct_regs +at_write

# CROSSINGS ACROSS ONE-SIDED RESETS
# The synchronizer model resolves a sample near a change at random, and the toggles and reset levels reach it
# with the delays given. The ring's toggle clears after a short core reset, and the core's after a short ring
# reset.
XING="$R/ztc_reset_sync.sv $R/ztc_reset_watch.sv $R/ztc_cdc_channel.sv tb/unit/ztc_sync_meta.sv"
build_bench ztc_crossing_tb $B/rtl_c tb/unit/ztc_crossing_tb.sv $XING
for clears in ring core; do
    run_bench ztc_crossing_tb $B/rtl_c +clears=$clears +level_delay_ns=0.9 +toggle_delay_ns=0.2
    run_bench ztc_crossing_tb $B/rtl_c +clears=$clears +level_delay_ns=1.0 +toggle_delay_ns=0.0
done
# Receivers with one flop fewer behind the synchronizer, which also stop waiting while the other side still
# watches their reset, must present the cleared toggle as a transfer.
mkdir -p $B/rtl_c/late_level
sed -e 's/acknowledge    <= request_late;/acknowledge    <= request_stable;/' \
    -e 's/(request_late != acknowledge)/(request_stable != acknowledge)/' $R/ztc_cdc_channel.sv \
    > $B/rtl_c/late_level/ztc_cdc_channel.sv
sed -e 's/assign rx_blind = \(.*\) || peer_saw_down;/assign rx_blind = \1;/' \
    -e 's/assign tx_hold  = rx_blind;/assign tx_hold  = rx_blind || peer_saw_down;/' $R/ztc_reset_watch.sv \
    > $B/rtl_c/late_level/ztc_reset_watch.sv
if cmp -s $R/ztc_cdc_channel.sv $B/rtl_c/late_level/ztc_cdc_channel.sv \
    || cmp -s $R/ztc_reset_watch.sv $B/rtl_c/late_level/ztc_reset_watch.sv; then
    echo "ztc_crossing_tb: the faulty receivers were not made"
    exit 1
fi
build_bench ztc_crossing_tb $B/rtl_c/late_level tb/unit/ztc_crossing_tb.sv $R/ztc_reset_sync.sv \
    $B/rtl_c/late_level/ztc_reset_watch.sv $B/rtl_c/late_level/ztc_cdc_channel.sv tb/unit/ztc_sync_meta.sv
expect_fail ztc_crossing_tb $B/rtl_c/late_level +clears=ring +level_delay_ns=1.0 +toggle_delay_ns=0.0

# SRAM WRAPPERS
SRAM="$R/ztc_sram_sp_256x64.sv $R/ztc_sram_2p_64x64.sv tb/macros/fakeram7_64x256.sv tb/macros/fakeram_256x64.sv
      tb/macros/fakeregfile_64x64.sv"
build_bench ztc_sram_tb $B/rtl_c tb/unit/ztc_sram_tb.sv $R/ztc_sram_sp_64x256.sv $SRAM
run_bench ztc_sram_tb $B/rtl_c
run_bench ztc_sram_tb $B/rtl_c +seed=5 +freeze_pct=80
# A wrapper that serves the macro's output after a freeze, without the hold
# register, must fail.
mkdir -p $B/rtl_c/no_hold
sed 's/assign rdata = hold_valid ? hold_data : rd_out;/assign rdata = rd_out;/' $R/ztc_sram_sp_64x256.sv \
    > $B/rtl_c/no_hold/ztc_sram_sp_64x256.sv
if cmp -s $R/ztc_sram_sp_64x256.sv $B/rtl_c/no_hold/ztc_sram_sp_64x256.sv; then
    echo "ztc_sram_tb: the faulty wrapper was not made"
    exit 1
fi
build_bench ztc_sram_tb $B/rtl_c/no_hold tb/unit/ztc_sram_tb.sv $B/rtl_c/no_hold/ztc_sram_sp_64x256.sv $SRAM
expect_fail ztc_sram_tb $B/rtl_c/no_hold
