#!/usr/bin/env bash
# Configuration crossing under resets
#
# Usage: run.sh [OUTPUT_FOLDER] [RTL_FOLDER]. SEEDS sets the random starts of each scenario (default 64) and
# SCENARIOS the scenarios to run (default 1 to 9).

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
outdir=$(realpath -m "${1:-$root/build/sim/crossing}")
rtl=$(realpath -m "${2:-$root/rtl}")
seeds=${SEEDS:-64}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
    echo "crossing: $*"
    echo "CROSSING FAIL"
    exit 1
}

cd "$root" || fail "cannot enter $root"
command -v verilator >/dev/null || fail "verilator not found"
command -v timeout >/dev/null || fail "timeout not found"
[ -f "$kit" ] || fail "no clock gate model in $kit"
for name in sync_cell reset_sync clock_gate config_sync; do
    [ -f "$rtl/$name.sv" ] || fail "no $rtl/$name.sv"
done
rm -rf "$outdir/obj" "$outdir/logs"
mkdir -p "$outdir/logs" || fail "cannot make $outdir"

# Take the clock gate cell's model from the kit
{
    echo "// extracted by tests/unit/crossing/run.sh from $kit"
    awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$kit"
    awk '/^primitive altos_latch \(/{f=1} f{print} /^endprimitive/{if(f){exit}}' "$kit"
} > "$outdir/icg.v"
grep -q "^module ICGx1_ASAP7_75t_R" "$outdir/icg.v" || fail "no ICGx1_ASAP7_75t_R in $kit"

# Connect the reset ports only where config_sync has them
defines=()
if grep -Eq "input +logic +fabric_rst_n" "$rtl/config_sync.sv"; then
    defines+=(-DCROSSING_RESET_PORTS)
    echo "crossing: config_sync in $rtl watches the reset ports"
else
    echo "crossing: config_sync in $rtl has no reset port inputs"
fi

# Build
echo "crossing: build"
start=$(date +%s)
verilator --binary --timing --x-initial unique --x-assign unique -j 4 --threads 1 -Wno-fatal -Wno-SPECIFYIGN \
    "${defines[@]}" --top-module crossing_tb -Mdir "$outdir/obj" -o crossing_tb \
    "$rtl/sync_cell.sv" "$rtl/reset_sync.sv" "$rtl/clock_gate.sv" "$rtl/config_sync.sv" "$outdir/icg.v" \
    tests/unit/crossing/crossing_tb.sv > "$outdir/build.log" 2>&1 || { tail -30 "$outdir/build.log"; fail "build failed"; }
echo "crossing: built in $(( $(date +%s) - start )) s"

# Run every scenario from random starts
total_runs=0
total_failed=0
for scenario in ${SCENARIOS:-1 2 3 4 5 6 7 8 9}; do
    phases=0
    [ "$scenario" = 3 ] && phases="0 1 2 3 4 5 6 7 8 9"
    runs=0
    failed=0
    stale_request=0
    stale_status=0
    for phase in $phases; do
        for seed in $(seq 1 "$seeds"); do
            name=scenario${scenario}_phase${phase}_seed${seed}
            log=$outdir/logs/$name.log
            timeout 60 "$outdir/obj/crossing_tb" +verilator+rand+reset+2 +verilator+seed+$seed \
                +scenario=$scenario +phase=$phase > "$log" 2>&1
            status=$?
            runs=$((runs + 1))
            grep -q "power-up request 1" "$log" && stale_request=$((stale_request + 1))
            grep -q "status_request 1" "$log" && stale_status=$((stale_status + 1))
            if [ $status -ne 0 ] || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "CROSSING PASS" ] \
                || grep -q "ERROR" "$log"; then
                failed=$((failed + 1))
                echo "crossing: $name failed (exit $status):"
                grep -m 2 "ERROR" "$log" | sed 's/^/  /'
            fi
        done
    done
    echo "crossing: scenario $scenario, $runs runs, $failed failed," \
        "power-up request set in $stale_request, status_request set in $stale_status"
    total_runs=$((total_runs + runs))
    total_failed=$((total_failed + failed))

    # The random starts must reach the stale handshake that the scenario is for
    if [ "$scenario" = 2 ] && [ "$stale_request" -eq 0 ]; then
        fail "scenario 2 never started with request set"
    fi
    if [ "$scenario" = 4 ] && [ "$stale_status" -eq 0 ]; then
        fail "scenario 4 never started with status_request set"
    fi
done

echo "crossing: $total_runs runs, $total_failed failed, $(( $(date +%s) - start )) s"
[ "$total_failed" -eq 0 ] || fail "$total_failed of $total_runs runs failed"
echo "CROSSING PASS"
