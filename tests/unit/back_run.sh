#!/usr/bin/env bash
# Back-end unit test
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/back/unit
mkdir -p "$out"
command -v verilator > /dev/null || { echo "back_run: verilator not found"; exit 1; }

# The clock gate wrapper instantiates a kit cell, simulated from the kit's own model
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
units="rtl/clock_gate.sv rtl/sram_64x256.sv rtl/regfile_128x64.sv rtl/parked_store.sv
  rtl/dispatch_arbiter.sv rtl/state_crossbar.sv rtl/reorder_buffer.sv"
models="rtl/models/fakeram7_64x256.sv rtl/models/fakeregfile_128x64.sv"

echo "back_run: linting the units"
for unit in dispatch_arbiter state_crossbar reorder_buffer parked_store; do
  verilator --lint-only -Wall --timescale-override 1ps/1ps --top-module "$unit" $models $units -v "$kit" \
    > "$out/lint_$unit.log" 2>&1 || true
  if grep -E '^%(Warning|Error)' "$out/lint_$unit.log" | grep -v "$kit" | grep -v 'Exiting due'; then
    echo "back_run: lint findings in $unit"
    exit 1
  fi
done

# Run the pool with four workers and with three, where every fourth turn is idle
for workers in 4 3; do
  echo "back_run: building the testbench with $workers workers"
  verilator --binary --timing --assert -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --timescale-override 1ps/1ps -GWORKERS="$workers" --top-module back_tb -Mdir "$out/obj_$workers" \
    $models $units tests/unit/back_worker_model.sv tests/unit/back_tb.sv -v "$kit" > "$out/build_$workers.log" 2>&1

  echo "back_run: simulating with $workers workers"
  "$out/obj_$workers/Vback_tb" | tee "$out/run_$workers.log"
  if [ "$(grep -v '^- ' "$out/run_$workers.log" | tail -1)" != "BENCH PASS" ]; then
    echo "back_run: failed with $workers workers"
    exit 1
  fi
done
echo "back_run: pass"
