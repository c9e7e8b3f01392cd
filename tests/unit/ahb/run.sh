#!/usr/bin/env bash
# AHB-Lite slave from random power-up states
#
# Builds tests/unit/ahb/powerup_tb.sv with Verilator, every variable starting at a random value, and runs it for
# each reset length, address-phase edge and ready source, from SEEDS random starts each (default 64).
# Usage: run.sh [OUTPUT_FOLDER]. CONFIG_REGS names another config_regs source to test in place of the RTL's.

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
outdir=$(realpath -m "${1:-$root/build/sim/ahb}")
seeds=${SEEDS:-64}
config_regs=$(realpath -m "${CONFIG_REGS:-$root/rtl/config_regs.sv}")
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
    echo "ahb: $*"
    echo "AHB POWERUP FAIL"
    exit 1
}

cd "$root" || fail "cannot enter $root"
command -v verilator >/dev/null || fail "verilator not found"
[ -f "$kit" ] || fail "no clock gate model in $kit"
[ -f "$config_regs" ] || fail "no $config_regs"
rm -rf "$outdir"
mkdir -p "$outdir/logs" || fail "cannot make $outdir"

# The clock gate cell's model, taken from the kit at run time
{
    echo "// extracted by tests/unit/ahb/run.sh from $kit"
    awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$kit"
    awk '/^primitive altos_latch \(/{f=1} f{print} /^endprimitive/{if(f){exit}}' "$kit"
} > "$outdir/icg.v"
grep -q "^module ICGx1_ASAP7_75t_R" "$outdir/icg.v" || fail "no ICGx1_ASAP7_75t_R in $kit"

echo "ahb: build ($config_regs)"
verilator --binary --timing --x-initial unique --x-assign unique -j 2 --threads 1 -Wno-fatal -Wno-SPECIFYIGN \
    --top-module ahb_powerup_tb -Mdir "$outdir/obj" -o powerup_tb \
    rtl/sync_cell.sv rtl/reset_sync.sv rtl/clock_gate.sv "$config_regs" "$outdir/icg.v" \
    tests/unit/ahb/powerup_tb.sv > "$outdir/build.log" 2>&1 || { tail -30 "$outdir/build.log"; fail "build failed"; }

runs=0
failed=0
set_at_powerup=0
for reset_edges in 2 6; do
    for start_edge in 1 2 3 5; do
        for bus in tied bus; do
            for seed in $(seq 1 "$seeds"); do
                name=reset${reset_edges}_start${start_edge}_${bus}_seed${seed}
                log=$outdir/logs/$name.log
                timeout 60 "$outdir/obj/powerup_tb" +verilator+rand+reset+2 +verilator+seed+$seed \
                    +reset_edges=$reset_edges +start_edge=$start_edge +bus=$bus > "$log" 2>&1
                status=$?
                runs=$((runs + 1))
                grep -q "power-up data_valid 1" "$log" && set_at_powerup=$((set_at_powerup + 1))
                if [ $status -ne 0 ] || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ] || grep -q "ERROR" "$log"; then
                    failed=$((failed + 1))
                    echo "ahb: $name failed (exit $status):"
                    grep -m 3 "ERROR" "$log" | sed 's/^/  /'
                fi
            done
        done
    done
done

echo "ahb: $runs runs, $failed failed, $set_at_powerup of them with data_valid set at power-up"
# The random starts must reach the case that the bench is for
[ "$set_at_powerup" -gt 0 ] || fail "no run started with data_valid set"
[ "$failed" -eq 0 ] || fail "$failed of $runs runs failed"
echo "AHB POWERUP PASS"
