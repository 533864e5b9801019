#!/bin/bash
# usage: scripts/fifo_reset.sh OUT_DIR [SED_EDIT_OF_THE_FIFO]
set -u
out=$1
edit=${2:-}
seeds=${FIFO_RESET_SEEDS:-16}
episodes=${FIFO_RESET_EPISODES:-1000}

fail() {
    echo "FAIL fifo_reset: $1"
    exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
for file in tests/ingress_fifo_tb.sv tests/slrx_sync_free.v rtl/slrx_ingress_fifo.v rtl/slrx_clock_gate.v; do
    test -f "$file" || fail "$file not found"
done
mkdir -p "$out"

fifo=rtl/slrx_ingress_fifo.v
if [ -n "$edit" ]; then
    sed "$edit" rtl/slrx_ingress_fifo.v > "$out/slrx_ingress_fifo.v"
    cmp -s rtl/slrx_ingress_fifo.v "$out/slrx_ingress_fifo.v" && fail "the edit changed nothing"
    fifo=$out/slrx_ingress_fifo.v
fi
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module ingress_fifo_tb -o Vingress_fifo_tb \
    --Mdir "$out/obj" tests/ingress_fifo_tb.sv tests/slrx_sync_free.v "$fifo" rtl/slrx_clock_gate.v \
    > "$out/compile.log" 2>&1 || fail "verilator failed, see $out/compile.log"

failed=0
for seed in $(seq 1 "$seeds"); do
    log=$out/seed$seed.log
    timeout 300 "$out/obj/Vingress_fifo_tb" +verilator+seed+$seed +seed=$seed +episodes=$episodes ${FIFO_RESET_ARGS:-} > "$log" 2>&1
    status=$?
    [ $status -eq 124 ] && echo "FAIL seed $seed: ran over 300 s" && failed=1 && continue
    grep -E "^FIFO_RESET (PASS|FAIL) seed" "$log" || { echo "FAIL seed $seed: no verdict, see $log"; failed=1; continue; }
    grep -m 3 "^FIFO_RESET FAIL at" "$log"
    grep -q "^FIFO_RESET PASS seed $seed:" "$log" && [ $status -eq 0 ] || failed=1
done
exit $failed
