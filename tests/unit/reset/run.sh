#!/usr/bin/env bash
# Core reset unit tests
#
# Usage: run.sh OUTPUT_FOLDER [RTL_FOLDER]. SEEDS sets the number of random power-up starts of the worker (default 32).

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
[ $# -ge 1 ] || { echo "usage: run.sh OUTPUT_FOLDER [RTL_FOLDER]"; echo "RESET UNIT FAIL"; exit 1; }
outdir=$(realpath -m "$1")
rtl=$(realpath -m "${2:-$root/rtl}")
seeds=${SEEDS:-32}

fail() {
    echo "reset: $*"
    echo "RESET UNIT FAIL"
    exit 1
}

# Check the tools and sources
command -v verilator >/dev/null || fail "verilator not found"
command -v python3 >/dev/null || fail "python3 not found"
entry_rtl="sync_cell.sv reset_sync.sv sram_256x64.sv sram_256x128.sv models/fakeram_256x64.sv
  models/fakeram_256x128.sv seed_intake.sv stub_intake.sv"
worker_rtl="sync_cell.sv reset_sync.sv multiplier_18x18.sv prefix_adder.sv recip_table.sv update_datapath.sv
  kalman_worker.sv"
for file in $entry_rtl $worker_rtl; do
    [ -f "$rtl/$file" ] || fail "no $rtl/$file"
done
for file in entry_tb.sv idle_tb.sv; do
    [ -f "$here/$file" ] || fail "no $here/$file"
done
rm -rf "$outdir"
mkdir -p "$outdir/entry" "$outdir/idle/logs" || fail "cannot make $outdir"
echo "reset: RTL from $rtl, output in $outdir"
status=0

# Build and run the intake test
echo "reset: entry build"
entry_files=$(for file in $entry_rtl; do echo "$rtl/$file"; done)
if verilator --binary --timing --assert -j 4 --threads 1 -Wno-fatal --top-module entry_tb -Mdir "$outdir/entry/obj" \
    -o entry_tb $entry_files "$here/entry_tb.sv" > "$outdir/entry/build.log" 2>&1; then
    echo "reset: entry run"
    timeout 120 "$outdir/entry/obj/entry_tb" > "$outdir/entry/run.log" 2>&1
    entry_status=$?
    sed 's/^/  /' "$outdir/entry/run.log" | tail -n 40
    if [ $entry_status -ne 0 ] || [ "$(grep -c '^RESET ENTRY PASS$' "$outdir/entry/run.log")" != 1 ] \
        || grep -q "FAIL\|%Error" "$outdir/entry/run.log"; then
        echo "reset: entry FAIL (exit $entry_status)"
        status=1
    else
        echo "reset: entry PASS"
    fi
else
    tail -n 30 "$outdir/entry/build.log"
    echo "reset: entry FAIL (build)"
    status=1
fi

# Build the worker test and write its vectors
echo "reset: idle build"
worker_files=$(for file in $worker_rtl; do echo "$rtl/$file"; done)
vectors=$outdir/idle/worker_vectors.hex
if ! python3 "$root/tests/unit/worker_vectors.py" --count 256 --seed 7 --out "$vectors" > "$outdir/idle/vectors.log" 2>&1; then
    cat "$outdir/idle/vectors.log"
    echo "reset: idle FAIL (vectors)"
    status=1
elif ! verilator --binary --timing --assert --x-initial unique --x-assign unique -j 4 --threads 1 -Wno-fatal \
    --top-module idle_tb -Mdir "$outdir/idle/obj" -o idle_tb $worker_files "$here/idle_tb.sv" \
    > "$outdir/idle/build.log" 2>&1; then
    tail -n 30 "$outdir/idle/build.log"
    echo "reset: idle FAIL (build)"
    status=1
else
    # Run each random start
    echo "reset: idle run, $seeds seeds"
    failed=0
    for seed in $(seq 1 "$seeds"); do
        log=$outdir/idle/logs/seed$seed.log
        timeout 60 "$outdir/idle/obj/idle_tb" +verilator+rand+reset+2 +verilator+seed+$seed +worker=$((seed % 4)) \
            +vectors="$vectors" > "$log" 2>&1
        run_status=$?
        if [ $run_status -ne 0 ] || [ "$(grep -c '^IDLE ASSERTIONS PASS$' "$log")" != 1 ] \
            || grep -q "FAIL\|%Error" "$log"; then
            failed=$((failed + 1))
            echo "reset: idle seed $seed FAIL (exit $run_status)"
            grep -m 3 "assertions on\|%Error\|ERROR" "$log" | sed 's/^/  /'
        else
            echo "reset: idle seed $seed $(grep -m 1 'slots issued' "$log" | sed 's/^idle_tb: //')"
        fi
    done
    if [ $failed -ne 0 ]; then
        echo "reset: idle FAIL ($failed of $seeds seeds)"
        status=1
    else
        echo "reset: idle PASS ($seeds seeds)"
    fi
fi

if [ $status -ne 0 ]; then
    echo "RESET UNIT FAIL"
    exit 1
fi
echo "RESET UNIT PASS"
